# MACRO CLOCK PINS, BEFORE THE TREE
# The tree builder puts SRAMs and register files on a macro tree of their own,
# which clocks them well before the registers that they talk to. Their clock
# pins therefore leave the clock nets while the tree is built, and the hook
# after the tree hangs each of them on the register tree, at the leaf of the
# nearest register that shared its clock net. See the floorplan document,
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
    lassign [$iterm getAvgXY] found pin_x pin_y
    if { !$found } {
      lassign [[$inst getBBox] xMin] pin_x
      set pin_y [[$inst getBBox] yMin]
    }
    # The nearest register on the same net stands for the pin's place on the tree.
    set nearest ""
    set best 0
    foreach sink [$net getITerms] {
      set sink_inst [$sink getInst]
      set master [$sink_inst getMaster]
      if { [$master isBlock] || ![$sink isInputSignal] } {
        continue
      }
      if { [[$sink getMTerm] getName] != "CLK" || [string match ICG* [$master getName]] } {
        continue
      }
      lassign [$sink_inst getLocation] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $nearest == "" || $distance < $best } {
        set nearest [$sink_inst getName]
        set best $distance
      }
    }
    lappend ::cdm_macro_clock_pins [list [$inst getName] $pin [$net getName] $nearest]
    $iterm disconnect
  }
}
utl::info FLW 960 "[llength $::cdm_macro_clock_pins] macro clock pins taken off the clock nets for the tree."
