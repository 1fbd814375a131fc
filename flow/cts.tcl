# ============================================================================
# cts.tcl : clock trees, macro clock taps, setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $::signal_layers -clock $::clock_layers

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The SRAM clock pins leave the tree while it is built. They are hung on it
# afterwards ahead of the registers, so that their 50 ps hold need at the
# inputs is met by the clock, not by buffers.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::macro_master} continue
  set pin [$inst findITerm clk]
  lappend macros [list $inst [$pin getNet]]
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf $::clock_root_buffer \
  -buf_list $::clock_buffers \
  -max_skew [expr {$::clock_skew_cap / 2}] \
  -apply_ndr none

# ----------------------------------------------------------------------------
# Root buffer between the first supply straps
# ----------------------------------------------------------------------------

# The root buffer draws the most current of any cell, and the tree leaves it
# at the clk pin on the core's west edge, 5.3 um along the M1 rail from the
# first VDD strap, where it had the block's largest drop. It moves east to
# the midpoint of the first VSS and VDD straps; the detailed placement below
# makes room for it.
proc first_strap_x {net_name} {
  set first ""
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      if {$first eq "" || $x < $first} { set first $x }
    }
  }
  return $first
}

foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set root [$iterm getInst]
  if {[[$root getMaster] getName] ne $::clock_root_buffer} continue
  set target [expr {([first_strap_x VDD] + [first_strap_x VSS]) / 2}]
  lassign [$root getLocation] x y
  $root setPlacementStatus PLACED
  $root setLocation [expr {$target - [[$root getMaster] getWidth] / 2}] $y
  puts "cts: [$root getName] moved from x [expr {$x / double([$block getDbUnitsPerMicron])}] to [expr {[lindex [$root getLocation] 0] / double([$block getDbUnitsPerMicron])}] um"
}

# Root and trunk nets, which feed no sink, get double width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { incr sinks }
  }
  if {$sinks == 0 && [llength [$net getITerms]] > 1} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "cts: $trunks root and trunk nets under the double rule"

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro taps
# ----------------------------------------------------------------------------

# Latency of a pin at the slow corner, midway between early and late; empty
# where the clock is not the one named.
proc latency {pin clock} {
  with_output_to_variable text {report_arrival -scene ss -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

# Whether a clock net reaches the clk port through buffers alone, so that no
# clock gate can stop it.
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq "clk"}] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
  return 0
}

# Tap points: outputs of the ungated clk tree's buffers
set dbu  [$block getDbUnitsPerMicron]
lassign $::macro_halo halo_x halo_y
set taps {}
set tap_buffers {}
foreach buffer [$block getInsts] {
  if {![regexp {^BUF} [[$buffer getMaster] getName]]} continue
  set out [$buffer getFirstOutput]
  if {[$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
  if {![ungated [$out getNet]]} continue
  set arrival [latency "[$buffer getName]/[[$out getMTerm] getName]" clk]
  if {$arrival eq ""} continue
  lassign [$buffer getLocation] x y
  lappend taps [list [$out getNet] $arrival $x $y]
}

# Each macro gets a buffer of its own at its channel mouth, fed from the tap
# whose time fits best, so the tree's nets carry no 25 fF clock pins. The
# buffer and wire delays are first guessed, then taken from the timer for
# two more choices.
set tap_buffer [[ord::get_db] findMaster [lindex $::clock_buffers 0]]
set index 0
foreach entry $macros {
  lassign $entry inst old_net

  # Mean latency of the registers that drive the macro's inputs
  set feeding {}
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
    if {[get_property $start ref_name] eq $::macro_master} continue
    foreach clock_pin [get_pins -quiet -of_objects $start -filter "is_register_clock == 1"] {
      set arrival [latency [get_full_name $clock_pin] clk]
      if {$arrival ne ""} { lappend feeding $arrival }
    }
  }
  if {![llength $feeding] || ![llength $taps]} {
    [$inst findITerm clk] connect $old_net
    continue
  }
  set registers [expr {[tcl::mathop::+ {*}$feeding] / [llength $feeding]}]

  set buffer [odb::dbInst_create $block $tap_buffer macro_clock_buffer_$index]
  set local  [odb::dbNet_create $block macro_clock_$index]
  $local setSigType CLOCK
  [$buffer findITerm Y] connect $local
  [$inst findITerm clk] connect $local
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  lassign [[$inst findITerm clk] getAvgXY] - px py
  $buffer setLocation $px [expr {[[$inst getBBox] yMax] + round(($halo_y + 0.5) * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend tap_buffers [list $buffer $inst $registers 20.0 0.2]
  incr index
}
detailed_placement

for {set round 0} {$round < 3} {incr round} {
  set chosen {}
  foreach entry $tap_buffers {
    lassign $entry buffer inst registers delay per_um
    set target [expr {$registers - $::macro_clock_advance}]
    lassign [$buffer getLocation] px py
    set best_cost 1e30
    foreach tap $taps {
      lassign $tap net arrival x y
      set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
      set estimate [expr {$arrival + $delay + $per_um * $distance}]
      set cost [expr {abs($estimate - $target) + 0.1 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $arrival $distance]
      }
    }
    lassign $best net arrival distance
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    lappend chosen [list $buffer $inst $registers $arrival $distance $per_um]
  }
  estimate_parasitics -placement

  # The delay from tap to macro pin as timed, beyond the wire's share
  set tap_buffers {}
  foreach entry $chosen {
    lassign $entry buffer inst registers arrival distance per_um
    set at [latency "[$inst getName]/clk" clk]
    puts [format "cts: round %d, %s clocked at %.1f ps, its registers at %.1f ps" $round [$inst getName] $at $registers]
    lappend tap_buffers [list $buffer $inst $registers [expr {$at - $arrival - $per_um * $distance}] $per_um]
  }
}

# The macro loads came after the tree was balanced, and the tree's cells
# stay where it put them while repair buffers are placed around them.
estimate_parasitics -placement
repair_clock_tree -max_skew [expr {$::clock_skew_cap / 2}]
foreach inst [$block getInsts] {
  set out [$inst getFirstOutput]
  if {$out ne "NULL" && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK" && [regexp {^BUF} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
  }
}
report_stage 4_1_tree

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup repair keeps every buffer: removing one took the port buffers off
# cmp_in_valid and cmp_out_ready, and every switching port needs its own.
repair_timing -setup -setup_margin $::setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts

write_db  $build/4_cts.odb
write_def $build/4_cts.def
