# Power grid of the top

source flow/common.tcl
read_db $out/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The partition grid continued, M7 straps over the partitions down to their M6 pins, and
# M8 and M9 for power only. Cut pitches keep V6 and V8 arrays at the deck's spacing.
# Each partition draws 42.85 mW through its M6 pins, about 2.2 W/mm2. With M7 at a 10.8 um
# pitch and M8 and M9 1.6 um wide at 25 um, the bumps' static drop was 3.28% (run T7);
# M7 at 5.4 um and M8 and M9 2.0 um wide (their widest) at 8.333 um, three straps of each
# net under a 25 um step of the bumps, brought it to 1.16% in a trial with the partitions
# and SRAMs alone.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.333 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.333 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

define_pdn_grid -name partition -voltage_domains CORE -macro -cells hank_channel -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/3_pdn.odb
