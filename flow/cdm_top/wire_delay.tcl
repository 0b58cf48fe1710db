set platform /opt/orfs/flow/platforms/asap7
set corner $::env(WIRE_CORNER) ;# SS or FF
set length $::env(WIRE_LENGTH) ;# um
set spacing $::env(WIRE_SPACING) ;# largest distance between repeaters, um
set repeaters [expr { int(ceil(double($length) / $spacing)) - 1 }]

foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_RVT_${corner}_nldm_${date}.lib*]
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# NETLIST
# An SDFHx4 launches into a chain of BUFx12f repeaters and an SDFHx4 captures.
set file [file tempfile netlist wire_delay.v]
puts $file "module wire_delay (input clk, input d, output q);"
for { set i 0 } { $i <= $repeaters } { incr i } {
  puts $file "  wire n$i;"
}
puts $file "  SDFHx4_ASAP7_75t_R launch (.CLK(clk), .D(d), .SI(1'b0), .SE(1'b0), .QN(n0));"
for { set i 1 } { $i <= $repeaters } { incr i } {
  puts $file "  BUFx12f_ASAP7_75t_R repeater$i (.A(n[expr { $i - 1 }]), .Y(n$i));"
}
puts $file "  SDFHx4_ASAP7_75t_R capture (.CLK(clk), .D(n$repeaters), .SI(1'b0), .SE(1'b0), .QN(q));"
puts $file "endmodule"
close $file
read_verilog $netlist
file delete $netlist
link_design wire_delay

# PLACEMENT
# The cells stand in one row, the repeaters evenly spaced.
initialize_floorplan -die_area [list 0 0 [expr { $length + 20 }] 20] \
  -core_area [list 5 5 [expr { $length + 15 }] 15] -site asap7sc7p5t
set block [ord::get_db_block]
for { set i 0 } { $i <= $repeaters + 1 } { incr i } {
  set name [expr { $i == 0 ? "launch" : ($i > $repeaters ? "capture" : "repeater$i") }]
  set inst [$block findInst $name]
  $inst setLocation [ord::microns_to_dbu [expr { 5 + $i * double($length) / ($repeaters + 1) }]] \
    [ord::microns_to_dbu 10]
  $inst setPlacementStatus PLACED
}

# TIMING
# The report gives the data arrival and the capture's setup or hold time.
source $platform/setRC.tcl
set_wire_rc -signal -layer $::env(WIRE_LAYER)
create_clock -name clk -period 943 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

set side [expr { $corner == "SS" ? "max" : "min" }]
report_checks -from [get_pins launch/CLK] -to [get_pins capture/D] -path_delay $side -digits 1
