# ============================================================================
# block_track_covered.py
# Block LEF obstruction over the first reserved M7 track
# ============================================================================
# expect: reserved M7 track at x 0.144

end = "\n  END\nEND rpb_top"
if end not in views["lef"]:
    raise SystemExit("block_track_covered: the LEF's obstructions were not found")
views["lef"] = views["lef"].replace(end, "\n    LAYER M7 ;\n     RECT  0.128 0 0.160 231.390 ;" + end)
