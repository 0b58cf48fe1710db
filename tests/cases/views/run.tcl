# Writes the view of block.v as write_timing_model gives it (written.lib) and
# with the clock tree paths that the hand-off writes (rewritten.lib), in
# VIEW_CASE_OUT. The leaf's own tree is 150 to 300 ps, and the register sits
# six buffers behind the clock pin, so the two sinks differ.
if { [info commands utl::error] == "" } {
  namespace eval utl {
    proc error { tool id message } {
      puts "\[ERROR $tool-$id\] $message"
      exit 1
    }
  }
}
set case [file dirname [info script]]
set libs $::env(PLATFORM_DIR)/lib/NLDM
set out $::env(VIEW_CASE_OUT)
source $case/../../../flow/handoff/clock_tree_paths.tcl

read_liberty $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty [glob $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib*]
read_liberty $case/leaf.lib
read_verilog $case/block.v
link_design block
create_clock -name clk -period 943 [get_ports clk]
set_propagated_clock [all_clocks]

write_timing_model -library_name block_slow -cell_name block $out/written.lib
file copy -force $out/written.lib $out/rewritten.lib
write_clock_tree_paths $out/rewritten.lib
