# ============================================================================
# abstract.tcl
# rpb_slice LEF and one Liberty view per corner
# ============================================================================

# Each corner is written in a session of its own. With several corners
# loaded, every view would take the slow corner's clock-to-output.
#
# A view is made in two sessions. The first (ABSTRACT_STEP unset) writes
# the timing model and the LEF and measures the slew that the slice's own
# constraints give its clock port; it then starts the second
# (ABSTRACT_STEP=checks), which writes the setup and hold arcs of the
# inputs again with the slice's derate and that clock slew.
#
# write_timing_model sets the derates aside while it times the block, and
# the clock port has no slew. That suits the delay arcs, which the top's
# own derate scales as cell delays, but not the setup and hold arcs, which
# no cell derate of the top reaches: each such arc holds the slice's clock
# latency to the capturing register less the data path to it, underated,
# and at an ideal clock slew. In release 1.2's third run (run 031) the
# top's timing read phy_rd_data into slice 3 about 11 ps more hopefully
# than flat timing, which derates the slice's own paths; at FF the derate
# alone was 10.6 ps of phy_rd_data[211]'s hold arc.

source $::env(FLOW_LIB)/session.tcl
source $::env(FLOW_LIB)/view_checks.tcl

set abstract_step [expr {[info exists ::env(ABSTRACT_STEP)] ? $::env(ABSTRACT_STEP) : "model"}]
if {$abstract_step ni {model checks}} {
  error "abstract: ABSTRACT_STEP is '$abstract_step', not model or checks"
}

# The routed slice's views for the clock tree stages on come from the same
# script, with the source, folder and parasitics given by the caller.
set corner $::env(ABSTRACT_CORNER)
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set abstract_source $::env(ABSTRACT_SOURCE)
  set abstract_dir $::env(ABSTRACT_DIR)
  set abstract_clock_tree_built 1
}
file mkdir $abstract_dir

foreach file [kit_liberty_files $corner $design_vts] {
  read_liberty $file
}
foreach file [kit_macro_liberty $synth_read_macros] {
  read_liberty $file
}
read_db $abstract_source
set_level_parasitics
set ::clock_tree_built $abstract_clock_tree_built
read_sdc flow/rpb_top/slice_views.sdc

# A database from before placement has no wires to estimate.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} elseif {$placed} {
  estimate_parasitics -placement
}

set model_library $abstract_dir/rpb_slice_$corner.model.lib
set library $abstract_dir/rpb_slice_$corner.lib

if {$abstract_step eq "checks"} {
  if {![info exists ::env(ABSTRACT_CLOCK_SLEW)]} {
    error "abstract: ABSTRACT_CLOCK_SLEW is not set for the checks step"
  }
  set slice_budget [slice_sdc_budget constraints/rpb_slice.func.sdc]
  write_view_checks $model_library $library.tmp [dict get $slice_budget derates] \
    [dict create clk $::env(ABSTRACT_CLOCK_SLEW)] "abstract $corner" 1 $abstract_input_slew
  file rename -force $library.tmp $library
  exit 0
}

write_timing_model -library_name rpb_slice_$corner $abstract_dir/rpb_slice_$corner.lib.tmp

# Before the slice's tree is built, its clock gates drive their registers
# unbuffered, and the view would take their delay (several ns) as clock
# insertion, which a top with ideal clocks subtracts from every output arc.
# Such a view keeps its data arcs, which count from the registers' clock,
# and loses its clock tree arcs.
if {!$::clock_tree_built} {
  set in [open $abstract_dir/rpb_slice_$corner.lib.tmp]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set group {}
  foreach line $lines {
    if {![llength $group] && [string trim $line] ne "timing() \{"} {
      lappend kept $line
      continue
    }
    lappend group $line
    set depth [expr {[regexp -all {\{} [join $group \n]] - [regexp -all {\}} [join $group \n]]}]
    if {$depth == 0} {
      if {![regexp {_clock_tree_path;} [join $group \n]]} {
        lappend kept {*}$group
      }
      set group {}
    }
  }
  set out [open $abstract_dir/rpb_slice_$corner.lib.tmp w]
  puts -nonewline $out [join $kept "\n"]
  close $out
}
file rename -force $abstract_dir/rpb_slice_$corner.lib.tmp $abstract_dir/rpb_slice_$corner.model.lib

if {$corner eq $design_corner} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/rpb_slice.lef.tmp
  file rename -force $abstract_dir/rpb_slice.lef.tmp $abstract_dir/rpb_slice.lef
}

# The clock port's slew under the slice's own port driver, which the
# top's tree keeps its slice clock pins within (target slice_pin_slew).
# Before the slice's tree is built its clock is ideal and has no slew.
set slice_budget [slice_sdc_budget constraints/rpb_slice.func.sdc]
if {$::clock_tree_built} {
  set slew [port_driver_slew clk [dict get $slice_budget driver]]
} else {
  set slew 0.0
}
puts [format "abstract: clock port slew %.2f ps under %s" $slew [dict get $slice_budget driver]]
exec env ABSTRACT_STEP=checks ABSTRACT_CLOCK_SLEW=$slew \
  openroad -no_init -exit -threads 4 [info script] >@ stdout 2>@ stderr
