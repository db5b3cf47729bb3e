# ============================================================================
# branch_report.tcl
# The top's four slice clock branches as routed, stage by stage
# ============================================================================

# BRANCH_CORNER=SS|FF openroad -no_init -exit -threads 4 scripts/branch_report.tcl
#
# A report, not a verdict. For each stage of each branch (the nets
# u_sliceN_clock_K from the clock port through the branch buffers to the
# slice's clock pin) it gives the routed length by layer against the
# Manhattan length from driver to load, the vias, the non-default rule as
# routed, and the stage's delay (driver input to load pin) twice: on the
# tree stage's estimate (placement wires, clock nets on M5, as
# flow/rpb_top/clock.tcl balances them) and on the extracted wires of the
# SPEF. Arrivals are the mean of the early and late rising arrival, so
# that the derates cancel. The report fails when it cannot be made: a
# missing file, a branch without stages or a pin without arrival.
#
# BRANCH_DB    routed database (build/rpb_top/7_final.odb)
# BRANCH_SPEF  its extracted wires (build/rpb_top/7_final.spef)
# BRANCH_VIEWS the slice's views (build/rpb_slice/views)
# BRANCH_OUT   output folder (build/branch_report)

proc fail {message} {
  puts "BRANCH FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
proc need {file} {
  if {![file readable $file]} { fail "$file does not exist" }
  return $file
}

if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set" }
source [file join [file dirname [info script]] .. flow lib kit.tcl]

set corner [setting BRANCH_CORNER SS]
if {$corner ni {SS FF}} { fail "BRANCH_CORNER is '$corner', not SS or FF" }
set db     [need [setting BRANCH_DB   build/rpb_top/7_final.odb]]
set spef   [need [setting BRANCH_SPEF build/rpb_top/7_final.spef]]
set views  [setting BRANCH_VIEWS build/rpb_slice/views]
set out    [setting BRANCH_OUT   build/branch_report]
file mkdir $out

suppress_message STA 1212
foreach file [concat [kit_liberty_files $corner {LVT RVT SLVT}] \
                [kit_macro_liberty {fakeram_256x64 fakeram7_256x32 fakeram7_128x64}] \
                [list [need $views/rpb_slice_$corner.lib]]] {
  read_liberty [need $file]
}
read_db $db
# The kit's layer and wire parasitics, as the flow's sessions read them
source $kit_dir/setRC.tcl
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$db has no block" }
set ::clock_tree_built 1
read_sdc [need constraints/rpb_top.func.sdc]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc arrival {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { fail "no pin $name" }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    fail "$name has no clock arrival"
  }
  return [expr {($early + $late) / 2.0}]
}

# stages: list of {net driver_pin load_pin} in order from the port
set branches [dict create]
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set stages {}
  set index 0
  set driver_pin clk
  while {1} {
    set buffer [$block findInst ${slice}_clock_buffer_$index]
    if {$buffer eq "NULL"} break
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} { fail "${slice}_clock_buffer_$index drives no net" }
    lappend stages [list [[[$buffer findITerm A] getNet] getName] $driver_pin ${slice}_clock_buffer_$index/A]
    set driver_pin ${slice}_clock_buffer_$index/A
    incr index
  }
  if {!$index} { fail "$slice has no branch buffers" }
  lappend stages [list [$net getName] $driver_pin $slice/clk]
  dict set branches $slice $stages
}

# ----------------------------------------------------------------------------
# Delays on the tree stage's estimate and on the extracted wires
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer M5
estimate_parasitics -placement
set estimated [dict create]
dict for {slice stages} $branches {
  foreach stage $stages {
    foreach pin [lrange $stage 1 2] {
      if {$pin ne "clk"} { dict set estimated $pin [arrival $pin] }
    }
  }
}
read_spef $spef
set extracted [dict create]
dict for {slice stages} $branches {
  foreach stage $stages {
    foreach pin [lrange $stage 1 2] {
      if {$pin ne "clk"} { dict set extracted $pin [arrival $pin] }
    }
  }
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

set nets {}
dict for {slice stages} $branches {
  foreach stage $stages { lappend nets [lindex $stage 0] }
}
set csv $out/wires_$corner.csv
report_wire_length -net [lsort -unique $nets] -detailed_route -verbose -file $csv
set wires [dict create]
set in [open [need $csv]]
set header {}
foreach line [split [read $in] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields]} continue
  if {[lindex $fields 0] eq "tool"} { set header $fields; continue }
  if {![llength $header] || [llength $fields] != [llength $header]} { fail "$csv: unparsed line $line" }
  set row [dict create]
  foreach key $header value $fields { dict set row $key $value }
  dict set wires [dict get $row net] $row
}
close $in

set dbu [$block getDbUnitsPerMicron]
set file $out/branches_$corner.tsv
set table [open $file w]
puts $table [join {slice stage net ndr pins manhattan_um routed_um detour M2_um M3_um M4_um M5_um M6_um M7_um vias \
                   estimated_ps extracted_ps difference_ps arrival_ps} \t]
dict for {slice stages} $branches {
  set number 0
  foreach stage $stages {
    lassign $stage name driver_pin load_pin
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "no net $name" }
    if {![dict exists $wires $name]} { fail "$name has no detailed route" }
    set row [dict get $wires $name]
    set ndr [$net getNonDefaultRule]
    set ndr [expr {$ndr eq "NULL" ? "-" : [$ndr getName]}]
    # Manhattan length from the stage's driver to its load
    if {$driver_pin eq "clk"} {
      set box [[$block findBTerm clk] getBBox]
      set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      lassign [split $driver_pin /] inst_name
      set from [center [[$block findInst $inst_name] findITerm Y]]
    }
    lassign [split $load_pin /] load_inst load_term
    set to [center [[$block findInst $load_inst] findITerm $load_term]]
    set manhattan [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($dbu)}]
    set routed [dict get $row total_wl]
    set start_est [expr {$driver_pin eq "clk" ? 0.0 : [dict get $estimated $driver_pin]}]
    set start_ext [expr {$driver_pin eq "clk" ? 0.0 : [dict get $extracted $driver_pin]}]
    set est [expr {[dict get $estimated $load_pin] - $start_est}]
    set ext [expr {[dict get $extracted $load_pin] - $start_ext}]
    puts $table [join [list $slice $number $name $ndr [dict get $row #pins] [format %.1f $manhattan] [format %.1f $routed] \
      [format %.2f [expr {$manhattan > 0 ? $routed / $manhattan : 0}]] \
      {*}[lmap layer {M2 M3 M4 M5 M6 M7} { format %.1f [dict get $row ${layer}_wl] }] [dict get $row #vias] \
      [format %.1f $est] [format %.1f $ext] [format %+.1f [expr {$ext - $est}]] \
      [format %.1f [dict get $extracted $load_pin]]] \t]
    incr number
  }
}
close $table

set pins [lmap slice [dict keys $branches] { dict get $extracted $slice/clk }]
puts [format "branches: %s, slice clock pins at %.1f to %.1f ps on the extracted wires (spread %.1f ps)" $corner \
  [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
  [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
set in [open $file]
puts -nonewline [read $in]
close $in
