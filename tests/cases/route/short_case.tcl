# ============================================================================
# short_case.tcl
# Case of the route stage's marker rounds: one short on a routed database
# ============================================================================

# make route-repair-case runs this on a level's routed database
# (LEVEL_SETUP, LEVEL_BUILD). It lays 1 um of M3 wire of a new net,
# without pins, over the middle of the longest M3 segment of a signal net
# near the die's middle, so that the router's checker marks a short
# between the two, a fault of the size of one marker. The check of
# the route stage, no marker left after route_repair_attempts rounds, must
# fail on it with no round, and the rounds must mend it: the case is
# caught and mended only when both hold.

source $::env(FLOW_LIB)/session.tcl
source $::env(FLOW_LIB)/reports.tcl
source $::env(FLOW_LIB)/reroute.tcl

set out_dir $::env(CHECK_OUT)
file mkdir $out_dir
open_stage $build/6_route.odb
set_thread_count $route_threads
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m3 [$tech findLayer M3]
set dbu [$block getDbUnitsPerMicron]

# The longest M3 segment of a signal net within 20 um of the die's middle
set die [$block getDieArea]
set cx [expr {([$die xMin] + [$die xMax]) / 2}]
set cy [expr {([$die yMin] + [$die yMax]) / 2}]
set reach [expr {20 * $dbu}]
set best {}
set best_length 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {![signal_net $net] || [$net getSigType] eq "CLOCK"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  set layer ""
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
        $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set previous {}
      continue
    }
    if {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set previous {}
      continue
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
    set point [lrange [$decoder getPoint] 0 1]
    if {$layer eq "M3" && [llength $previous]} {
      lassign $previous xa ya
      lassign $point xb yb
      set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
      if {$xa == $xb && abs($xa - $cx) < $reach && abs(($ya + $yb) / 2 - $cy) < $reach &&
          $length > $best_length} {
        set best [list [$net getName] $xa [expr {min($ya, $yb)}] [expr {max($ya, $yb)}]]
        set best_length $length
      }
    }
    set previous $point
  }
}
if {![llength $best]} {
  puts "ROUTE CASE FAIL: no M3 segment of a signal net near the die's middle"
  exit 1
}
lassign $best victim x y0 y1
set middle [expr {($y0 + $y1) / 2}]
set y0 [expr {$middle - $dbu / 2}]
set y1 [expr {$middle + $dbu / 2}]
puts [format "case: short over %s on M3 at x %.3f um, y %.3f to %.3f um" $victim \
  [expr {$x / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]

set net [odb::dbNet_create $block route_case_short]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m3 ROUTED
$encoder addPoint $x $y0
$encoder addPoint $x $y1
$encoder end

set margin [expr {5 * $dbu}]
set report $out_dir/markers.rpt
drt::check_drc -output_file $report -box [list [expr {$x - $margin}] [expr {$y0 - $margin}] \
  [expr {$x + $margin}] [expr {$y1 + $margin}]]
set markers [read_markers $report]
set nets {}
foreach marker $markers {
  lappend nets {*}[lindex $marker 0]
}
puts "case: [llength $markers] markers on [lsort -unique $nets]"
if {[lsearch -exact $nets route_case_short] < 0} {
  puts "ROUTE CASE FAIL: the checker marked nothing on the case's wire"
  exit 1
}

# No round: the stage's check must fail.
set left [route_markers_again $report $route_repair_end_iteration 0 $route_repair_halo \
  $route_repair_check_margin $out_dir/none.log $out_dir/none.txt]
if {$left == 0} {
  puts "ROUTE CASE FAIL: missed: no round left no marker"
  exit 1
}
puts "case: caught: $left markers left with no round"

# The stage's rounds must mend it.
set left [route_markers_again $report $route_repair_end_iteration $route_repair_attempts \
  $route_repair_halo $route_repair_check_margin $out_dir/rounds.log $out_dir/rounds.txt]
puts [read [open $out_dir/rounds.txt]]
if {$left > 0} {
  puts "ROUTE CASE FAIL: $left markers left after $route_repair_attempts rounds"
  exit 1
}
puts "ROUTE CASE PASS: caught with no round, mended by the rounds"
