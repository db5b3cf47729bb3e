# ============================================================================
# hold_paths.tcl
# Hold cells of a level's database counted by where their chain starts and ends
# ============================================================================

# HOLD_DB=build/rpb_top/7_final.odb openroad -no_init -exit -threads 1 scripts/hold_paths.tcl
#
# A hold cell is one of the hold stages (hold<n>) or of the ECO stage
# (eco_hold*), as scripts/cell_count.tcl counts them. From each cell the
# net is followed back through hold cells and buffers to its source (a
# port, a macro's pin, a slice's or an SRAM's, or a logic cell), and
# forward through hold cells and buffers to its loads: a macro pin, a scan
# input (SI), a register's D or another logic cell. Each line gives a
# count, the source and the load.

proc fail {message} {
  puts "HOLD_PATHS FAIL: $message"
  exit 1
}

if {![info exists ::env(HOLD_DB)]} { fail "HOLD_DB is not set" }
if {![file readable $::env(HOLD_DB)]} { fail "$::env(HOLD_DB) does not exist" }
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(HOLD_DB) has no block" }

proc is_hold {inst} { regexp {^(hold[0-9]|eco_hold)} [$inst getName] }
proc passes {inst} {
  expr {[is_hold $inst] || [string match BUF* [[$inst getMaster] getName]]}
}

proc loads {net depth} {
  set found {}
  if {$depth > 16} { fail "[$net getName]: more than 16 cells in a row" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend found macro
    } elseif {[passes $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[loads [$out getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend found SI
      } elseif {$pin eq "D" && [regexp {^S?DF} $master]} {
        lappend found D
      } else {
        lappend found logic
      }
    }
  }
  if {[llength [$net getBTerms]]} { lappend found port }
  return $found
}

proc source_of {net depth} {
  if {[llength [$net getBTerms]]} { return port }
  if {$depth > 16} { fail "[$net getName]: more than 16 cells in a row" }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return macro }
    if {[passes $inst]} {
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          return [source_of [$in getNet] [expr {$depth + 1}]]
        }
      }
    }
    return logic
  }
  fail "[$net getName] has no driver"
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set in ""
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set in [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
  }
  if {$in eq "" || $in eq "NULL" || $out eq "" || $out eq "NULL"} {
    fail "[$inst getName] is not connected"
  }
  set found [loads $out 0]
  foreach kind {macro SI D logic port} {
    if {$kind in $found} break
  }
  dict incr counts "[source_of $in 0]\t$kind"
  incr total
}
puts "count\tsource\tload"
foreach key [lsort [dict keys $counts]] {
  puts "[dict get $counts $key]\t$key"
}
puts "total\t$total"
