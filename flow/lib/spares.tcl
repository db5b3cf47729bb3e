# ============================================================================
# spares.tcl
# Spare cell clusters for metal-only changes
# ============================================================================

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# A spare's function is its master's name without drive and flavour
# (OA21x2_ASAP7_75t_L is an OA21, HB2xp67_ASAP7_75t_L an HB2), so that a
# patch cell finds a spare of the same function and pins.
proc spare_family {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} base
  regsub {(x[0-9]+(p[0-9]+)?f?|xp[0-9]+)$} $base {} family
  return $family
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

# The core is cut into squares of the pitch. A square holds a cluster when
# standard cells cover at least min_share of it after global placement,
# and the cluster goes to the placed cell nearest the centroid of the
# cells in that square, so it lands in the logic and never under a macro.
proc spare_sites {pitch_um min_share} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set pitch [expr {round($pitch_um * $units)}]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]

  set squares [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [list [expr {($x - $x0) / $pitch}] [expr {($y - $y0) / $pitch}]]
    dict lappend squares $key [list $x $y [expr {double([$master getWidth]) * [$master getHeight]}]]
  }

  set sites {}
  foreach key [lsort -dictionary [dict keys $squares]] {
    set cells [dict get $squares $key]
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
      lassign $cell x y cell_area
      set area [expr {$area + $cell_area}]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {$area < $min_share * double($pitch) * $pitch} continue
    set mean_x [expr {$sum_x / [llength $cells]}]
    set mean_y [expr {$sum_y / [llength $cells]}]
    set best {}
    set best_distance inf
    foreach cell $cells {
      lassign $cell x y
      set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y]
      }
    }
    lappend sites $best
  }
  return $sites
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Every input of a cluster is tied low by the cluster's own tie cells, at
# most tie_loads inputs each. Outputs stay open. Spares and their tie nets
# are dont_touch, so that no repair of a later stage sizes, buffers or
# removes them; the detailed placer still legalizes them.
proc add_spare_cluster {index x y kinds tie_master tie_loads} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells {}
  set inputs {}
  foreach {master_name count} $kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set family [string tolower [spare_family $master_name]]
    for {set n 1} {$n <= $count} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${index}_${family}_$n]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          lappend inputs $iterm
        }
      }
    }
  }

  set tie_master_db [$db findMaster $tie_master]
  if {$tie_master_db eq "NULL"} {
    error "spares: no tie master $tie_master"
  }
  set tie_output {}
  foreach mterm [$tie_master_db getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set tie_output [$mterm getName]
    }
  }
  set ties 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_loads} {
    incr ties
    set tie [odb::dbInst_create $block $tie_master_db spare_${index}_tie_$ties]
    set net [odb::dbNet_create $block spare_${index}_tie_net_$ties]
    [$tie findITerm $tie_output] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_loads - 1}]] {
      $iterm connect $net
    }
    lappend cells $tie
  }

  foreach inst $cells {
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $cells
}

proc place_spare_clusters {pitch_um min_share kinds tie_master tie_loads report} {
  set sites [spare_sites $pitch_um $min_share]
  if {![llength $sites]} {
    error "spares: no square of $pitch_um um holds logic"
  }
  set out [open $report w]
  puts $out [format "%-8s %10s %10s %6s" cluster x_um y_um cells]
  set index 0
  set spares {}
  foreach site $sites {
    incr index
    lassign $site x y
    set cells [add_spare_cluster $index $x $y $kinds $tie_master $tie_loads]
    lappend spares {*}$cells
    puts $out [format "%-8d %10.3f %10.3f %6d" $index [microns $x] [microns $y] [llength $cells]]
  }
  close $out
  set total [llength $spares]

  # Global connections skip dont_touch cells, so supplies come first.
  global_connect
  foreach inst $spares {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match spare_*_tie_net_* [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
  }
  puts "spares: $index clusters, $total cells"
  return $index
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Spares by master, with those that a change has taken (any input off the
# tie net or an output with a load), and the level's other standard cells.
proc report_spares {file} {
  set block [ord::get_db_block]
  set counts [dict create]
  set used [dict create]
  set others 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set kind [cell_kind $master]
    if {$kind in {tap filler}} continue
    if {![is_spare $inst]} {
      incr others
      continue
    }
    set name [$master getName]
    dict incr counts $name
    set taken 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {![string match spare_* [$net getName]]} {
        set taken 1
      }
    }
    if {$taken} {
      dict incr used $name
    }
  }
  set total 0
  set total_used 0
  set out [open $file w]
  puts $out [format "%-28s %8s %8s" master spares used]
  foreach name [lsort [dict keys $counts]] {
    set count [dict get $counts $name]
    set taken [count_or_zero $used $name]
    puts $out [format "%-28s %8d %8d" $name $count $taken]
    incr total $count
    incr total_used $taken
  }
  puts $out [format "%-28s %8d %8d" total $total $total_used]
  puts $out [format "%-28s %8d" other_standard_cells $others]
  puts $out [format "%-28s %8.2f" spare_percent [expr {100.0 * $total / max(1, $others)}]]
  close $out
}
