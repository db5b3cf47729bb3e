# ============================================================================
# abstract.tcl
# rpb_slice LEF and one Liberty view per corner
# ============================================================================

# Each corner is written in a session of its own. With several corners
# loaded, every view would take the slow corner's clock-to-output.

source $::env(FLOW_LIB)/session.tcl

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
file rename -force $abstract_dir/rpb_slice_$corner.lib.tmp $abstract_dir/rpb_slice_$corner.lib

if {$corner eq $design_corner} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/rpb_slice.lef.tmp
  file rename -force $abstract_dir/rpb_slice.lef.tmp $abstract_dir/rpb_slice.lef
}
