# ============================================================================
# stack_clear.tcl : cells moved off rail stacks that they would cut off
# ============================================================================

# A cell whose own V1 shapes come within 30 nm of every V1 cut of a rail
# stack makes the finish step leave that stack's V1 level out, and the cells
# around it then draw their current along the M1 rail to the next stack of
# the net. Before routing, such a cell moves by the fewest sites that clear
# the cuts, and the placement is legalized again.
source [file join [file dirname [info script]] stack_cuts_common.tcl]

proc stack_conflicts {} {
  global block cut_layer row_height
  set cell_cuts [placed_cell_cuts]
  set found {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL"} continue
        set cuts {}
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $cut_layer} {
            lappend cuts [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
        if {![llength $cuts]} continue
        set near {}
        foreach row [list [expr {$y / $row_height - 1}] [expr {$y / $row_height}]] {
          if {[dict exists $cell_cuts $row]} { lappend near {*}[dict get $cell_cuts $row] }
        }
        set blocked 1
        set owners {}
        foreach cut $cuts {
          set hit [close_owners $cut $near]
          if {![llength $hit]} { set blocked 0 }
          lappend owners {*}$hit
        }
        if {$blocked} { lappend found [list $cuts [lsort -unique $owners]] }
      }
    }
  }
  return $found
}

# Legalizing can push a moved cell, or a neighbour, back onto a stack, so the
# search and the legalization repeat until no stack is cut off.
set site  [[[lindex [$block getRows] 0] getSite] getWidth]
set moved  0
set found  0
set rounds 0
for {set round 1} {$round <= 4} {incr round} {
  set conflicts [stack_conflicts]
  if {![llength $conflicts]} break
  if {$round == 1} { set found [llength $conflicts] }
  incr rounds
  set held {}
  foreach conflict $conflicts {
    lassign $conflict cuts owners
    foreach inst $owners {
      if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}} continue
      lassign [$inst getLocation] x0 y0
      foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
        $inst setLocation [expr {$x0 + $step * $site}] $y0
        set clear 1
        foreach box [inst_cuts $inst] {
          foreach cut $cuts {
            if {[too_close $cut [list $box]]} { set clear 0 }
          }
        }
        if {$clear} {
          incr moved
          lappend held $inst
          break
        }
        $inst setLocation $x0 $y0
      }
    }
  }

  # The moved cells hold their new sites, and legalizing moves the
  # neighbours that they overlap instead of putting them back.
  foreach inst $held { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}
set left [stack_conflicts]
foreach conflict $left {
  lassign $conflict cuts owners
  puts "stack clear: stack at [lindex $cuts 0] still cut off by [lmap inst $owners {$inst getName}]"
}
puts "stack clear: $found stacks cut off by a cell's V1, $moved cell moves in $rounds rounds, [llength $left] left after legalizing"
