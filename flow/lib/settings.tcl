# ============================================================================
# settings.tcl
# Print one stage's settings for its stamp
# ============================================================================

# tclsh settings.tcl SETUP STAGE [STAGE ...]

set stage_names [lassign $argv setup_file]
source $setup_file

foreach variable [lsort [info vars]] {
  set wanted [string match design_* $variable]
  foreach stage_name $stage_names {
    if {[string match ${stage_name}_* $variable]} { set wanted 1 }
  }
  if {!$wanted} continue
  puts "$variable [set $variable]"
}
