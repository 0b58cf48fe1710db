# KEEP-OUT AREAS
# tapcell fills every row, hard placement blockages included, and the detailed
# placer then fails its rows check on those taps. They are removed here. Cells
# placed later inside such an area bring their own taps.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] || [$blockage getMaxDensity] > 0 } {
    continue
  }
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] &&
         [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax] } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
utl::info FLW 906 "Removed $removed tap cells from keep-out areas."
