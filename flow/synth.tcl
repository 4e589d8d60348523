yosys -import

set top $::env(LEVEL)
set out $::env(OUT_DIR)
set reports $out/reports
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set period $::env(CLOCK_PERIOD_PS)
file mkdir $reports

# Standard cells, SS corner: logic in RVT and LVT, flops in RVT
set logic_libs {}
foreach vt {RVT LVT} {
  lappend logic_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach lib [concat $logic_libs [list $seq_lib]] {
  read_liberty -lib $lib
}

# Only DFFHQNx1 has a scan twin (SDFHx1), and the reset synchronizers need the
# asynchronous DFFASRHQNx1. Every other sequential cell stays out of the netlist.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# SRAMs as black boxes from their Liberty, since Yosys cannot parse the specify blocks of the
# models. Slang checks every module in the sources, so the top needs the partition's SRAMs too.
foreach macro $::env(SRAM_MODELS) {
  read_liberty -lib $lib_dir/$macro.lib
}

# A hardened partition is elaborated from its source for its ports only
set slang_args [list --top $top --keep-hierarchy -D SYNTHESIS]
foreach module $::env(BLACKBOX_MODULES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Assertions are for simulation and formal only
chformal -remove
delete {t:$print}

# Units are the modules that the top instantiates; smaller modules are flattened into them
synth -top $top -run :coarse
set units [tee -q -s result.string select -list-mod $top/t:* %M]
foreach unit [split [string trim $units] "\n"] {
  if {$unit ne "" && ![rtlil::has_attr -mod $unit blackbox]} {
    setattr -mod -set keep_hierarchy 1 $unit
  }
}
flatten
synth -top $top -run coarse:fine -booth

# Fine mapping without the stock adder cells
synth -top $top -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Clock gates go in before flop mapping so that enables leave the D paths
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Flop instances take the names of their registers, which equivalence checking needs
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

setundef -zero
set abc_libs {}
foreach lib $logic_libs {
  lappend abc_libs -liberty $lib
}
if {[info exists ::env(ABC_SCRIPT)] && $::env(ABC_SCRIPT) ne ""} {
  abc -D $period -script $::env(ABC_SCRIPT) {*}$abc_libs {*}$dont_use_args
} else {
  abc -D $period {*}$abc_libs {*}$dont_use_args
}
opt_clean -purge

# Cells by unit
tee -q -o $reports/synth_units.txt stat -top $top {*}$abc_libs -liberty $seq_lib

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# Test enable of every inferred gate is scan_en
foreach gate [split [string trim [tee -q -s result.string select -list $top/t:ICGx1_ASAP7_75t_R]] "\n"] {
  if {$gate ne ""} {
    connect -port [lindex [split $gate /] 1] SE scan_en
  }
}

# The partition is hardened with its default parameters, which the top's instances repeat.
# The placer's Verilog reader takes no parameters on a macro instance.
foreach module $::env(BLACKBOX_MODULES) {
  foreach parameter $::env(BLACKBOX_PARAMETERS) {
    setparam -unset $parameter t:$module
  }
}

opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

tee -q -o $reports/synth_check.txt check -assert -mapped
tee -q -o $reports/synth_stat.txt stat {*}$abc_libs -liberty $seq_lib
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
