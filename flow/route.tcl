# ============================================================================
# route.tcl : global route, repair, antennas and detailed route
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_global_routing_layer_adjustment $::signal_layers $::route_adjustment

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

file mkdir $build/reports
global_route -congestion_report_file $build/reports/5_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_global

# Setup repair keeps every buffer: removing one took the port buffers off
# cmp_in_valid and cmp_out_ready, and every switching port needs its own.
repair_timing -setup -setup_margin $::setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
source [file join [file dirname [info script]] stack_clear.tcl]
global_route -start_incremental
global_route -end_incremental

repair_antennas
check_antennas

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

lassign [split $::signal_layers -] bottom_layer top_layer
detailed_route \
  -output_drc $build/reports/5_route_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -verbose 0

write_db  $build/5_route.odb
write_def $build/5_route.def
