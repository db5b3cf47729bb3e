# ============================================================================
# kit.tcl
# ASAP7 library, LEF and cell-name lookups
# ============================================================================

set kit_dir $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

proc kit_vt_tag {vt} {
  return [string map {VT ""} $vt]
}

# Corner names follow the kit's Liberty files: SS, TT or FF.
proc kit_liberty_files {corner vts} {
  global kit_dir
  set files {}
  foreach vt $vts {
    set tag [kit_vt_tag $vt]
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc kit_sequential_liberty {corner vt} {
  global kit_dir
  return $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

proc kit_macro_liberty {macros} {
  global kit_dir
  set files {}
  foreach macro $macros {
    lappend files $kit_dir/lib/NLDM/$macro.lib
  }
  return $files
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

proc kit_tech_lef {} {
  global kit_dir
  return $kit_dir/lef/asap7_tech_1x_201209.lef
}

proc kit_cell_lefs {vts} {
  global kit_dir
  set files {}
  foreach vt $vts {
    lappend files $kit_dir/lef/asap7sc7p5t_28_[kit_vt_tag $vt]_1x_220121a.lef
  }
  return $files
}

proc kit_macro_lefs {macros} {
  global kit_dir
  set files {}
  foreach macro $macros {
    lappend files $kit_dir/lef/$macro.lef
  }
  return $files
}

# ----------------------------------------------------------------------------
# Cell names
# ----------------------------------------------------------------------------

proc kit_cell {name vt} {
  return ${name}_ASAP7_75t_[kit_vt_tag $vt]
}
