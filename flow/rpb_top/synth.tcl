# ============================================================================
# synth.tcl
# Yosys synthesis of rpb_top with the slices as black boxes
# ============================================================================

yosys -import

set flow_lib $::env(FLOW_LIB)
source $flow_lib/kit.tcl
source $::env(LEVEL_SETUP)
set build $::env(LEVEL_BUILD)

set liberty        [kit_liberty_files $design_corner $design_vts]
set macro_liberty  [kit_macro_liberty $synth_read_macros]
set primary_vt     [lindex $design_vts 0]
set rtl_files      [exec jq -r {.files[]} $design_json]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

foreach file [concat $liberty $macro_liberty] {
  read_liberty -lib -overwrite -setattr liberty_cell $file
}

# Each hardened block stays one instance, timed later by its own views.
set black_boxes {}
foreach module $design_blocks {
  lappend black_boxes --blackboxed-module $module
}
read_slang -j 1 --top $design_name --keep-hierarchy --ignore-assertions \
  {*}$black_boxes {*}$rtl_files

# The front end copies the block's local parameters onto its instances,
# which a netlist of a hardened block must not carry.
foreach module $design_blocks {
  tee -q -o $build/${module}_instances.il dump t:$module
  set dump [open $build/${module}_instances.il]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $dump]] {
    lappend names $name
  }
  close $dump
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# Initial values are dropped, because no kit flop has a power-up state.
setattr -unset init

hierarchy -check -top $design_name

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -flatten -top $design_name -run :fine
synth -top $design_name -run fine: -noabc -extra-map $synth_lcu_map

chformal -remove
delete t:\$print
opt -purge

# Flops are named after the registers they hold, which keeps equivalence
# points matched by name.
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use {}
foreach pattern $design_dont_use {
  lappend dont_use -dont_use $pattern
}

dfflibmap -liberty [kit_sequential_liberty $design_corner $primary_vt] {*}$dont_use
opt
setundef -zero

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell [kit_cell $synth_abc_driver $primary_vt]"
puts $constraints "set_load $synth_abc_load"
close $constraints

set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}
abc -script $synth_abc_script {*}$liberty_args {*}$dont_use \
  -constr $build/abc.constr -D $design_period

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell [kit_cell TIEHIx1 $primary_vt] H \
  -locell [kit_cell TIELOx1 $primary_vt] L
insbuf -buf [kit_cell BUFx2 $primary_vt] A Y

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $build/reports/1_synth_check.txt check
tee -o $build/reports/1_synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
file rename -force $build/1_synth.v.tmp $build/1_synth.v
