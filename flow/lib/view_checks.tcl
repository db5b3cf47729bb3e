# ============================================================================
# view_checks.tcl
# Setup and hold arcs of a block's timing view, derated as the block's own
# sign-off derates its paths
# ============================================================================

# write_timing_model moves the SDC's derates aside while it times a block,
# and a port without a driver has no slew. Its setup and hold arcs then hold
# the block's underated clock latency to each capturing register, less the
# underated data path, at an ideal clock slew. The top derates the view's
# delay arcs as cell delays, but no cell derate reaches a check arc, so the
# top reads every hold arc of the view more hopefully than flat timing does.
#
# write_view_checks times each input again, once as write_timing_model does
# and once with the derates and the clock slew, and adds the difference to
# each of the model's setup and hold arcs. The first timing must give the
# model's own figures, so a check arc that it cannot find again stops the
# step. Setup arcs take the clock slew at 0, since a slower clock edge at
# the capturing register helps setup, and hold arcs take the slew given.

# With INPUT_SLEW above 0, each input with check arcs takes that slew in
# the derated timing of its setup arcs, and the view gives the input a
# max_transition of that slew, so that the level above keeps to the slew
# that the arcs hold for. The model's arcs count from an ideal input edge,
# which a long wire at the level above slows: in run 036 slice 3's
# scan_in[5] took a 449.6 ps edge from the top, its first cell, an HB4
# delay cell of the hold repair, then took 240.8 ps at SS against 104.3 ps
# under the slice's own port driver, and flat timing missed setup there by
# 33.5 ps where the top's timing read 108.4 ps of slack. Hold arcs keep the
# ideal input edge, the earliest arrival.
# The derates, their SRAM cells and the port driver of a block's own SDC
# slice_sdc_budget FILE -> dict {derates {cell C net N macro M
# macro_cells PATTERNS} driver CELL}
proc slice_sdc_budget {file} {
  if {![file readable $file]} { error "view_checks: $file does not exist" }
  set in [open $file]
  set text [read $in]
  close $in
  set budget [dict create]
  foreach {name key} {cell_derate cell net_derate net macro_derate macro} {
    if {![regexp -line "^set\\s+$name\\s+(\[0-9.\]+)\\s*$" $text -> value]} {
      error "view_checks: $file sets no $name"
    }
    dict set budget derates $key $value
  }
  if {![regexp -line {^set\s+sram_cells\s+\[get_lib_cells\s+\{([^\}]+)\}\]} $text -> patterns]} {
    error "view_checks: $file names no sram_cells"
  }
  dict set budget derates macro_cells $patterns
  if {![regexp -line {^set\s+port_driver\s+(\S+)\s*$} $text -> driver]} {
    error "view_checks: $file sets no port_driver"
  }
  dict set budget driver $driver
  return $budget
}

# The slew at PORT under the driver cell. The driver stays on the port, so
# this comes last in its session.
proc port_driver_slew {port driver} {
  set_driving_cell -lib_cell $driver -pin Y [get_ports $port]
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property [get_ports $port] $property]
    if {![string is double -strict $value]} {
      error "view_checks: $property of $port is '$value'"
    }
    set slew [expr {max($slew, $value)}]
  }
  return $slew
}

# The setup and hold arcs of a Liberty file written by write_timing_model:
# dict PIN {hold|setup} {rise|fall} VALUE, and each pin's clock in
# ::view_check_clocks
proc view_check_arcs {library} {
  set ::view_check_clocks [dict create]
  set in [open $library]
  set lines [split [read $in] "\n"]
  close $in
  set arcs [dict create]
  set pin {}
  set kind {}
  set edge {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set kind {}
      set edge {}
      set related {}
    } elseif {[string trim $line] eq "timing() \{"} {
      set kind {}
      set edge {}
      set related {}
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      set kind {}
      regexp {^(hold|setup)_} $type -> kind
      if {$kind ne {} && $type ni {hold_rising setup_rising}} {
        error "view_checks: $pin has a $type arc, which is not timed here"
      }
      if {$kind ne {}} {
        if {$related eq {}} { error "view_checks: $pin has a $type arc without a related pin" }
        if {[dict exists $::view_check_clocks $pin] && [dict get $::view_check_clocks $pin] ne $related} {
          error "view_checks: $pin has check arcs on two clocks"
        }
        dict set ::view_check_clocks $pin $related
      }
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
    } elseif {$kind ne {} && $edge ne {} && [regexp {values\("([^"]+)"\)} $line -> value]} {
      if {![string is double -strict $value]} {
        error "view_checks: $pin $kind $edge value '$value' is no scalar"
      }
      dict set arcs $pin $kind $edge $value
      set edge {}
    }
  }
  return $arcs
}

# Each pin's hold and setup margin as write_timing_model counts it: the
# clock latency to the capturing register less the data path, plus the
# register's own hold time, or the other way round for setup. With an input
# delay of 0 at the clock's edge, that is the hold slack negated and the
# period less the setup slack.
proc view_check_margins {pins} {
  set margins [dict create]
  foreach pin $pins {
    set period [get_property [get_clocks [dict get $::view_check_clocks $pin]] period]
    set port [get_ports $pin]
    foreach edge {rise fall} {
      set hold [get_property $port slack_min_$edge]
      set setup [get_property $port slack_max_$edge]
      foreach value [list $hold $setup] {
        if {![string is double -strict $value]} {
          error "view_checks: slack of $pin $edge is '$value'"
        }
      }
      dict set margins $pin hold $edge [expr {-$hold}]
      dict set margins $pin setup $edge [expr {$period - $setup}]
    }
  }
  return $margins
}

# SLEWS gives the slew of each clock port that the hold arcs take. With
# STRICT, the model's own margins must be found again to 0.01 ps; a block
# whose SDC adds clock uncertainty or exceptions is compared but not held
# to it, since only the difference is added.
proc write_view_checks {model out derates slews label {strict 1} {input_slew 0}} {
  set arcs [view_check_arcs $model]
  if {![dict size $arcs]} { error "view_checks: $model has no setup or hold arc" }
  set pins [dict keys $arcs]
  foreach pin $pins {
    if {![llength [get_ports -quiet $pin]]} { error "view_checks: $pin of $model is no port" }
  }
  foreach pin $pins {
    set_input_delay 0 -clock [dict get $::view_check_clocks $pin] [get_ports $pin]
  }

  # The model's own timing, found again
  set plain [view_check_margins $pins]
  set worst 0.0
  set worst_at {}
  dict for {pin kinds} $arcs {
    dict for {kind edges} $kinds {
      dict for {edge value} $edges {
        set diff [expr {abs([dict get $plain $pin $kind $edge] - $value)}]
        if {$diff > $worst} {
          set worst $diff
          set worst_at "$pin $kind $edge"
        }
      }
    }
  }
  if {$strict} {
    puts [format "view_checks: %s: the model's %d pins found again within %.4f ps%s" \
            $label [llength $pins] $worst [expr {$worst_at ne {} ? " ($worst_at)" : ""}]]
  } else {
    puts [format "view_checks: %s: the model's %d pins timed again, largest difference %.1f ps%s, from the SDC's uncertainty and exceptions" \
            $label [llength $pins] $worst [expr {$worst_at ne {} ? " ($worst_at)" : ""}]]
  }
  if {$strict && $worst > 0.01} {
    error "view_checks: $label: a check arc of the model differs by [format %.4f $worst] ps at $worst_at from its timing"
  }

  # The derates and the clock slew
  set cell  [dict get $derates cell]
  set net   [dict get $derates net]
  set macro [dict get $derates macro]
  set_timing_derate -early -cell_delay [expr {1.0 - $cell}]
  set_timing_derate -late  -cell_delay [expr {1.0 + $cell}]
  set_timing_derate -early -net_delay  [expr {1.0 - $net}]
  set_timing_derate -late  -net_delay  [expr {1.0 + $net}]
  set macro_cells [get_lib_cells -quiet [dict get $derates macro_cells]]
  if {[llength $macro_cells]} {
    set_timing_derate -early -cell_delay [expr {1.0 - $macro}] $macro_cells
    set_timing_derate -late  -cell_delay [expr {1.0 + $macro}] $macro_cells
  }
  dict for {clock slew} $slews {
    set_input_transition -max $slew [get_ports $clock]
  }
  if {$input_slew > 0} {
    set_input_transition -max $input_slew [get_ports $pins]
  }
  set derated [view_check_margins $pins]

  # Each arc gains the difference
  set in [open $model]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set pin {}
  set kind {}
  set edge {}
  set rewritten 0
  set limited 0
  set most [dict create hold {0.0 {}} setup {0.0 {}}]
  foreach line $lines {
    if {[regexp {^\s*bus\(} $line]} {
      set pin {}
      set kind {}
      set edge {}
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [string trim $line] eq "timing() \{"} {
      set kind {}
      set edge {}
    } elseif {$input_slew > 0 && [dict exists $arcs $pin] && [regexp {^(\s*)direction : input;} $line -> indent]} {
      lappend kept $line
      set line [format "%smax_transition : %.1f;" $indent $input_slew]
      incr limited
    } elseif {[regexp {timing_type : (hold|setup)_rising;} $line -> kind]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
    } elseif {$kind ne {} && $edge ne {} && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head value tail]} {
      set gain [expr {[dict get $derated $pin $kind $edge] - [dict get $plain $pin $kind $edge]}]
      set line [format "%s%.5f%s" $head [expr {$value + $gain}] $tail]
      lassign [dict get $most $kind] largest
      if {$gain > $largest} { dict set most $kind [list $gain "$pin $edge"] }
      incr rewritten
      set edge {}
    }
    lappend kept $line
  }
  set expected 0
  dict for {pin kinds} $arcs {
    dict for {kind edges} $kinds { incr expected [dict size $edges] }
  }
  if {$rewritten != $expected} {
    error "view_checks: $label: $rewritten arcs rewritten of $expected"
  }
  if {$input_slew > 0 && $limited != [llength $pins]} {
    error "view_checks: $label: max_transition given to $limited inputs of [llength $pins]"
  }
  set out [open $out w]
  puts -nonewline $out [join $kept "\n"]
  close $out
  set at [join [lmap {clock slew} $slews { format "%s %.2f ps" $clock $slew }] ", "]
  puts [format "view_checks: %s: %d arcs derated (cell %s, net %s, SRAM %s), clock slew %s, input slew %.1f ps on %d inputs" \
          $label $rewritten $cell $net $macro [expr {$at eq "" ? "0" : $at}] $input_slew $limited]
  foreach kind {hold setup} {
    lassign [dict get $most $kind] gain where
    puts [format "view_checks: %s: largest %s gain %+.2f ps at %s" $label $kind $gain $where]
  }
}
