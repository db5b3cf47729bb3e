# ============================================================================
# scan.tcl
# Swap plain flops for their scan twins
# ============================================================================

# swapMaster refuses a master with more pins, so the flop is rebuilt under
# its own name, place and connections.
proc replace_with_scan_twin {inst scan_master enable tie_net} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]

  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $enable
  [$twin findITerm SI] connect $tie_net
  if {$status ne "NONE"} {
    $twin setOrient $orientation
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
}

# DFFHQNx1..3 and DFFLQNx1..3 become SDFHx1..3 and SDFLx1..3 in the same
# flavour, with SE on the scan enable port. Flops whose names match a keep
# pattern stay plain (synchronizer first stages, asynchronous resets); any
# other plain flop stops the flow. Until the chains are stitched, every SI
# is tied low through one tie cell, which repair_tie_fanout later copies
# beside each load.
proc swap_scan_flops {enable_port tie_cell {keep {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie_low]
  set tie_net [odb::dbNet_create $block scan_tie_low]
  [$tie findITerm L] connect $tie_net

  set swapped 0
  set plain {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match DFF* $name]} continue
    set kept 0
    foreach pattern $keep {
      if {[string match $pattern [$inst getName]]} { set kept 1 }
    }
    if {$kept} continue
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_([A-Z]+)$} $name -> edge drive flavour]} {
      lappend plain "[$inst getName] ($name)"
      continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
    replace_with_scan_twin $inst $scan_master $enable $tie_net
    incr swapped
  }

  if {[llength $plain]} {
    error "[llength $plain] flops have no scan twin: [join [lrange $plain 0 9] {, }]"
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------

# The clock port that reaches a pin, traced back through buffers,
# inverters and clock gates. Before the tree is built these are all there is.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders a group of flops in bands of band_dbu height, running along x and
# turning at each band. Bands run north to south, or south to north when
# upward is set.
proc serpentine_order {flops band_dbu upward} {
  set keyed {}
  foreach inst $flops {
    lassign [flop_center $inst] x y
    set band [expr {$y / $band_dbu}]
    if {!$upward} {
      set band [expr {-$band}]
    }
    lappend keyed [list $band $x $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set ordered {}
  set run {}
  set current ""
  set reverse 0
  foreach item $keyed {
    lassign $item band x inst
    if {$band ne $current && [llength $run]} {
      if {$reverse} { set run [lreverse $run] }
      lappend ordered {*}$run
      set run {}
      set reverse [expr {!$reverse}]
    }
    set current $band
    lappend run $inst
  }
  if {$reverse} { set run [lreverse $run] }
  lappend ordered {*}$run
  return $ordered
}

# The net on a port
proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  return [$bterm getNet]
}

# The buffer input that the RTL's constant scan output reaches, found by
# walking back from the port to the tie cell.
proc tied_output_pin {port} {
  set net [port_net $port]
  set load NULL
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      return $load
    }
    set load [$inst findITerm A]
    if {$load eq "NULL"} break
    set net [$load getNet]
  }
  error "scan: $port is not driven by a tied buffer chain"
}

# Stitches every scan flop into chains by location. chains_by_clock lists,
# for each clock port, the chain indices (scan_in and scan_out bits) that
# its flops fill. The flops of one clock are cut into two strips a chain by
# x, with equal counts. Each chain runs south along its west strip and
# back north along its east one, so that it starts and ends near the scan
# pins on the north edge.
proc stitch_scan_chains {chains_by_clock report band_um buffer_cell} {
  set block [ord::get_db_block]
  set band_dbu [expr {int($band_um * [$block getDbUnitsPerMicron])}]

  set by_clock [dict create]
  set unclocked {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
      lappend unclocked [$inst getName]
      continue
    }
    dict lappend by_clock $clock $inst
  }
  if {[llength $unclocked]} {
    error "scan: [llength $unclocked] scan flops reach no clock port: [join [lrange $unclocked 0 4] {, }]"
  }
  foreach clock [dict keys $by_clock] {
    if {![dict exists $chains_by_clock $clock]} {
      error "scan: [llength [dict get $by_clock $clock]] scan flops on clock $clock, which has no chains"
    }
  }

  set out [open $report.tmp w]
  puts $out "chain\tposition\tinstance\tclock"
  set tied {}
  dict for {clock indices} $chains_by_clock {
    set flops {}
    foreach inst [dict get $by_clock $clock] {
      lassign [flop_center $inst] x y
      lappend flops [list $x $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set strips [expr {2 * [llength $indices]}]
    set count [llength $flops]

    for {set k 0} {$k < [llength $indices]} {incr k} {
      set chain [lindex $indices $k]
      set members {}
      foreach strip [list [expr {2 * $k}] [expr {2 * $k + 1}]] {
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set group {}
        foreach item [lrange $flops $first $last] {
          lappend group [lindex $item 1]
        }
        lappend members {*}[serpentine_order $group $band_dbu [expr {$strip % 2}]]
      }

      set previous [port_net "scan_in\[$chain\]"]
      set position 0
      foreach inst $members {
        set si [$inst findITerm SI]
        set old [$si getNet]
        if {$old ne "NULL"} {
          $si disconnect
          lappend tied $old
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_chain${chain}_$position"]
          [$inst findITerm QN] connect $previous
        }
        puts $out "$chain\t$position\t[$inst getName]\t$clock"
        incr position
      }
      set end [tied_output_pin "scan_out\[$chain\]"]
      lappend tied [$end getNet]
      $end disconnect
      $end connect $previous
      puts "scan: chain $chain on $clock, $position flops"
    }
  }
  close $out
  file rename -force $report.tmp $report

  # Tie cells left without loads. They go in the order of their nets'
  # names: sorted as handles, the order followed the session's memory
  # addresses, and with it the ids that later stages gave new objects.
  set removed 0
  set tied_names [lsort -unique [lmap net $tied { $net getName }]]
  foreach name $tied_names {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
      incr removed
    }
    odb::dbNet_destroy $net
  }
  puts "scan: $removed tie cells removed"

  # Scan inputs get a port buffer like every other switching input.
  dict for {clock indices} $chains_by_clock {
    foreach chain $indices {
      set net [port_net "scan_in\[$chain\]"]
      insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
        -buffer_name "scan_in${chain}_port_buffer" -net_name "scan_in${chain}_buffered"
    }
  }
}

# ----------------------------------------------------------------------------
# Chain order by clock leaf
# ----------------------------------------------------------------------------

# A shift hop between two flops on one leaf net of the clock tree shares
# the whole tree up to that net, so its hold check sees no skew and no
# derate on the tree; a hop between leaves sees both. Once the tree is
# built, each chain keeps its flops, its first and its last, and visits the
# rest leaf by leaf: leaves in the order in which the placed chain first
# reached them, and the flops of a leaf nearest first from the flop before.

# The scan flops whose SI a net reaches, directly or through buffers, and
# the buffers passed on the way, as {flops buffers}.
proc scan_loads {net} {
  set flops {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend buffers $inst
          lappend nets $out
        }
      }
    }
  }
  return [list $flops $buffers]
}

proc trace_scan_chain {chain} {
  set net [port_net "scan_in\[$chain\]"]
  set order {}
  while {1} {
    lassign [scan_loads $net] flops
    if {![llength $flops]} break
    if {[llength $flops] > 1} {
      error "scan: chain $chain reaches [llength $flops] scan inputs after [llength $order] flops"
    }
    set inst [lindex $flops 0]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || [llength $order] > 100000} {
      error "scan: chain $chain ends without an output at [$inst getName]"
    }
  }
  return $order
}

proc flop_distance {a b} {
  lassign [flop_center $a] ax ay
  lassign [flop_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Orders the flops of a leaf nearest first from the flop before them
proc nearest_first {previous flops} {
  set ordered {}
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $flops]} {incr i} {
      set distance [flop_distance $previous [lindex $flops $i]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set previous [lindex $flops $best]
    lappend ordered $previous
    set flops [lreplace $flops $best $best]
  }
  return $ordered
}

proc order_chains_by_leaf {chains_by_clock report} {
  set block [ord::get_db_block]
  set out [open $report.tmp w]
  puts $out "chain\tposition\tinstance\tclock"
  set before_hops 0
  set after_hops 0
  set freed {}
  dict for {clock indices} $chains_by_clock {
    foreach chain $indices {
      set order [trace_scan_chain $chain]
      set count [llength $order]
      set first [lindex $order 0]
      set last [lindex $order end]

      # Leaves by first visit; the last flop's leaf goes last.
      set leaves {}
      set previous_leaf ""
      foreach inst $order {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$leaf ne $previous_leaf} { incr before_hops }
        set previous_leaf $leaf
        if {$inst eq $last} continue
        dict lappend leaves $leaf $inst
      }
      set last_leaf [[[$last findITerm CLK] getNet] getName]
      set names [dict keys $leaves]
      if {[dict exists $leaves $last_leaf]} {
        set names [concat [lsearch -all -inline -not -exact $names $last_leaf] [list $last_leaf]]
      }
      set ordered [list $first]
      foreach leaf $names {
        set flops [lsearch -all -inline -not -exact [dict get $leaves $leaf] $first]
        lappend ordered {*}[nearest_first [lindex $ordered end] $flops]
      }
      lappend ordered $last
      if {[llength $ordered] != $count || [llength [lsort -unique $ordered]] != $count} {
        error "scan: chain $chain reordered to [llength $ordered] flops from $count"
      }

      # Every SI after the first takes the QN net of the flop before it.
      set previous_leaf ""
      for {set position 0} {$position < $count} {incr position} {
        set inst [lindex $ordered $position]
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$leaf ne $previous_leaf} { incr after_hops }
        set previous_leaf $leaf
        if {$position > 0} {
          set si [$inst findITerm SI]
          set old [$si getNet]
          set net [[[lindex $ordered [expr {$position - 1}]] findITerm QN] getNet]
          if {$old ne $net} {
            $si disconnect
            $si connect $net
            lappend freed [$old getName]
          }
        }
        puts $out "$chain\t$position\t[$inst getName]\t$clock"
      }
      puts "scan: chain $chain on $clock, $count flops ordered by clock leaf"
    }
  }
  close $out
  file rename -force $report.tmp $report

  # Buffers that drove only scan inputs are left without loads: removed
  # in the order of their names, back along each chain of them.
  set removed 0
  set nets [lsort -unique $freed]
  while {[llength $nets]} {
    set next {}
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      set loads 0
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
      }
      if {$loads || [llength [$net getBTerms]] || $driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} { lappend next [$input getName] }
    }
    set nets [lsort -unique $next]
  }
  puts "scan: leaf changes along the chains $before_hops before, $after_hops after; $removed unloaded buffers removed"
}
