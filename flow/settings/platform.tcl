# KIT
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set site_name asap7sc7p5t
set vt_tags {L SL}                     ;# LVT base, SLVT capped by the Vt budget
set tap_master TAPCELL_ASAP7_75t_L

# LEF
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_64x28 fakeram7_64x256}

# LIBERTY
# Slow (SS) is the setup corner and fast (FF) the hold corner. The memories ship one typical
# view, which serves both.
proc cell_libs_at {corner_tag} {
  global lib_dir
  set libs {}
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend libs $lib_dir/asap7sc7p5t_[format $group $vt $corner_tag]
    }
  }
  return $libs
}
set corner_tag SS
set cell_libs [cell_libs_at $corner_tag]
set corner_tags {slow SS fast FF typical TT}

# Cells that repair must not pick. DFFHQx4 has no scan twin, the xp and x1p sizes are
# barred as in the kit, and SLVT is left to synthesis so that the Vt share stays its own.
set dont_use_cells {*/DFFHQx4* */*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */*_ASAP7_75t_SL}

proc read_kit {macros {corner_tag SS}} {
  global tech_lef cell_lefs lef_dir lib_dir
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach macro $macros { read_lef $lef_dir/$macro.lef }
  foreach lib [cell_libs_at $corner_tag] { read_liberty $lib }
  foreach macro $macros { read_liberty $lib_dir/$macro.lib }
  suppress_message STA 1212
}

proc read_timing {sdc} {
  global platform_dir dont_use_cells
  read_sdc $sdc
  source $platform_dir/setRC.tcl
  set_dont_use [get_lib_cells $dont_use_cells]
}

# Both timing corners in one session, for clock tree, hold repair and routing. Extra views are
# given per corner as a dict of corner name and file.
proc read_kit_corners {macros {extra_views {}}} {
  global tech_lef cell_lefs lef_dir lib_dir corner_tags
  define_corners slow fast
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach macro $macros { read_lef $lef_dir/$macro.lef }
  foreach corner {slow fast} {
    foreach lib [cell_libs_at [dict get $corner_tags $corner]] { read_liberty -corner $corner $lib }
    foreach macro $macros { read_liberty -corner $corner $lib_dir/$macro.lib }
    if {[dict exists $extra_views $corner]} { read_liberty -corner $corner [dict get $extra_views $corner] }
  }
  suppress_message STA 1212
}
