# ============================================================================
# spare_eco.tcl
# Taking spare cells in a metal-only change
# ============================================================================

# A spare is free while every input sits on its cluster's tie net and its
# output drives nothing.
proc spare_is_free {inst} {
  global spares_taken
  if {[info exists spares_taken] && [dict exists $spares_taken [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {![string match spare_*_tie_net_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The free spares of the family nearest the point, nearest first, at most
# COUNT of them and one a cluster
proc nearest_spares {family x y {count 1}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst] || [spare_family [[$inst getMaster] getName]] ne $family} continue
    if {![spare_is_free $inst]} continue
    lassign [inst_center $inst] sx sy
    lappend found [list [expr {abs($sx - $x) + abs($sy - $y)}] [$inst getName] $inst]
  }
  set chosen {}
  set clusters {}
  foreach entry [lsort -real -index 0 [lsort -index 1 $found]] {
    set cluster [lindex [split [lindex $entry 1] _] 1]
    if {$cluster in $clusters} continue
    lappend clusters $cluster
    lappend chosen [lindex $entry 2]
    if {[llength $chosen] >= $count} break
  }
  return $chosen
}

# A free spare leaves the stock: its tie nets are kept for its release.
proc claim_spare {inst} {
  global spares_taken
  if {![info exists spares_taken]} {
    set spares_taken [dict create]
  }
  set ties {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend ties [[$iterm getMTerm] getName] [$net getName]
    }
  }
  dict set spares_taken [$inst getName] $ties
  $inst setDoNotTouch 0
  return $inst
}

# A claimed spare goes back to its ties and an open output.
proc unclaim_spare {inst} {
  global spares_taken
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $kept
    }
  }
  spare_connect $inst [dict get $spares_taken [$inst getName]]
  $inst setDoNotTouch 1
  dict unset spares_taken [$inst getName]
}

# The free spare of the family nearest the point, or "" if none is left
proc take_spare {family x y} {
  set best [nearest_spares $family $x $y 1]
  if {![llength $best]} {
    return ""
  }
  return [claim_spare [lindex $best 0]]
}

# Each named pin leaves its tie or open state for the given net.
proc spare_connect {inst pins} {
  set block [ord::get_db_block]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
      error "spares: cannot connect [$inst getName]/$pin to $net_name"
    }
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
      set kept [$old_net isDoNotTouch]
      $old_net setDoNotTouch 0
      $iterm disconnect
      $old_net setDoNotTouch $kept
    }
    # A spare's tie nets are dont_touch, and a spare goes back to them
    # when it is released.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
  }
}

# A spare buffer or delay cell ahead of one load pin, in place of
# insert_buffer: the pin moves to a new net that the spare drives.
proc spare_insert_at_pin {pin_name family} {
  global spares_inserted
  set block [ord::get_db_block]
  regexp {^(.*)/([^/]+)$} $pin_name -> instance pin
  set load [$block findInst $instance]
  if {$load eq "NULL"} {
    set load [$block findInst [string map {\\ {}} $instance]]
  }
  set iterm [$load findITerm $pin]
  set net [$iterm getNet]
  lassign [inst_center $load] x y
  set spare [take_spare $family $x $y]
  if {$spare eq ""} {
    return ""
  }
  set index [expr {[info exists spares_inserted] ? [dict size $spares_inserted] + 1 : 1}]
  set new_net [odb::dbNet_create $block eco_spare_net_$index]
  $iterm disconnect
  $iterm connect $new_net
  set input {}
  set output {}
  foreach spare_iterm [$spare getITerms] {
    set mterm [$spare_iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { set input [$mterm getName] }
    if {[$mterm getIoType] eq "OUTPUT"} { set output [$mterm getName] }
  }
  spare_connect $spare [list $input [$net getName] $output [$new_net getName]]
  dict set spares_inserted [$spare getName] [list $pin_name [$net getName] [$new_net getName]]
  return [$spare getName]
}

# Undoes spare_insert_at_pin: the pin goes back to its net and the spare
# back to its tie and an open output.
proc spare_release {name} {
  global spares_inserted spares_taken
  set block [ord::get_db_block]
  lassign [dict get $spares_inserted $name] pin_name net_name new_net_name
  regexp {^(.*)/([^/]+)$} $pin_name -> instance pin
  set load [$block findInst $instance]
  if {$load eq "NULL"} {
    set load [$block findInst [string map {\\ {}} $instance]]
  }
  set iterm [$load findITerm $pin]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
  set spare [$block findInst $name]
  foreach spare_iterm [$spare getITerms] {
    if {[[$spare_iterm getMTerm] getSigType] eq "SIGNAL"} {
      $spare_iterm disconnect
    }
  }
  spare_connect $spare [dict get $spares_taken $name]
  $spare setDoNotTouch 1
  odb::dbNet_destroy [$block findNet $new_net_name]
  dict unset spares_inserted $name
  dict unset spares_taken $name
}
