# ============================================================================
# clock_report.tcl : insertion delay and skew at the port registers
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

if {[info exists ::env(SPEF)]} {
  foreach corner [dict keys $corners] { read_spef -corner $corner $::env(SPEF) }
} else {
  estimate_parasitics -placement
}

# Port registers: the first registers behind the data inputs and the last
# ones ahead of the data outputs, scan ports aside.
set inputs  [get_ports -quiet {cmp_* dcp_* fb_* axi_*} -filter "direction == input"]
set outputs [get_ports -quiet {cmp_* dcp_* fb_* axi_*} -filter "direction == output"]
set ports {}
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] { dict set ports [get_full_name $cell] 1 }
foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] { dict set ports [get_full_name $cell] 1 }

set name [expr {[info exists ::env(VIEW_CORNER)] ? "clock_ports_[string tolower $::env(VIEW_CORNER)]" : "clock_ports"}]
set report [open $build/reports/$name.txt w]
set failed 0
foreach clock {clk aclk} {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set times {}
    dict for {pin time} $pins {
      if {[dict exists $ports [get_full_name [$pin instance]]]} { lappend times $time }
    }
    if {![llength $times]} continue
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set line [format "%-4s %-2s port registers %5d  insertion %6.1f ps  mean %6.1f ps  skew %5.1f ps" \
      $clock $corner [llength $times] $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
    puts $line
    puts $report $line
    if {$high > $::clock_insertion_cap || $high - $low > $::clock_skew_cap} { set failed 1 }
  }
}
close $report
if {$failed} { utl::error FLW 50 "insertion over $::clock_insertion_cap ps or skew over $::clock_skew_cap ps at port registers" }
