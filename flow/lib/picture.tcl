# ============================================================================
# picture.tcl
# Layout picture of a stage database
# ============================================================================

# openroad picture.tcl with STAGE_DATABASE and PICTURE set; the picture is
# drawn in a hidden window, so QT_QPA_PLATFORM must be offscreen.

source $::env(FLOW_LIB)/session.tcl
open_stage $::env(STAGE_DATABASE)
gui::show "source $::env(FLOW_LIB)/picture_view.tcl" false
