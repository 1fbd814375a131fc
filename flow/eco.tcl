# ============================================================================
# eco.tcl : timing ECO round on the routed base database
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $::signal_layers -clock $::clock_layers
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set round         $::env(ECO_ROUND)
set setup_margin  20
set hold_margin   10

# Data cells may take SLVT now; the share stays far under the cap, because an
# ECO touches at most 5% of the cells.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* ICGx*DC_*}

# ----------------------------------------------------------------------------
# Frozen clock tree
# ----------------------------------------------------------------------------

# The tree keeps its cells, places and sinks: its nets and the cells that
# drive them are out of reach of the repair.
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_nets [$net getName]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { lappend clock_cells [[$driver getInst] getName] }
}
set_dont_touch [get_nets $clock_nets]
set_dont_touch [get_cells $clock_cells]
puts "eco: [llength $clock_nets] clock nets and [llength $clock_cells] clock cells held"

# ----------------------------------------------------------------------------
# Routed parasitics at the new period
# ----------------------------------------------------------------------------

remove_fillers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_${round}_start.spef
read_spef -corner ss $build/eco_${round}_start.spef
read_spef -corner ff $build/eco_${round}_start.spef
report_stage eco_${round}_start

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
# No buffering: on run 29 the sizing steps reached 19.94 ps of the 20 ps aim,
# and the buffering step that followed for the last 0.06 ps resized 12,009
# cells, 9% of the die against the ECO's 5% cap.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_buffering -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves

# Only new and resized cells may move while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets of every new, moved or resized cell are routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: round $round changed $changed cells, [dict size $touched] nets routed again"
global_route -end_incremental

lassign [split $::signal_layers -] bottom_layer top_layer
detailed_route \
  -output_drc $build/reports/eco_${round}_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -verbose 0

write_db  $build/eco_${round}.odb
write_def $build/eco_${round}.def
