# SCAN STITCH
# The top's own registers form three chains, cut by location once global
# placement has spread them: chains 0 and 1 hold the clk registers, west and
# east half, and chain 2 the axi_clk registers. Chains 3 to 12 belong to the
# partitions and pass through the top untouched. Inside a chain the order runs
# up and down in columns of 5 um, and QN feeds the next SI, so every chain
# inverts at each stage.
source $::env(SCAN_CHAIN_TCL)
set block [ord::get_db_block]

# The clock port behind a register, through any clock gates
proc clock_port_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 4 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        set gate [$iterm getInst]
      }
    }
    if { $gate == "" } {
      break
    }
    set net [[$gate findITerm CLK] getNet]
  }
  utl::error FLW 981 "Cannot trace the clock of [$inst getName] to a port."
}

set domains [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend domains [clock_port_of $inst] \
    [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
if { [dict size $domains] != 2 } {
  utl::error FLW 982 "Registers on clocks other than clk and axi_clk: [dict keys $domains]"
}

# Chain number and its registers
set core_registers [lsort -integer -index 1 [dict get $domains clk]]
set half [expr { [llength $core_registers] / 2 }]
set chains [list \
  0 [lrange $core_registers 0 [expr { $half - 1 }]] \
  1 [lrange $core_registers $half end] \
  2 [lsort -integer -index 1 [dict get $domains axi_clk]]]

foreach {chain registers} $chains {
  if { [llength $registers] == 0 } {
    utl::error FLW 983 "Scan chain $chain has no registers."
  }
  cdm_stitch_chain $chain $registers 5.0
}
