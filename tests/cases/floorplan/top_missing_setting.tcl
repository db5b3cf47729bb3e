# ============================================================================
# top_missing_setting.tcl
# Top channel limit left undefined
# ============================================================================
# expect: channels

unset target_channel_max
