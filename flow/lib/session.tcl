# ============================================================================
# session.tcl
# OpenROAD session set-up, stage loading and saving
# ============================================================================

set flow_lib [file dirname [file normalize [info script]]]
source $flow_lib/kit.tcl
source $::env(LEVEL_SETUP)
set build $::env(LEVEL_BUILD)

# Runs repeat exactly only with a fixed thread count.
set_thread_count 4

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# A level that holds hardened blocks names their views in design_block_lefs
# and in block_liberty_files, a proc of its setup that gives one corner's.
# With a list of corners the session times each of them, as the stages
# from the clock tree on do, so that hold is repaired at FF too.
proc read_level_views {{corners {}}} {
  global design_vts design_corner design_macros design_block_lefs

  # The kit's Liberty puts timing groups on some output pins, which
  # OpenSTA reports for every such cell and then ignores.
  suppress_message STA 1212

  read_lef [kit_tech_lef]
  foreach file [kit_cell_lefs $design_vts] {
    read_lef $file
  }
  foreach file [kit_macro_lefs $design_macros] {
    read_lef $file
  }
  if {[info exists design_block_lefs]} {
    foreach file $design_block_lefs {
      read_lef $file
    }
  }

  set single [expr {![llength $corners]}]
  if {$single} {
    set corners [list $design_corner]
  } else {
    define_corners {*}$corners
  }

  # Kit cells first, because the first Liberty file sets the SDC units
  # (ps and fF) and the macros' files are in ns and pF. The SRAMs have one
  # typical view, which serves every corner under the SDC's derate.
  foreach corner $corners {
    set files [kit_liberty_files $corner $design_vts]
    lappend files {*}[kit_macro_liberty $design_macros]
    if {[llength [info procs block_liberty_files]]} {
      lappend files {*}[block_liberty_files $corner]
    }
    foreach file $files {
      if {$single} {
        read_liberty $file
      } else {
        read_liberty -corner $corner $file
      }
    }
  }
}

proc set_level_dont_use {} {
  global design_dont_use
  set cells {}
  foreach pattern $design_dont_use {
    lappend cells {*}[get_lib_cells -quiet */$pattern]
  }
  set_dont_use $cells
}

proc set_level_parasitics {} {
  global kit_dir
  source $kit_dir/setRC.tcl
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc open_netlist {netlist} {
  global design_name
  read_level_views
  read_verilog $netlist
  link_design $design_name
  set_level_dont_use
  set_level_parasitics
}

proc open_stage {database {corners {}}} {
  read_level_views $corners
  read_db $database
  set_level_dont_use
  set_level_parasitics
}

# A database is written under a temporary name and renamed, so that an
# interrupted stage never leaves a complete-looking file behind.
proc save_stage {name} {
  global build
  write_db $build/$name.odb.tmp
  file rename -force $build/$name.odb.tmp $build/$name.odb
}

proc report_file {name} {
  global build
  return $build/reports/$name
}
