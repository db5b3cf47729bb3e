# ============================================================================
# clock.tcl
# rpb_top clock trees for clk and pclk
# ============================================================================

# ----------------------------------------------------------------------------
# Slice clock pins
# ----------------------------------------------------------------------------

# Insertion delay of the slice's own tree, midway between its earliest and
# latest register, from the clock tree arcs of the routed slice's view
proc slice_insertion {liberty} {
  set in [open $liberty]
  set text [read $in]
  close $in
  set sum 0.0
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\[^\"\]*\"(\[0-9.\]+)\"" $text -> value]} {
      error "clock: $liberty has no $kind clock tree arc"
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / 2}]
}

# Both corners are loaded, so a pin's earliest arrival is the fast
# corner's. The slow corner's nominal arrival is its late arrival without
# the SDC's late derate.
proc arrival_nominal {pin} {
  return [expr {[get_property $pin arrival_max_rise] / (1.0 + $::derate)}]
}

# Mean and spread of the arrival at the top's register clock pins
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell] || $cell in $::design_blocks} continue
    lappend arrivals [arrival_nominal $pin]
  }
  set sorted [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
  return [list [expr {$sum / [llength $arrivals]}] [lindex $sorted 0] [lindex $sorted end] [llength $arrivals]]
}

# Manhattan length from a net's driver to a sink pin
proc path_length {net sink} {
  foreach bterm [$net getBTerms] { set box [$bterm getBBox] }
  set sink_box [$sink getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$sink_box xMin] + [$sink_box xMax]) / 2) +
                abs(([$box yMin] + [$box yMax]) / 2 - [$sink_box yMax])}]
}

# A chain of buffers from a net to one sink pin, placed at even steps along
# the path that runs from the driver south to the band's lowest row, then
# along it to the pin, and one more beside the pin. The slice's views were
# written for a sharp clock edge, and the 58 ps edge that 60 um of wire gave
# at the pin in run 013 delayed the slice's tree by about 15 ps that only
# flat timing saw.
proc buffer_chain {from_net sink master count name} {
  set block [ord::get_db_block]
  set driver_box ""
  foreach iterm [$from_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver_box [$iterm getBBox] }
  }
  foreach bterm [$from_net getBTerms] {
    set driver_box [$bterm getBBox]
  }
  set x0 [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set y0 [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set sink_box [$sink getBBox]
  set x1 [expr {([$sink_box xMin] + [$sink_box xMax]) / 2}]
  set y1 [expr {[$sink_box yMax] + 1000}]
  set vertical   [expr {abs($y0 - $y1)}]
  set horizontal [expr {abs($x1 - $x0)}]
  set length [expr {$vertical + $horizontal}]

  set net $from_net
  set placed {}
  for {set index 0} {$index <= $count} {incr index} {
    if {$index < $count} {
      set step [expr {$length * ($index + 0.5) / $count}]
    } else {
      set step [expr {$length - 2000}]
    }
    if {$step <= $vertical} {
      set x $x0
      set y [expr {$y0 - $step}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($step - $vertical)}]
      set y $y1
    }
    set buffer [odb::dbInst_create $block $master "${name}_buffer_$index"]
    set out [odb::dbNet_create $block "${name}_$index"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend placed [list $buffer [expr {int($x)}] [expr {int($y)}]]
    set net $out
  }
  set ::branch_last($name) [lindex $placed end]
  # The buffer ahead of the last, with its neighbours' places, for the
  # fine balance
  set ahead [expr {[llength $placed] - 2}]
  if {$ahead == 0} {
    set before [list NULL [expr {int($x0)}] [expr {int($y0)}]]
  } else {
    set before [lindex $placed [expr {$ahead - 1}]]
  }
  set ::branch_trim($name) [list {*}[lindex $placed $ahead] [lrange $before 1 2] [lrange [lindex $placed end] 1 2]]
  $sink connect $net
  return [expr {$length / double([$block getDbUnitsPerMicron])}]
}

# Moves every load of a net behind a chain of buffers placed beside its
# driver, which delays the whole tree below by the chain.
proc delay_loads {net loads master count name} {
  set block [ord::get_db_block]
  set driver_box ""
  foreach bterm [$net getBTerms] { set driver_box [$bterm getBBox] }
  set x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set y [expr {[$driver_box yMin] - 4000}]
  set from $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master "${name}_buffer_$index"]
    set out [odb::dbNet_create $block "${name}_$index"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x [expr {$y - 1000 * $index}]
    $buffer setPlacementStatus PLACED
    set from $out
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $from
  }
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

# The slices and the log SRAMs come off the root while the register tree
# is built. The builder would otherwise balance the slice pins against the
# registers with its insertion delay, which pushed the top's registers as
# late as 537 ps, and put the SRAMs on a tree of their own.
set slice_pins [detach_sram_clocks $design_blocks $design_clock]
set detached [detach_sram_clocks $design_macros $design_clock]

clock_tree_synthesis -buf_list $clock_buffer_cells -root_buf $clock_root_cell \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

attach_sram_clocks $detached $design_clock

# ----------------------------------------------------------------------------
# Leaves split at macros
# ----------------------------------------------------------------------------

# The tree builder estimates a leaf's wire as a Steiner tree over the
# macros, and legalizes a leaf buffer that it wants inside a macro to the
# nearest free row. In release 1.2's first run (run 026) the gated leaf
# clknet_3_0_0_u_apb_regs.copy_clk kept its buffer east of the log SRAM
# u_log_low and its registers west of it, above and below; routed round
# the macro its wire gave 74.3 ps of clock slew at TT against 60, which
# the tree stage's estimate never showed. A leaf whose box overlaps a
# macro is split into groups of sinks that lie within the cluster
# diameter of each other with no macro between them. The group nearest
# the leaf buffer stays on it, and each other group gets a copy of the
# buffer at its centre, driven from the leaf buffer's own input, so that
# the registers keep their number of stages.
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc box_hits_macro {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1} {
      return 1
    }
  }
  return 0
}

# The net that drives a leaf buffer's copy. In run 029 two copies of
# clkbuf_leaf_143_clk_regs, beyond a macro on either side, hung on the
# leaf buffer's own input net, clknet_5_13__leaf_clk_regs, whose 16 buffer
# inputs then saw 70.6 to 79.0 ps of clock slew at TT, where the other
# nets of that level saw at most 55.1 ps. Where that input net is driven by
# a buffer, the copy gets a buffer of its own of the same cell beside it,
# fed from that buffer's input, so the copy keeps its number of stages
# and the long wire to it carries one load on a net of its own. Behind a
# clock gate or a port the copy stays on the leaf buffer's input net.
proc split_feed {input name} {
  set block [ord::get_db_block]
  set parent NULL
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} { set parent [$iterm getInst] }
  }
  if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} { return $input }
  set upstream [[$parent findITerm A] getNet]
  if {$upstream eq "NULL"} { return $input }
  # The net's name differs from every instance's: a SPEF names nets and
  # instances in one map, and a net named as its driver was left
  # unannotated in the trial of run 030.
  set feed [odb::dbInst_create $block [$parent getMaster] "${name}_feed"]
  set net [odb::dbNet_create $block "${name}_feed_net"]
  $net setSigType CLOCK
  [$feed findITerm A] connect $upstream
  [$feed findITerm Y] connect $net
  lassign [$parent getLocation] x y
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  puts "clock: $name fed by ${name}_feed beside [$parent getName]"
  return $net
}

proc split_leaves_at_macros {link_um} {
  set block [ord::get_db_block]
  set link [expr {round($link_um * [$block getDbUnitsPerMicron])}]
  set boxes [macro_boxes]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set sinks {}
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
        if {[[[$iterm getInst] getMaster] isSequential]} { incr flops }
      }
    }
    if {$driver eq "NULL" || !$flops || [llength $sinks] < 2} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue

    set points {}
    foreach iterm [concat [list $driver] $sinks] { lappend points [iterm_center $iterm] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::max {*}$ys]
    if {$x1 - $x0 + $y1 - $y0 <= 2 * $link} continue
    if {![box_hits_macro $x0 $y0 $x1 $y1 $boxes]} continue

    # Groups by single linkage: two sinks join when they lie within the
    # link of each other and no macro stands in the box between them.
    set count [llength $sinks]
    set group {}
    for {set index 0} {$index < $count} {incr index} { lappend group $index }
    set changed 1
    while {$changed} {
      set changed 0
      for {set a 0} {$a < $count} {incr a} {
        lassign [lindex $points [expr {$a + 1}]] ax ay
        for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
          if {[lindex $group $a] == [lindex $group $b]} continue
          lassign [lindex $points [expr {$b + 1}]] bx by
          if {abs($ax - $bx) + abs($ay - $by) > $link} continue
          if {[box_hits_macro $ax $ay $bx $by $boxes]} continue
          set from [lindex $group $b]
          set to [lindex $group $a]
          set low [expr {min($from, $to)}]
          set high [expr {max($from, $to)}]
          for {set index 0} {$index < $count} {incr index} {
            if {[lindex $group $index] == $high} { lset group $index $low }
          }
          set changed 1
        }
      }
    }
    set groups [lsort -unique -integer $group]
    if {[llength $groups] < 2} continue

    # The group with the sink nearest the leaf buffer stays on it.
    lassign [lindex $points 0] dx dy
    set nearest ""
    set best ""
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $points [expr {$index + 1}]] sx sy
      set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest [lindex $group $index]
      }
    }

    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    set number 0
    foreach id $groups {
      if {$id == $nearest} continue
      set members {}
      set sx 0
      set sy 0
      for {set index 0} {$index < $count} {incr index} {
        if {[lindex $group $index] != $id} continue
        lappend members [lindex $sinks $index]
        lassign [lindex $points [expr {$index + 1}]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set cx [expr {$sx / [llength $members]}]
      set cy [expr {$sy / [llength $members]}]
      set name "[$buffer getName]_split_$number"
      set copy [odb::dbInst_create $block [$buffer getMaster] $name]
      set out [odb::dbNet_create $block "[$net getName]_split_$number"]
      $out setSigType CLOCK
      [$copy findITerm A] connect [split_feed $input $name]
      [$copy findITerm Y] connect $out
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $out
      }
      $copy setLocation [expr {int($cx)}] [expr {int($cy)}]
      $copy setPlacementStatus PLACED
      puts [format "clock: leaf %s split at a macro: %d of its %d sinks on %s at (%.1f, %.1f)" \
        [$net getName] [llength $members] $count $name \
        [expr {$cx / double([$block getDbUnitsPerMicron])}] [expr {$cy / double([$block getDbUnitsPerMicron])}]]
      incr number
      incr split
    }
  }
  puts "clock: $split leaf buffers added where a leaf's sinks lie on two sides of a macro"
}

split_leaves_at_macros $clock_cluster_diameter

# ----------------------------------------------------------------------------
# Slice branches
# ----------------------------------------------------------------------------

# Each slice pin gets a buffered branch of its own from the clock port, a
# stage for every clock_branch_step um of its path, so that the slice's
# registers, one insertion delay behind the pin, land near the top
# registers' mean.
set block      [ord::get_db_block]
set clock_net  [[$block findBTerm $design_clock] getNet]
set insertion  [slice_insertion [lindex [block_liberty_files $design_corner] 0]]
set branch_cell [[ord::get_db] findMaster [kit_cell $clock_branch_buffer [lindex $design_vts 0]]]

set tree_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} { lappend tree_roots $iterm }
}

# Removes a branch of earlier rounds and builds it again with a number of
# stages
proc build_branch {clock_net name pin master stages} {
  set block [ord::get_db_block]
  set sink [[$block findInst $name] findITerm $pin]
  foreach inst [$block getInsts] {
    if {[string match ${name}_clock_* [$inst getName]]} { odb::dbInst_destroy $inst }
  }
  foreach net [$block getNets] {
    if {[string match ${name}_clock_* [$net getName]]} { odb::dbNet_destroy $net }
  }
  $sink disconnect
  return [buffer_chain $clock_net $sink $master $stages ${name}_clock]
}

# Offset of each slice's registers from the top registers' mean, as a
# dict by slice, after a report of the arrivals
proc slice_offsets {clock pins insertion} {
  global clock_wire_rc clock_branch_wire_layer
  set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
  estimate_parasitics -placement
  lassign [register_arrivals $clock] mean earliest latest count
  puts [format "clock: %d registers at %.1f to %.1f ps, mean %.1f ps" $count $earliest $latest $mean]

  set_wire_rc -clock -layer $clock_branch_wire_layer
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach {name pin} $pins {
    dict set arrivals $name [arrival_nominal [get_pins $name/$pin]]
  }
  set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]

  set offsets [dict create]
  foreach {name pin} $pins {
    set arrival [dict get $arrivals $name]
    set offset [expr {$arrival + $insertion - $mean}]
    puts [format "clock: %s/%s at %.1f ps, its registers at about %.1f ps (%+.1f from the mean)" \
      $name $pin $arrival [expr {$arrival + $insertion}] $offset]
    dict set offsets $name $offset
  }
  return $offsets
}

set dbu [$block getDbUnitsPerMicron]
set stages [dict create]
foreach {name pin} $slice_pins {
  set sink [[$block findInst $name] findITerm $pin]
  dict set stages $name [expr {max(1, round([path_length $clock_net $sink] / double($dbu) / $clock_branch_step))}]
  build_branch $clock_net $name $pin $branch_cell [dict get $stages $name]
}

# Each round adds a buffer ahead of the top's trees if a slice comes late,
# or else a stage to each branch that comes early, until every slice lies
# within the tolerance of the top's mean.
set_propagated_clock [get_clocks $design_clock]
puts [format "clock: slice insertion %.1f ps" $insertion]
set delay_stages 0
for {set round 0} {$round < $clock_branch_rounds} {incr round} {
  set offsets [slice_offsets $design_clock $slice_pins $insertion]
  set late 0
  set early 0
  dict for {name offset} $offsets {
    if {$offset > $clock_branch_tolerance} { set late 1 }
    if {$offset < -$clock_branch_tolerance} { set early 1 }
  }
  if {!$late && !$early} break
  if {$late} {
    incr delay_stages
    foreach iterm $tree_roots { $iterm disconnect; $iterm connect $clock_net }
    foreach inst [$block getInsts] {
      if {[string match clock_root_delay_* [$inst getName]]} { odb::dbInst_destroy $inst }
    }
    foreach net [$block getNets] {
      if {[string match clock_root_delay_* [$net getName]]} { odb::dbNet_destroy $net }
    }
    delay_loads $clock_net $tree_roots $branch_cell $delay_stages clock_root_delay
    puts "clock: $delay_stages buffers ahead of the top's trees"
    continue
  }
  foreach {name pin} $slice_pins {
    if {[dict get $offsets $name] < -$clock_branch_tolerance} {
      dict incr stages $name
      set length [build_branch $clock_net $name $pin $branch_cell [dict get $stages $name]]
      puts [format "clock: %s/%s on a branch of %d stages over %.0f um" $name $pin [dict get $stages $name] $length]
    }
  }
}
if {$round == $clock_branch_rounds} {
  error "clock: slices not within $clock_branch_tolerance ps of the top's mean after $round rounds"
}
# ----------------------------------------------------------------------------
# Fine balance of the slices
# ----------------------------------------------------------------------------

# The rounds above bring each slice within the tolerance of the top's
# mean by whole stages of about 21 ps, which left the four pins 15.8 ps
# apart on the estimate in run 027 and 22 ps apart on its extracted wires.
# The last buffer of each branch stays beside the slice pin, so that the
# pin sees the sharp edge that the slice's views were written for (run
# 029 moved it up to 30 um away, and slices 1 and 2 saw 26 ps of slew at
# TT where the slice's constraints give 25). The buffer ahead of it is
# moved north of its place, away from the slice row into the band, which
# lengthens the two stages on either side of it, until every slice comes
# within clock_branch_trim_spread ps of the others on the estimate. Each
# round takes the distance from the gap and the slope (ps per um) that the
# slice's last move gave, starting from clock_branch_trim_slope, up to
# clock_branch_trim_max um, and no further than leaves each of the two
# stages at most clock_branch_step um long, so that their far ends keep
# the slew of a whole stage.
proc trim_room {name limit} {
  lassign $::branch_trim(${name}_clock) buffer x y before after
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {round($::clock_branch_step * $dbu)}]
  set room 0.0
  for {set trim 0.5} {$trim <= $limit} {set trim [expr {$trim + 0.5}]} {
    set ny [expr {$y + round($trim * $dbu)}]
    foreach point [list $before $after] {
      lassign $point px py
      if {abs($px - $x) + abs($py - $ny) > $step} { return $room }
    }
    set room $trim
  }
  return $room
}

proc move_trim_buffer {name trim} {
  lassign $::branch_trim(${name}_clock) buffer x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $buffer setLocation $x [expr {$y + round($trim * $dbu)}]
}

set trims [dict create]
set slopes [dict create]
set rooms [dict create]
foreach {name pin} $slice_pins {
  dict set trims $name 0.0
  dict set slopes $name $clock_branch_trim_slope
  dict set rooms $name [trim_room $name $clock_branch_trim_max]
  puts [format "clock: %s can move the buffer ahead of its last up to %.1f um" $name [dict get $rooms $name]]
}
# The slices that cannot move set the aim, the latest of them; with none,
# the latest slice of the first round. A slice that overshoots moves back.
set fixed {}
foreach {name pin} $slice_pins {
  if {[dict get $rooms $name] < 1.0} { lappend fixed $name }
}
set aim ""
set previous {}
for {set round 0} {$round < 8} {incr round} {
  set offsets [slice_offsets $design_clock $slice_pins $insertion]
  if {$aim eq ""} {
    if {[llength $fixed]} {
      set aim [tcl::mathfunc::max {*}[lmap name $fixed { dict get $offsets $name }]]
    } else {
      set aim [tcl::mathfunc::max {*}[dict values $offsets]]
    }
  }
  if {[llength $previous]} {
    lassign $previous old_offsets old_trims
    foreach {name pin} $slice_pins {
      set moved [expr {[dict get $trims $name] - [dict get $old_trims $name]}]
      set gained [expr {[dict get $offsets $name] - [dict get $old_offsets $name]}]
      if {abs($moved) > 1.0 && abs($gained) > 0.1 && $gained / $moved > 0} {
        dict set slopes $name [expr {$gained / $moved}]
      }
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $offsets]] - [tcl::mathfunc::min {*}[dict values $offsets]]}]
  puts [format "clock: slices within %.1f ps of each other, aim %+.1f ps, buffers ahead of the last moved %s um" \
    $spread $aim [join [lmap {name trim} $trims { format %.1f $trim }] " "]]
  if {$spread <= $clock_branch_trim_spread} break
  set previous [list $offsets $trims]
  set changed 0
  foreach {name pin} $slice_pins {
    set gap [expr {$aim - [dict get $offsets $name]}]
    if {abs($gap) <= 0.5 * $clock_branch_trim_spread} continue
    set trim [expr {[dict get $trims $name] + $gap / [dict get $slopes $name]}]
    set trim [expr {max(0.0, min([dict get $rooms $name], $trim))}]
    if {abs($trim - [dict get $trims $name]) < 0.5} continue
    dict set trims $name $trim
    move_trim_buffer $name $trim
    set changed 1
  }
  if {!$changed} break
}
if {$spread > $clock_branch_trim_spread} {
  puts [format "clock: slices still %.1f ps apart after the fine balance" $spread]
}
unset_propagated_clock [get_clocks $design_clock]
