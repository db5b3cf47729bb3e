# ============================================================================
# picture_spares.tcl
# Spare clusters and revision B changes in the layout
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Revision B reports
# ----------------------------------------------------------------------------

# Net names keep their escapes (u_replay_buffer.east_row_q\[5\]), so a line
# is cut into fields by regexp and never read as a Tcl list.
proc report_column {name column} {
  set values {}
  set in [open [report_file $name]]
  gets $in
  while {[gets $in line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] > $column} {
      lappend values [lindex $fields $column]
    }
  }
  close $in
  return $values
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Spare map
set taken [dict create]
foreach name [report_column 6_eco_spare_map.txt 2] {
  if {[$block findInst $name] eq "NULL"} {
    error "picture: spare $name of the spare map is not in the database"
  }
  dict set taken $name 1
}

# A spare with a signal pin off the spare nets is taken as well, which
# finds the delay cells of the ECO's hold repair that the map leaves out.
set clusters [dict create]
set free {}
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([0-9]+)_} $name -> cluster]} continue
  incr spare_count
  dict incr clusters $cluster
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {![string match spare_* [$net getName]]} {
      dict set taken $name 1
    }
  }
  if {![dict exists $taken $name]} {
    lappend free $name
  }
}

# ----------------------------------------------------------------------------
# Rerouted nets
# ----------------------------------------------------------------------------

set rerouted {}
foreach name [report_column 6_eco_nets.txt 0] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "picture: rerouted net $name is not in the database"
  }
  lappend rerouted [$net getName]
}

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

# Cell outlines only
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true

# A highlight group draws a wire one pixel wide and faint, so the rerouted
# nets are also drawn as the only focused nets, on layers all in yellow.
# The layers stay off when no net was rerouted, since an empty focus shows
# every net.
if {[llength $rerouted]} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/*" color yellow
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
  foreach name $rerouted {
    gui::focus_net [$block findNet $name]
  }
}

# Highlights in cyan, red and yellow
foreach name $free {
  gui::highlight_inst $name 2
}
foreach name [dict keys $taken] {
  gui::highlight_inst $name 4
}
foreach name $rerouted {
  gui::highlight_net $name 1
}

# Rings around taken spares
foreach name [dict keys $taken] {
  set box [[$block findInst $name] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  add_label -position [list $x $y] -anchor center -color red -size 18 O
}

# ----------------------------------------------------------------------------
# Image and caption
# ----------------------------------------------------------------------------

set height [ord::dbu_to_microns [[$block getBBox] getDY]]
save_image -resolution [expr {$height / 900}] $::env(PICTURE)

set caption "rpb_slice revision B with [dict size $clusters] spare clusters of $spare_count cells (cyan),"
append caption " [dict size $taken] taken spares (red rings) and [llength $rerouted] rerouted nets (yellow)"
set out [open [file rootname $::env(PICTURE)].txt w]
puts $out $caption
close $out
