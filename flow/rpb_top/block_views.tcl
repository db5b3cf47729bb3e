# ============================================================================
# block_views.tcl
# rpb_top LEF and one Liberty view per corner
# ============================================================================

# Each corner is written in a session of its own, as the slice's views are.
# With several corners loaded, every view would take the slow corner's
# clock-to-output.

source $::env(FLOW_LIB)/session.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/view_checks.tcl

# The views gain nothing from more threads, and make may run the corners
# side by side.
set_thread_count 2

set corner    $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set views_step [expr {[info exists ::env(VIEWS_STEP)] ? $::env(VIEWS_STEP) : "model"}]
if {$views_step ni {model checks}} { error "block_views: VIEWS_STEP is '$views_step', not model or checks" }

# ----------------------------------------------------------------------------
# Final top with the revision's slice views
# ----------------------------------------------------------------------------

set block_views_final 1
set block_views_dir   $::env(VIEWS_SLICE)
open_stage $::env(VIEWS_DATABASE) [list $corner]
set ::clock_tree_built 1

# The chip's own constraints drive the block's inputs, load its outputs and
# derate its paths. A driver read here would count into every arc of the
# views, so the SDC's drivers are skipped while it is read. The derates are
# removed, because write_timing_model sets them aside for its own arcs alone
# and the clock latencies below would keep them. The port delays and loads
# are set aside by write_timing_model.
#
# The second session (VIEWS_STEP=checks) writes the setup and hold arcs of
# the inputs again with the SDC's derate, as the slice's views are written
# (flow/lib/view_checks.tcl). It skips the SDC's port delays too, since
# each input is timed there from an input delay of 0 at its clock's edge.
set skipped {set_driving_cell}
if {$views_step eq "checks"} { lappend skipped set_input_delay set_output_delay }
foreach command $skipped {
  rename $command sdc_$command
  proc $command {args} {}
}
read_checked_sdc $design_sdc
foreach command $skipped {
  rename $command {}
  rename sdc_$command $command
}
unset_timing_derate

read_spef $::env(VIEWS_SPEF)

set library $views_dir/rpb_top_$corner.lib
set model_library $views_dir/rpb_top_$corner.model.lib

if {$views_step eq "checks"} {
  set text [read [set in [open $design_sdc]]]
  close $in
  foreach name {derate macro_derate} {
    if {![regexp -line "^set\\s+$name\\s+(\[0-9.\]+)\\s*$" $text -> value]} {
      error "block_views: $design_sdc sets no $name"
    }
    set $name $value
  }
  if {![regexp -line {^set\s+log_sram\s+\[get_lib_cells\s+(\S+)\]} $text -> log_cells]} {
    error "block_views: $design_sdc names no log_sram"
  }
  # The chip's clock edge at the block is not known here, so the hold arcs
  # keep a sharp clock edge, as the model's do.
  write_view_checks $model_library $library.tmp \
    [dict create cell $derate net $derate macro $macro_derate macro_cells $log_cells] {} "block_views $corner" 0
  file rename -force $library.tmp $library
  exit 0
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

write_timing_model -library_name rpb_top_$corner $library.tmp

# The model gives a clock's latest sink by its arrival at a slice clock
# pin, without the slice's own insertion delay behind it, so its latest
# arrival comes out before its earliest. Both clock tree arcs of each clock
# pin are written again from the latencies of report_clock_latency, which
# adds the slice's insertion delay.
set latencies {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  tee -variable report -quiet [list report_clock_latency -include_internal_latency -clocks $name -digits 5]
  set edge {}
  foreach line [split $report "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
      set edge [expr {$from eq $to ? $to : {}}]
    } elseif {$edge ne {} && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      dict set latencies $name min $edge $early
      dict set latencies $name max $edge $late
    }
  }
  foreach side {min max} {
    foreach edge {rise fall} {
      if {![dict exists $latencies $name $side $edge]} {
        error "block_views: report_clock_latency gave no $side $edge latency for $name"
      }
    }
  }
}

set in [open $library.tmp]
set lines [split [read $in] "\n"]
close $in
set kept {}
set group {}
set pin {}
set rewritten 0
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {![llength $group] && [string trim $line] ne "timing() \{"} {
    lappend kept $line
    continue
  }
  lappend group $line
  set text [join $group "\n"]
  if {[regexp -all {\{} $text] != [regexp -all {\}} $text]} continue

  if {[regexp {timing_type : (min|max)_clock_tree_path;} $text -> side] &&
      [regexp {timing_sense : positive_unate;} $text]} {
    if {![dict exists $latencies $pin]} {
      error "block_views: clock tree arcs on $pin, which is no clock source"
    }
    foreach edge {rise fall} {
      set value [format %.5f [dict get $latencies $pin $side $edge]]
      set pattern [string map [list EDGE $edge] {(cell_EDGE\(scalar\)\s*\S\s*values\(")[^"]*}]
      regsub $pattern $text "\\1$value" text
    }
    set group [split $text "\n"]
    incr rewritten
  }
  lappend kept {*}$group
  set group {}
}
if {$rewritten != 2 * [dict size $latencies]} {
  error "block_views: $rewritten clock tree arcs rewritten for [dict size $latencies] clocks"
}
set out [open $library.tmp w]
puts -nonewline $out [join $kept "\n"]
close $out
file rename -force $library.tmp $model_library
exec env VIEWS_STEP=checks openroad -no_init -exit -threads 2 [info script] >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

# The abstract covers each layer that the block uses, up to M7. The chip
# routes over the block on the reserved M7 tracks, so the M7 obstruction is
# written again as one strip over each run of the block's own tracks, from
# the die's south edge to its north edge. Each strip ends at the metal edge
# of its outer tracks, so a chip wire on a reserved track keeps the layer's
# spacing to it.
if {$corner eq $design_corner} {
  set lef $views_dir/rpb_top.lef
  write_abstract_lef -bloat_occupied_layers $lef.tmp

  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set width  [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set half   [expr {$floorplan_m7_width / 2.0}]

  set strips {}
  set start {}
  for {set track 0} {$floorplan_m7_offset + $track * $floorplan_m7_pitch + $half <= $width + 1e-9} {incr track} {
    set x [expr {$floorplan_m7_offset + $track * $floorplan_m7_pitch}]
    if {$track % $floorplan_m7_reserved_every == $floorplan_m7_reserved_first} {
      if {$start ne {}} {
        lappend strips [list $start [expr {$last + $half}]]
        set start {}
      }
      continue
    }
    if {$start eq {}} {
      set start [expr {max(0.0, $x - $half)}]
    }
    set last $x
  }
  if {$start ne {}} {
    lappend strips [list $start [expr {min($width, $last + $half)}]]
  }

  set in [open $lef.tmp]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set in_obstruction 0
  set layer {}
  set replaced 0
  foreach line $lines {
    set word {}
    regexp {^\s*(\S+)} $line -> word
    if {$word eq "OBS"} { set in_obstruction 1 }
    if {$in_obstruction && $word eq "LAYER"} {
      set layer [lindex $line 1]
      if {$layer eq "M7"} {
        lappend kept $line
        foreach strip $strips {
          lappend kept [format "     RECT  %.3f 0 %.3f %.3f ;" {*}$strip $height]
        }
        incr replaced
        continue
      }
    }
    if {$in_obstruction && $word eq "END"} {
      set in_obstruction 0
      set layer {}
    }
    if {$layer eq "M7" && $word eq "RECT"} continue
    lappend kept $line
  }
  if {$replaced != 1} {
    error "block_views: the abstract has $replaced M7 obstructions, where one was expected"
  }
  set out [open $lef.tmp w]
  puts -nonewline $out [join $kept "\n"]
  close $out
  file rename -force $lef.tmp $lef
  puts "block_views: [llength $strips] M7 strips between the reserved tracks"
}
