# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the block's supply pins. The top crosses them with its M7
# straps, so their pitch sets how many joins each partition gets.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# Macro supply pins are M4 bars across the whole macro. Each macro's current
# enters where M5 straps cross its bars, so the macros get wider M5 straps
# at half the core's pitch. With the core's straps alone, at 5.4 um, the
# lane's register files dropped 1.24% (lane-07).
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.3

# pdngen sizes each M4-M5 via's pad to the crossing of strap and bar, so the
# pad is 96 nm high, an even multiple of the 24 nm minimum width, which the
# deck's M4.W.3 forbids. The memories have no layout, and in a GDS that holds
# a partition without its memories the pad stands alone. After routing, the
# final stage therefore gives these vias a pad of 240 x 90 nm
# (memory_pads.tcl). Their two rows of 216 x 24 nm cuts span 82 nm, so a pad
# of 72 nm would hold only one row, and the rows stay. The new pad lies
# inside the 96 nm bar and meets the deck alone (scripts/pad_rules.py):
#   M4.W.1      vertical width of 90 nm against a minimum of 24 nm
#   M4.W.3      90 nm is 3.75 times the minimum width
#   M4.W.5      horizontal width of 240 nm against a minimum of 44 nm
#   V4.M4.EN.1  12 nm beyond the cuts at the left and right, against 11 nm
#               on two opposite sides (the stock pad has 0 nm there, 7 nm
#               above and below)
# The cuts and the M5 side stay as they are, and so does the via's resistance.
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
