# ============================================================================
# macro_hold.tcl : clock lead and hold slack at the SRAM inputs
# ============================================================================

# Run in a session of one corner (VIEW_CORNER), on the final database and
# its parasitics.

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set corner [string tolower $::env(VIEW_CORNER)]
read_spef -corner $corner $::env(SPEF)

proc latency {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

set report [open $build/reports/macro_hold_$corner.txt w]
puts $report [format "%-28s %9s %9s %7s %6s %9s" macro clock_ps feeding_ps lead_ps inputs hold_ps]
set worst 1e9
foreach cell [get_cells -hierarchical -filter "ref_name == $::macro_master"] {
  set name [get_full_name $cell]
  set clock [latency $name/clk]

  set feeding {}
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set inputs [lsearch -all -inline -not -glob [lmap pin $inputs {get_full_name $pin}] */clk]
  foreach start [get_fanin -to [get_pins $inputs] -startpoints_only -only_cells] {
    if {[get_property $start ref_name] eq $::macro_master} continue
    foreach clock_pin [get_pins -quiet -of_objects $start -filter "is_register_clock == 1"] {
      set arrival [latency [get_full_name $clock_pin]]
      if {$arrival ne ""} { lappend feeding $arrival }
    }
  }
  set mean [expr {[llength $feeding] ? [tcl::mathop::+ {*}$feeding] / [llength $feeding] : 0}]

  set slack 1e9
  foreach path [find_timing_paths -path_delay min -to [get_pins $inputs] -group_path_count [llength $inputs] -endpoint_path_count 1] {
    set slack [expr {min($slack, [$path slack] * 1e12)}]
  }
  set worst [expr {min($worst, $slack)}]
  puts $report [format "%-28s %9.1f %9.1f %7.1f %6d %9.1f" $name $clock $mean [expr {$mean - $clock}] [llength $inputs] $slack]
}
puts $report [format "worst hold slack at the SRAM inputs at %s: %.1f ps" $corner $worst]
close $report
puts [read [open $build/reports/macro_hold_$corner.txt]]
