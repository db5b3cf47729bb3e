# ============================================================================
# cell_count.tcl
# Placed cells of a final database by kind
# ============================================================================

# Reads CELL_DB and writes one line per kind to CELL_OUT, then the sum of
# the standard cells. Taps and fill are counted apart and left out of the
# sum; SRAMs and slices are macros, also counted apart. A cell is sorted by
# its master and by the name that the flow's stage gave it:
#   hold          hold cells of the hold stages (hold<n>) and the ECO stage
#                 (eco_hold*)
#   repair        buffers of design and timing repair (place*, fanout*,
#                 load_slew*, wire*, split*, rebuffer*, max_*) and the ECO
#                 stage's slew buffers (eco*)
#   clock_tree    buffers and inverters of the trees (names with clk), the
#                 branch, root and macro clock buffers (*_clock_buffer,
#                 clock_root_delay_buffer*)
#   port_buffers  input and output buffers (input*, output*, *_port_buffer)
#   flops         flip-flops and latches; clock_gates the ICG cells
#   spares        spare cells and their ties (spare_*), taken or free
#   logic         every other cell, synthesis buffers and inverters too

set db $::env(CELL_DB)
set out $::env(CELL_OUT)
if {![file exists $db]} {
  puts "CELLS FAIL: no database $db"
  exit 1
}
read_db $db

set kinds {logic flops clock_gates clock_tree port_buffers repair hold spares}
set counts [dict create]
foreach kind [concat $kinds macros taps fill] {
  dict set counts $kind 0
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set leaf [lindex [split [$inst getName] ./] end]
  set buffer [regexp {^(BUF|HB|INV)} $cell]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $cell]} {
    set kind taps
  } elseif {[regexp {^(FILLER|DECAP)} $cell]} {
    set kind fill
  } elseif {[string match spare_* $leaf]} {
    set kind spares
  } elseif {[regexp {DFF|^SDF|^DHL|^DLL} $cell]} {
    set kind flops
  } elseif {[string match ICG* $cell]} {
    set kind clock_gates
  } elseif {$buffer && [regexp {^(hold[0-9]|eco_hold)} $leaf]} {
    set kind hold
  } elseif {$buffer && [regexp {clk|_clock_buffer|^clock_root_delay_buffer} $leaf]} {
    set kind clock_tree
  } elseif {$buffer && [regexp {^(input|output)[0-9]|_port_buffer} $leaf]} {
    set kind port_buffers
  } elseif {$buffer && [regexp {^(place|fanout|load_slew|wire|split|rebuffer|max_|eco)} $leaf]} {
    set kind repair
  } else {
    set kind logic
  }
  dict incr counts $kind
}

set sum 0
set file [open $out w]
puts $file "kind cells"
foreach kind $kinds {
  puts $file "$kind [dict get $counts $kind]"
  incr sum [dict get $counts $kind]
}
puts $file "standard_cells $sum"
puts $file "without_spares [expr {$sum - [dict get $counts spares]}]"
foreach kind {macros taps fill} {
  puts $file "$kind [dict get $counts $kind]"
}
close $file
if {$sum == 0} {
  puts "CELLS FAIL: no standard cell in $db"
  exit 1
}
puts "CELLS $db: $sum standard cells, [dict get $counts macros] macros"
