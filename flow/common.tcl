# Libraries, parasitics and cell choice shared by the OpenROAD stages

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set reports $out/reports
file mkdir $reports
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# SS corner, all three Vt; SLVT stays for repair only
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  lappend liberty_files $lib_dir/$macro.lib
}
foreach lib $::env(EXTRA_LIBS) {
  lappend liberty_files $lib
}

set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $::env(MACROS) {
  lappend lef_files $platform/lef/$macro.lef
}
foreach lef $::env(EXTRA_LEFS) {
  lappend lef_files $lef
}

proc read_libraries {} {
  source $::platform/liberty_suppressions.tcl
  foreach lib $::liberty_files {
    read_liberty $lib
  }
}

proc load_stage {odb} {
  read_db $odb
  read_libraries
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Flops other than the scan flop and its plain twin, and the weak cells, stay out of repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
