# ============================================================================
# finish.tcl : fill, final database, netlist and timing
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] stack_cuts.tcl]

set fillers {}
foreach flavour $flavours {
  set tag [string map {VT {}} $flavour]
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${cell}_ASAP7_75t_$tag }
}
filler_placement $fillers
global_connect
check_placement

write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/6_final.v
write_sdc     $build/6_final.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef
report_stage 6_final
