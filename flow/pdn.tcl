# ============================================================================
# pdn.tcl : supply rails, M8/M9 mesh and macro straps
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M1 rails reach the M9 straps by via stacks, so M2 to M7 carry signals alone.
# The rails carry each cell's current to the nearest stack, so the straps
# stand 6 um apart for each net: at 12 um the rails alone dropped 2.5% at the
# core's east edge. Stacks of two cut columns keep the walls that they form on
# M2 to M7 narrow, for 0.1% more drop than four. The technology LEF lets cuts
# of V6 stand 34 nm apart and the design rules want 45 nm (57 nm on V8), so
# every cut layer of a stack takes a pitch of 0.114 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.8 -pitch 6.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# M5 straps cross each macro's M4 supply bars and M8 straps join them to M9.
# M8 stays over the macros: over the logic an M8 strap lies along the rails
# and cuts the stacks of every rail under it.
define_pdn_grid -name macro -macro -cells $::macro_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 1.88 -pitch 4.0 -offset 1.0
add_pdn_stripe -grid macro -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows $::macro_stack_rows
add_pdn_connect -grid macro -layers {M8 M9} -cut_pitch 0.114

pdngen

# ----------------------------------------------------------------------------
# Keep-out around the stacks' V1 cuts
# ----------------------------------------------------------------------------

# The design rules want 30 nm corner to corner between V1 cuts without an M2
# end cap, and the technology LEF gives the router 18 nm. The router keeps its
# cuts outside a V1 blockage but not 18 nm from it (one landed 15 nm from a
# blockage that reached 12 nm), so the blockage reaches the full 30 nm past
# each cut of a stack.
set block [ord::get_db_block]
set cut_layer [[[ord::get_db] getTech] findLayer V1]
set reach [expr {round(0.030 * [$block getDbUnitsPerMicron])}]
set keepouts 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [set via [$sbox getTechVia]] eq "NULL" && [set via [$sbox getBlockVia]] eq "NULL"} continue
      lassign [$sbox getViaXY] x y
      foreach cut [$via getBoxes] {
        if {[$cut getTechLayer] ne $cut_layer} continue
        odb::dbObstruction_create $block $cut_layer \
          [expr {$x + [$cut xMin] - $reach}] [expr {$y + [$cut yMin] - $reach}] \
          [expr {$x + [$cut xMax] + $reach}] [expr {$y + [$cut yMax] + $reach}]
        incr keepouts
      }
    }
  }
}
puts "pdn: $keepouts V1 keep-outs around the stacks' cuts"

write_db  $build/2_2_pdn.odb
write_def $build/2_2_pdn.def
