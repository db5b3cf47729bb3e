# ============================================================================
# reroute.tcl
# Routing again the nets of the detailed router's markers
# ============================================================================

# The route stage and the cell ECO stage share these procedures. A round
# takes the wires off the named nets, gives them back their guides and runs
# the detailed router, which routes only nets that have guides; every
# other net keeps its wires, which the router takes as they are.

proc signal_net {net} {
  return [expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}]
}

proc unroute {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# A net's wire as its count of entries and its length
proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  return [list [$wire count] [$wire length]]
}

# Wires of every signal net, by name
proc wire_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![signal_net $net]} continue
    dict set shapes [$net getName] [wire_shape $net]
  }
  return $shapes
}

# Nets of BEFORE (names and their wires) outside the dict SKIP whose wires
# the router changed all the same. The router rips up nets without guides
# where it meets a fault and routes them again outside any guide (48 kept
# nets of the top's ECO stage in run 042, whose faults then stayed through
# every round). A net counts when its wire length changed, or, other than
# a clock net, its count of wire entries: a kept clock net whose rule was
# lifted comes back with its wire encoded anew and every shape the same
# (make eco-wires).
proc moved_nets {before skip} {
  set block [ord::get_db_block]
  set names {}
  dict for {name shape} $before {
    if {[dict exists $skip $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set now [wire_shape $net]
    if {$shape eq "" || $now eq ""} {
      if {$shape ne $now} { lappend names $name }
      continue
    }
    lassign $shape count length
    lassign $now count_now length_now
    if {$length_now != $length || ([$net getSigType] ne "CLOCK" && $count_now != $count)} {
      lappend names $name
    }
  }
  return $names
}

# The detailed router assigns tracks to every net that has guides, and then
# routes them all again over their own wires. A net that has wires
# therefore gives up its guides while the router runs, and gets them back
# afterwards.
set held_guides [dict create]
proc hold_guides {} {
  global held_guides
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![signal_net $net] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $held_guides $name]} continue
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set held_guides $name $guides
    $net clearGuides
  }
}

proc restore_guides {names} {
  global held_guides
  set block [ord::get_db_block]
  foreach name $names {
    if {![dict exists $held_guides $name]} continue
    set net [$block findNet $name]
    foreach guide [dict get $held_guides $name] {
      lassign $guide layer via_layer box congested jumper connected
      set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $connected
    }
    dict unset held_guides $name
  }
}

# The clock tree's root nets keep double spacing by a non-default rule.
# Reading their wires back, the router measures it from the cells' own
# pins to the M1 and M2 rails as well, and marks about a hundred faults on
# an unchanged database, which no pass can mend and which send every pass
# over most of the die. Kept nets therefore route without their rules and
# get them back afterwards. Their own wires do not move, but a new wire may
# then pass them at the deck's spacing rather than twice that.
set lifted_rules [dict create]
proc lift_rules {keep} {
  global lifted_rules
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || ![signal_net $net] || [dict exists $keep [$net getName]]} continue
    dict set lifted_rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}

# A net that goes back to the router takes its own rule again.
proc restore_rules {names} {
  global lifted_rules
  set block [ord::get_db_block]
  foreach name $names {
    if {![dict exists $lifted_rules $name]} continue
    [$block findNet $name] setNonDefaultRule [dict get $lifted_rules $name]
    dict unset lifted_rules $name
  }
}

# Each marker as its nets, its cells and its box in database units
proc read_markers {file} {
  set markers {}
  set in [open $file]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]
      lset markers end 2 $box
      continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set nets {}
    set cells {}
    foreach source [string map {\\ {}} $sources] {
      if {[regexp {^net:(.*)$} $source -> name]} { lappend nets $name }
      if {[regexp {^inst:(.*)$} $source -> name]} { lappend cells $name }
      if {[regexp {^iterm:(.*)/[^/]*$} $source -> name]} { lappend cells $name }
    }
    lappend markers [list $nets $cells {}]
  }
  close $in
  return $markers
}

# Signal nets other than clock nets whose wires pass within the halo of
# any of the boxes. A marker that sits between two rerouted nets and a
# kept wire or pin stays where it is round after round, since the kept
# wire never moves, so the kept nets around it are routed again as well.
proc nets_near {boxes halo_um} {
  set block [ord::get_db_block]
  set halo [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
  set windows {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend windows [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
  set names {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {![signal_net $net] || [$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set previous {}
    set near 0
    while {!$near} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
        set previous {}
        continue
      }
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
      set point [$decoder getPoint]
      if {$previous eq ""} { set previous $point }
      lassign $previous xa ya
      lassign $point xb yb
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {min($xa, $xb) <= $x1 && max($xa, $xb) >= $x0 && min($ya, $yb) <= $y1 && max($ya, $yb) >= $y0} {
          set near 1
          break
        }
      }
      set previous $point
    }
    if {$near} { lappend names [$net getName] }
  }
  return $names
}

# Signal nets of the markers, and every other signal net other than a
# clock net whose wires pass within halo um of one
proc marker_nets {markers halo} {
  set block [ord::get_db_block]
  set names {}
  set boxes {}
  foreach marker $markers {
    lassign $marker nets cells box
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [signal_net $net]} { lappend names $name }
    }
    if {[llength $box]} { lappend boxes $box }
  }
  if {[llength $boxes]} {
    lappend names {*}[nets_near $boxes $halo]
  }
  return [lsort -unique $names]
}

# Nets of the pins that stopped the router with DRT-1231 (a pin without an
# access point, where an old wire blocks it). The error carries only its
# code, so the pins are read from the router's own output in the log.
proc access_nets {log} {
  set block [ord::get_db_block]
  set in [open $log]
  set output [read $in]
  close $in
  if {![regexp {DRT-1231} $output]} {
    return {}
  }
  set names {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  return [lsort -unique $names]
}

# ----------------------------------------------------------------------------
# Markers found again afresh
# ----------------------------------------------------------------------------

# After a round of routing again, the router can go on reporting markers
# where the database that it wrote has no fault: in run 042 the top's ECO
# stage reported the same four end-of-line markers through the three
# rounds after the first, while the router's checker, run afresh on the
# database of the last round, found none there, and found all four on the
# database of the first round. A marker therefore counts only when the
# checker, run afresh in a session of its own on the database as it
# stands (flow/lib/check_boxes.tcl), finds it again. The database is
# written to DATABASE, and each marker's box, widened by margin um and
# merged with the boxes that it overlaps, is checked. Returns the markers
# found afresh, which the report REPORT holds.
proc merge_boxes {boxes} {
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set placed 0
      for {set i 0} {$i < [llength $result]} {incr i} {
        lassign [lindex $result $i] a0 b0 a1 b1
        if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} {
          lset result $i [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] \
            [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
          set placed 1
          set merged 1
          break
        }
      }
      if {!$placed} { lappend result $box }
    }
    set boxes $result
  }
  return $boxes
}

proc confirm_markers {markers database report margin} {
  set block [ord::get_db_block]
  set pad [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach marker $markers {
    set box [lindex $marker 2]
    if {![llength $box]} {
      error "reroute: a marker without a box in the router's report"
    }
    lassign $box x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $pad}] [expr {$y0 - $pad}] [expr {$x1 + $pad}] [expr {$y1 + $pad}]]
  }
  set boxes [merge_boxes $boxes]
  write_db $database
  file delete $report
  exec env CHECK_DB=$database CHECK_BOXES=$boxes CHECK_REPORT=$report \
    openroad -no_init -exit -threads 4 $::env(FLOW_LIB)/check_boxes.tcl > $report.log 2>@1
  if {![file exists $report]} {
    error "reroute: the fresh check wrote no report, see $report.log"
  }
  file delete $database
  set found [read_markers $report]
  puts "reroute: [llength $found] of [llength $markers] markers found again afresh in [llength $boxes] boxes"
  return $found
}

# ----------------------------------------------------------------------------
# Rounds after a whole detailed route
# ----------------------------------------------------------------------------

# The detailed router stops after its last pass with the markers that it
# could not mend, which sign-off's fresh check finds again. Each round
# routes again the signal nets of every marker, together with every other
# signal net that passes within the halo of one, the halo growing by its
# first size each round. The router starts afresh on them, with its later
# passes, which rip up harder. A kept net whose wires the router changed
# goes into the next round with its guides, so that it is routed within
# them. A round that the router stops with DRT-1231 sends that pin's net
# into the next round. The router's report
# of the whole route is kept as NAME_first.rpt beside the report, and each
# round's count goes to the figures file. Returns the number of markers
# left after the last round.
proc route_markers_again {report end_iteration attempts halo margin log figures} {
  global held_guides lifted_rules
  set out [open $figures w]
  puts $out [format "%-6s %8s %8s %8s %8s %8s" round markers nets minutes moved router]
  set markers [read_markers $report]
  set router [llength $markers]
  file copy -force $report [file rootname $report]_first.rpt
  set fresh [file rootname $report]_fresh.rpt
  set scratch [file rootname $report]_check.odb
  if {[llength $markers]} {
    set markers [confirm_markers $markers $scratch $fresh $margin]
  }
  set left [llength $markers]
  puts $out [format "%-6s %8d %8s %8s %8s %8d" route $left - - - $router]
  set pending [marker_nets $markers $halo]
  set failed 0
  set message ""
  set routed [dict create]
  if {[llength $pending] && $attempts > 0} {
    set before [wire_shapes]
  }
  for {set round 1} {$round <= $attempts && [llength $pending]} {incr round} {
    if {$round == 1} {
      set keep [dict create]
      foreach name $pending { dict set keep $name 1 }
      lift_rules $keep
    }
    foreach name $pending { dict set routed $name 1 }
    restore_rules $pending
    hold_guides
    unroute $pending
    restore_guides $pending
    puts "reroute: round $round routes [llength $pending] nets again: [join [lrange $pending 0 19] {, }]"
    set start [clock seconds]
    set failed [catch {tee -file $log [list detailed_route -output_drc $report \
      -droute_end_iter $end_iteration -verbose 1]} message]
    set minutes [expr {([clock seconds] - $start) / 60.0}]
    if {$failed} {
      set pending [access_nets $log]
      if {![llength $pending]} {
        close $out
        error "reroute: detailed routing failed in round $round: $message"
      }
      puts $out [format "%-6d %8s %8d %8.1f" $round access [llength $pending] $minutes]
      continue
    }
    set markers [read_markers $report]
    set router [llength $markers]
    if {$router} {
      set markers [confirm_markers $markers $scratch $fresh $margin]
    }
    set left [llength $markers]
    set moved [moved_nets $before $routed]
    puts $out [format "%-6d %8d %8d %8.1f %8d %8d" $round $left [llength $pending] $minutes \
      [llength $moved] $router]
    puts [format "reroute: round %d took %.1f min, %d markers left, %d kept nets moved" $round \
      $minutes $left [llength $moved]]
    set pending [lsort -unique [concat [marker_nets $markers [expr {$halo * ($round + 1)}]] $moved]]
  }
  restore_guides [dict keys $held_guides]
  restore_rules [dict keys $lifted_rules]
  close $out
  if {$failed} {
    error "reroute: detailed routing failed in the last round: $message"
  }
  return $left
}
