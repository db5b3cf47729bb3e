# ============================================================================
# sta_design.tcl
# Views, netlists and parasitics for OpenSTA sessions
# ============================================================================

# The sourcing script defines fail, which prints its verdict and exits.

if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set" }
source [file join [file dirname [info script]] .. flow lib kit.tcl]

set sta_vts    {LVT RVT SLVT}
set sta_macros {fakeram_256x64 fakeram7_256x32 fakeram7_128x64}

proc sta_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc need {file} {
  if {![file readable $file]} { fail "$file does not exist" }
  return $file
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Kit cells first, since the first Liberty file sets the units (ps, fF).
proc read_corner_views {corner {extra {}}} {
  global sta_vts sta_macros
  suppress_msg 1212
  foreach file [concat [kit_liberty_files $corner $sta_vts] [kit_macro_liberty $sta_macros] $extra] {
    read_liberty [need $file]
  }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Taps and fill have no Liberty view, so the link makes black boxes of
# them. Any other black box is a missing view or module.
proc link_netlists {top netlists} {
  foreach file $netlists {
    read_verilog [need $file]
  }
  suppress_msg 198 199
  link_design $top
  set unknown [dict create]
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ne "NULL"} continue
    set cell [get_property $inst ref_name]
    if {![string match {TAPCELL*} $cell] && ![string match {FILLER*} $cell] && ![string match {DECAP*} $cell]} {
      dict incr unknown $cell
    }
  }
  if {[dict size $unknown]} { fail "no Liberty view or module for [dict keys $unknown]" }
}

# The four slices of a flat rpb_top, each linked to its netlist
proc flat_slices {} {
  set slices [lsort [lmap inst [get_cells -filter "ref_name == rpb_slice" *] { get_full_name $inst }]]
  if {[llength $slices] != 4} { fail "[llength $slices] instances of rpb_slice, not 4" }
  foreach slice $slices {
    if {![llength [get_cells -quiet $slice/*]]} { fail "$slice links to no netlist" }
  }
  return $slices
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A SPEF that misses nets, or names those of another netlist, leaves
# drivers unannotated, so every driver with a load must be annotated.
# Unused input ports (apb_paddr[1:0], for one) drive nothing and have no
# net in the SPEF.
proc read_parasitics {spef {instances {}} {instance_spef ""}} {
  read_spef [need $spef]
  foreach inst $instances {
    read_spef -path $inst [need $instance_spef]
  }
  with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $listing]} {
    fail "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set missing {}
  foreach line [split $listing \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set driver [sta::find_pin $name]
    if {$driver eq "NULL" || $driver eq ""} { fail "unannotated driver $name is in no port or pin" }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    puts "Unannotated drivers with loads:\n  [join [lrange $missing 0 19] "\n  "]"
    fail "[llength $missing] drivers with loads have no parasitics"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDCs put port budgets at the mean clock arrival, which needs a built
# tree. clk and pclk are bounded by set_max_delay, so their lack of a
# common period is no fault.
proc read_mode_sdc {file tree_built} {
  suppress_msg 1010
  set ::clock_tree_built $tree_built
  read_sdc [need $file]
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}
