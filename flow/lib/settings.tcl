# ============================================================================
# settings.tcl
# Print one stage's settings for its stamp
# ============================================================================

# tclsh settings.tcl SETUP STAGE

lassign $argv setup_file stage_name
source $setup_file

foreach variable [lsort [info vars]] {
  if {![string match design_* $variable] && ![string match ${stage_name}_* $variable]} continue
  puts "$variable [set $variable]"
}
