# ============================================================================
# views.tcl : abstract, timing model and parasitics for the hand-off
# ============================================================================

set ::block_views 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set corner [string tolower $::env(VIEW_CORNER)]
set views  $build/views
file mkdir $views

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------

# The timer sees the extracted wires only once the SPEF is read back, so the
# model is written after read_spef.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$top.$corner.spef
read_spef  $views/$top.$corner.spef
write_timing_model -corner $corner -library_name ${top}_$corner $views/$top.$corner.lib

if {$corner eq "ss"} {
  # Netlists, without and with the physical cells
  set physical {TAPCELL* FILLER* DECAP*}
  write_verilog -remove_cells $physical $views/$top.v
  write_verilog -include_pwr_gnd $views/$top.physical.v
  write_sdc $views/$top.sdc

  # The abstract writer blocks every layer over the whole die, the implant
  # layers and M9 included, so the M9 supply pins cannot be reached. Its pins
  # are kept and the blockages are written again: M1 to M7 whole, M8 whole too
  # because the via stacks to every M9 strap land on it, and on M9 only the
  # room beside the straps.
  set raw $views/$top.abstract.lef
  write_abstract_lef -bloat_occupied_layers $raw

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set width  [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]

  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M9"} continue
          lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
        }
      }
    }
  }
  if {![llength $straps]} { utl::error FLW 60 "no M9 supply pins to write into the abstract" }
  set straps [lsort -real -index 0 $straps]

  set obstructions ""
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    append obstructions [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;\n" $layer $width $height]
  }
  append obstructions "    LAYER M9 ;\n"
  set left 0.0
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$x0 > $left} { append obstructions [format "      RECT %.3f 0 %.3f %.3f ;\n" $left $x0 $height] }
    if {$y0 > 0}     { append obstructions [format "      RECT %.3f 0 %.3f %.3f ;\n" $x0 $x1 $y0] }
    if {$y1 < $height} { append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" $x0 $y1 $x1 $height] }
    set left [expr {max($left, $x1)}]
  }
  if {$left < $width} { append obstructions [format "      RECT %.3f 0 %.3f %.3f ;\n" $left $width $height] }

  set file [open $raw]
  set text [read $file]
  close $file
  set start [string first "\n  OBS\n" $text]
  set end   [string first "\n  END\n" $text [expr {$start + 1}]]
  if {$start < 0 || $end < 0} { utl::error FLW 61 "no blockage section in $raw" }
  set file [open $views/$top.lef w]
  puts -nonewline $file [string range $text 0 $start]
  puts -nonewline $file "  OBS\n$obstructions  END\n"
  puts -nonewline $file [string range $text [expr {$end + 7}] end]
  close $file
}
