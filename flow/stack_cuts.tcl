# ============================================================================
# stack_cuts.tcl : rail stack V1 cuts clear of the cells' own V1
# ============================================================================

# Some cells (the scan flip-flops among them) hold V1 shapes of their own near
# the rails. The grid's stacks are built before placement, so a stack cut can
# land within 30 nm corner to corner of such a shape (V1.S.3), which neither
# the placer nor the router sees. Once placement is final, a stack cut that
# comes too close is taken out and the other cut of its pair stays. A pair
# with both cuts too close loses its V1 level, and the rail keeps its other
# stacks.

source [file join [file dirname [info script]] stack_cuts_common.tcl]

# V1 shapes of the placed cells by row
set cell_cuts [dict create]
dict for {row entries} [placed_cell_cuts] {
  foreach entry $entries { dict lappend cell_cuts $row [lindex $entry 0] }
}

# Single-cut copies of the stacks' V1 arrays
proc single_cut_via {via} {
  global block
  set name "[$via getName]_single"
  set single [$block findVia $name]
  if {$single ne "NULL"} { return $single }
  set params [$via getViaParams]
  $params setNumCutCols 1
  $params setNumCutRows 1
  set single [odb::dbVia_create $block $name]
  $single setViaGenerateRule [$via getViaGenerateRule]
  $single setViaParams $params
  return $single
}

proc single_cut_centre {via} {
  global cut_layer
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $cut_layer} { return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] }
  }
}

set reduced 0
set dropped 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL"} continue
      set cuts {}
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $cut_layer} { lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
      if {![llength $cuts]} continue
      lassign [$sbox getViaXY] x y
      set near {}
      foreach row [list [expr {$y / $row_height - 1}] [expr {$y / $row_height}]] {
        if {[dict exists $cell_cuts $row]} { lappend near {*}[dict get $cell_cuts $row] }
      }
      set kept {}
      foreach cut $cuts {
        lassign $cut xa ya xb yb
        set placed [list [expr {$x + $xa}] [expr {$y + $ya}] [expr {$x + $xb}] [expr {$y + $yb}]]
        if {![too_close $placed $near]} { lappend kept $cut }
      }
      if {[llength $kept] == [llength $cuts]} continue
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      if {[llength $kept]} {
        lassign [lindex $kept 0] xa ya xb yb
        set single [single_cut_via $via]
        lassign [single_cut_centre $single] xs ys
        odb::dbSBox_create $swire $single [expr {$x + ($xa + $xb) / 2 - $xs}] [expr {$y + ($ya + $yb) / 2 - $ys}] $type
        incr reduced
      } else {
        incr dropped
      }
    }
  }
}
puts "stack cuts: $reduced V1 pairs reduced to one cut, $dropped V1 levels left out, beside the cells' own V1"
