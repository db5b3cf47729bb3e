# ============================================================================
# picture.tcl
# Layout picture of a stage database
# ============================================================================

# openroad picture.tcl with STAGE_DATABASE and PICTURE set; the picture is
# drawn in a hidden window, so QT_QPA_PLATFORM must be offscreen.
# PICTURE_VIEW, when set, names another view script in the flow library.

source $::env(FLOW_LIB)/session.tcl
open_stage $::env(STAGE_DATABASE)
set view picture_view.tcl
if {[info exists ::env(PICTURE_VIEW)]} {
  set view $::env(PICTURE_VIEW)
}
gui::show "source $::env(FLOW_LIB)/$view" false
