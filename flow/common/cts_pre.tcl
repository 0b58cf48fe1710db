# MACRO CLOCK PINS, BEFORE THE TREE
# The tree builder puts SRAMs and register files on a macro tree of their own,
# which clocks them well before the registers that they talk to. Their clock
# pins therefore leave the clock nets while the tree is built, and the hook
# after the tree hangs each of them on the register tree, at the nearest leaf
# of the registers that shared its clock net. See the floorplan document,
# section Clock tree.
set block [ord::get_db_block]
set ::cdm_macro_clock_pins {}
foreach inst [$block getInsts] {
  # Memories only: a hardened partition keeps its pin on the tree, which
  # allows for the partition's own insertion delay from its Liberty view.
  if { ![[$inst getMaster] isBlock] || ![string match fake* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if { [lsearch -exact {clk rclk wclk} $pin] < 0 } {
      continue
    }
    # The registers on the same net tell which leaves of the tree may take the
    # pin once it is built.
    set registers {}
    foreach sink [$net getITerms] {
      set sink_inst [$sink getInst]
      set master [$sink_inst getMaster]
      if { [$master isBlock] || ![$sink isInputSignal] } {
        continue
      }
      if { [[$sink getMTerm] getName] != "CLK" || [string match ICG* [$master getName]] } {
        continue
      }
      lappend registers [$sink_inst getName]
    }
    lappend ::cdm_macro_clock_pins [list [$inst getName] $pin [$net getName] $registers]
    $iterm disconnect
  }
}
utl::info FLW 960 "[llength $::cdm_macro_clock_pins] macro clock pins taken off the clock nets for the tree."
