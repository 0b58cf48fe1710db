# KEEP-OUT AREAS
# tapcell fills every row, hard placement blockages included, and the detailed
# placer rejects any cell inside one. The taps inside are removed, and each row
# that crosses the area gets a tap against both of its sides instead, so that
# every point of the area stays within half its width of a tap.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]

proc overlaps { a b } {
  return [expr { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                 [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] }]
}

set removed 0
set added 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] || [$blockage getMaxDensity] > 0 } {
    continue
  }
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "CORE_WELLTAP" && [overlaps [$inst getBBox] $area] } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }

  set placed {}
  foreach inst [$block getInsts] {
    if { [$inst isPlaced] } {
      lappend placed $inst
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < [$area yMin] || [$box yMax] > [$area yMax] } {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set west [expr { $origin + (([$area xMin] - $tap_width - $origin) / $site) * $site }]
    set east [expr { $origin + (([$area xMax] - $origin + $site - 1) / $site) * $site }]
    foreach x [list $west $east] {
      if { $x < [$box xMin] || $x + $tap_width > [$box xMax] } {
        continue
      }
      set free 1
      foreach inst $placed {
        set other [$inst getBBox]
        if { $x < [$other xMax] && [$other xMin] < $x + $tap_width &&
             [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax] } {
          set free 0
          break
        }
      }
      if { $free } {
        set tap [odb::dbInst_create $block $tap_master "TAP_KEEPOUT_$added"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x [$box yMin]
        $tap setPlacementStatus LOCKED
        incr added
      }
    }
  }
}
utl::info FLW 906 "Keep-out areas: removed $removed tap cells, added $added at their sides."
