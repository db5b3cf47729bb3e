# ============================================================================
# top_m7_track.py
# Reserved M7 tracks put back in the grid
# ============================================================================
# expect: m7_reservation

grid = block.findTrackGrid(db.getTech().findLayer("M7"))
grid.addGridPatternX(144, 100, 192)
