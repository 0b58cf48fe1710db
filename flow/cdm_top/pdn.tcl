# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 and M6 straps feed the top's own cells as in the partitions.
# M7 straps cross every partition and join its M6 supply pins. M8 and M9
# carry the supply across the die to the bumps, so the M9 straps are the
# block's supply pins. M7, M8 and M9 stand at half the pitch of top-07's
# grid, which dropped 3.81% against the specification's 2.5%. No signal runs
# above M7, and signals used 0.5% of M7 at global route (top-08); the deck
# allows M8 and M9 no wider than 2 um. In a drop analysis of top-08's placed
# database with the partitions' sign-off power, the finer M8 and M9 took the
# worst drop from 2.6% to 1.8%, and the finer M7 as well to 1.2%.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.32

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The rule deck wants V6 cuts 45 nm apart, pdngen's default array puts them
# 34 nm apart, and its default V8 array breaks the deck's wire rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
# The partitions' supply pins are their M6 straps, joined from the M7 straps
# above.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {cdm_lane cdm_cancel} \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across the macro, reached by M5 straps
# of their own, as in the partitions. The final stage gives their M4-M5 vias
# the partitions' legal pad (flow/common/pdn.tcl, memory_pads.tcl).
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
