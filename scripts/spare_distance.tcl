# ============================================================================
# spare_distance.tcl
# Distance from standard cells to their nearest spare cluster
# ============================================================================

# SPARE_DB=FILE openroad -no_init -exit -threads 1 scripts/spare_distance.tcl
# A cluster stands at the mean of its cells (spare_<cluster>_*). Prints the
# clusters, the spares and the distances in um, and fails on a missing
# database or a database without spares.

set db $::env(SPARE_DB)
if {![file exists $db]} {
  puts "SPARES FAIL: no database $db"
  exit 1
}
read_db $db
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Clusters and the other cells
set sums [dict create]
set cells {}
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    incr spares
    if {![dict exists $sums $cluster]} {
      dict set sums $cluster [list 0.0 0.0 0]
    }
    lassign [dict get $sums $cluster] sum_x sum_y count
    dict set sums $cluster [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
  } elseif {[$master getType] eq "CORE"} {
    lappend cells [list $x $y]
  }
}
if {![dict size $sums]} {
  puts "SPARES FAIL: no spare cell in $db"
  exit 1
}
set centres {}
dict for {cluster value} $sums {
  lassign $value sum_x sum_y count
  lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Manhattan distance to the nearest cluster
set far 0
set largest 0.0
set total 0.0
foreach cell $cells {
  lassign $cell x y
  set nearest inf
  foreach centre $centres {
    lassign $centre cx cy
    set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
  }
  if {$nearest > 43.2} { incr far }
  set largest [expr {max($largest, $nearest)}]
  set total [expr {$total + $nearest}]
}
puts [format "SPARES %s: %d clusters, %d spare cells, %d other cells (%.2f%%), distance mean %.1f um, max %.1f um, %.1f%% beyond 43.2 um" \
  $db [dict size $sums] $spares [llength $cells] [expr {100.0 * $spares / [llength $cells]}] \
  [expr {$total / [llength $cells]}] $largest [expr {100.0 * $far / [llength $cells]}]]
