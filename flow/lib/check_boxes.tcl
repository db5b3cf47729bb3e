# ============================================================================
# check_boxes.tcl
# The router's checker run afresh on a saved database, over given boxes
# ============================================================================

# Started by confirm_markers (flow/lib/reroute.tcl) in a session of its
# own: CHECK_DB names the database, CHECK_BOXES a list of boxes in database
# units, CHECK_REPORT the marker report that it writes, every box's markers
# one after the other.
foreach name {CHECK_DB CHECK_BOXES CHECK_REPORT} {
  if {![info exists ::env($name)]} {
    error "check_boxes: $name is not set"
  }
}
set_thread_count 4
read_db $::env(CHECK_DB)
set report $::env(CHECK_REPORT)
set out [open $report.tmp w]
set index 0
foreach box $::env(CHECK_BOXES) {
  incr index
  set part $report.$index
  file delete $part
  drt::check_drc -output_file $part -box $box
  if {![file exists $part]} {
    error "check_boxes: the checker wrote no report for box $box"
  }
  set in [open $part]
  puts -nonewline $out [read $in]
  close $in
  file delete $part
}
close $out
file rename -force $report.tmp $report
puts "check_boxes: $index boxes checked"
