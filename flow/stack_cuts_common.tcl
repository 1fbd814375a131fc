# ============================================================================
# stack_cuts_common.tcl : V1 shapes of placed cells beside the rail stacks
# ============================================================================

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cut_layer  [[ord::get_db_tech] findLayer V1]
set clearance  [expr {round(0.030 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set master_boxes [dict create]

proc master_cuts {master} {
  global cut_layer master_boxes
  set name [$master getName]
  if {[dict exists $master_boxes $name]} { return [dict get $master_boxes $name] }
  set boxes {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $cut_layer} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $cut_layer} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }
  dict set master_boxes $name $boxes
  return $boxes
}

# Absolute V1 boxes of a placed cell
proc inst_cuts {inst} {
  set master [$inst getMaster]
  set result {}
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]
  set y0 [$bbox yMin]
  set width  [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach box [master_cuts $master] {
    lassign $box xa ya xb yb
    if {$orient in {MY R180}} { lassign [list [expr {$width - $xb}] [expr {$width - $xa}]] xa xb }
    if {$orient in {MX R180}} { lassign [list [expr {$height - $yb}] [expr {$height - $ya}]] ya yb }
    lappend result [list [expr {$x0 + $xa}] [expr {$y0 + $ya}] [expr {$x0 + $xb}] [expr {$y0 + $yb}]]
  }
  return $result
}

# V1 boxes of every placed standard cell by row, each with its cell
proc placed_cell_cuts {} {
  global block row_height
  set by_row [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {![llength [master_cuts $master]]} continue
    set row [expr {[[$inst getBBox] yMin] / $row_height}]
    foreach box [inst_cuts $inst] { dict lappend by_row $row [list $box $inst] }
  }
  return $by_row
}

proc too_close {cut others} {
  global clearance
  lassign $cut xa ya xb yb
  foreach other $others {
    lassign $other xc yc xd yd
    set dx [expr {max(0, max($xc - $xb, $xa - $xd))}]
    set dy [expr {max(0, max($yc - $yb, $ya - $yd))}]
    if {$dx * $dx + $dy * $dy < $clearance * $clearance} { return 1 }
  }
  return 0
}

# Cells whose V1 boxes come too close to a cut
proc close_owners {cut near} {
  set owners {}
  foreach entry $near {
    lassign $entry box inst
    if {[too_close $cut [list $box]]} { lappend owners $inst }
  }
  return $owners
}
