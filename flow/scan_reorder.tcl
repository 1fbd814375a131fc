# ============================================================================
# scan_reorder.tcl : scan chains ordered by clock-tree leaf
# ============================================================================

# Sourced once the clock trees are built, before hold repair. Each chain
# keeps its flops, and the flops that hang on one leaf net follow each other.
# Neighbours on different leaves see the skew and the derate of the clock
# paths that they do not share, which set most hold buffers of the shift
# paths.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

proc scan_flop {iterm} {
  expr {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]}
}

proc scan_buffer {iterm} {
  expr {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]}
}

# The first SI pin that a net reaches through buffers and inverters.
proc next_scan_input {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[scan_flop $iterm]} { return $iterm }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[scan_buffer $iterm] && [$inst getName] ni $seen} {
        lappend seen [$inst getName]
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return ""
}

# The pin on a net, or on the buffers behind it, that leads to a port.
proc port_sink {net port} {
  set nets [list [list $net ""]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net first
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$first eq "" ? $bterm : $first}]
      }
    }
    foreach iterm [$net getITerms] {
      if {[scan_buffer $iterm]} {
        lappend nets [list [[[$iterm getInst] getFirstOutput] getNet] [expr {$first eq "" ? $iterm : $first}]]
      }
    }
  }
  return ""
}

set chains {}
for {set index 0} {$index < $::scan_chains_core + $::scan_chains_axi} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {[set si [next_scan_input $net]] ne ""} {
    if {[llength $flops] == 0} { set head_net [$si getNet] }
    set inst [$si getInst]
    if {[lsearch -exact $flops $inst] >= 0} { utl::error FLW 30 "scan chain $index loops at [$inst getName]" }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  set tail [port_sink $net "scan_out\[$index\]"]
  if {$tail eq "" || ![llength $flops]} { utl::error FLW 31 "scan chain $index does not reach scan_out\[$index\]" }
  lappend chains [list $index $head_net $flops $tail]
}

# ----------------------------------------------------------------------------
# Order by leaf
# ----------------------------------------------------------------------------

# Leaf groups keep the order in which the stitched chain first meets them,
# and the flops within a group keep theirs. The last flop stays last: the
# path to scan_out can leave from a gate of its functional fan-out, which
# must keep its input.
proc leaf_order {flops} {
  set groups [dict create]
  foreach inst [lrange $flops 0 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order {}
  dict for {leaf members} $groups { set order [concat $order $members] }
  lappend order [lindex $flops end]
  set leaf_nets {}
  foreach inst $flops { lappend leaf_nets [[[$inst findITerm CLK] getNet] getName] }
  return [list $order [llength [lsort -unique $leaf_nets]]]
}

# ----------------------------------------------------------------------------
# Stitch again
# ----------------------------------------------------------------------------

proc leaf_changes {flops} {
  set changes 0
  for {set k 1} {$k < [llength $flops]} {incr k} {
    if {[[[lindex $flops $k] findITerm CLK] getNet] ne [[[lindex $flops [expr {$k - 1}]] findITerm CLK] getNet]} { incr changes }
  }
  return $changes
}

set before 0
set after  0
set loose  {}
foreach chain $chains {
  lassign $chain index head_net flops tail
  lassign [leaf_order $flops] order leaves
  incr before [leaf_changes $flops]
  incr after  [leaf_changes $order]

  foreach inst $flops {
    set si  [$inst findITerm SI]
    lappend loose [[$si getNet] getName]
    $si disconnect
  }
  set net $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  puts "scan: chain $index, [llength $order] flops on $leaves leaves"
}
puts "scan: neighbours on different leaves $before -> $after"

# Buffers and inverters left driving nothing go, and then their own drivers'
# nets are looked at again.
set removed 0
while {[llength $loose]} {
  set loose [lassign $loose name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr sinks }
  }
  if {$sinks} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
    set inst [$driver getInst]
    set input [[$inst getFirstInput] getNet]
    odb::dbInst_destroy $inst
    lappend loose [$input getName]
    incr removed
  }
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
puts "scan: $removed buffers and inverters left without load removed"
