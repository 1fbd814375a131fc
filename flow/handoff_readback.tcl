# ============================================================================
# handoff_readback.tcl : hand-off views read back as the modem top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set top      $::env(DESIGN_TOP)
set platform $::env(PLATFORM_DIR)
set role     $::env(READBACK_ROLE)
set tag      $::env(VIEW_CORNER)
set corner   [string tolower $tag]
set failures 0

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set flavours $::env(VT_FLAVOURS)
if {$::clock_flavour ni $flavours} { lappend flavours $::clock_flavour }

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $flavour]_1x_220121a.lef
}
foreach flavour $flavours {
  foreach file [list \
      AO_${flavour}_${tag}_nldm_211120.lib.gz \
      INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
      OA_${flavour}_${tag}_nldm_211120.lib.gz \
      SEQ_${flavour}_${tag}_nldm_220123.lib \
      SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The block alone, from its routed database and SPEF, or the modem-side top
# that holds it as an abstract with its timing model.
if {$role eq "block"} {
  read_lef $platform/lef/$::macro_master.lef
  read_liberty $platform/lib/NLDM/$::macro_master.lib
  read_db $::env(STAGE_IN)
  read_spef $::env(READBACK_SPEF)
} else {
  read_lef $::env(READBACK_LEF)
  read_liberty $::env(READBACK_LIB)
  read_verilog $::env(READBACK_TOP)
  link_design handoff_top
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "check: FAIL $message"
  incr ::failures
}

# Each signal pin must touch the edge and use the layers that the floorplan
# gives its interface; the supplies must be M9 pins clear of every blockage.
proc port_edge {name} {
  switch -glob $name {
    cmp_*   { return north }
    dcp_*   { return east }
    fb_*    { return south }
    axi_*   { return south }
    default { return west }
  }
}

if {$role eq "top"} {
  set master [[ord::get_db] findMaster $top]
  set width  [$master getWidth]
  set height [$master getHeight]
  set layers [dict create north $::pin_layers_north east $::pin_layers_east \
                south $::pin_layers_south west $::pin_layers_west]

  set supply_boxes {}
  set counts [dict create]
  set signals 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
          if {$layer ne "M9"} { fail "supply pin $name on $layer" }
          lappend supply_boxes [list $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          continue
        }
        set edge [port_edge $name]
        set touches [dict create west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
                       south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $height}]]
        if {![dict get $touches $edge]} { fail "$name is not on the $edge edge" }
        if {$layer ni [dict get $layers $edge]} { fail "$name on $layer, not on [dict get $layers $edge]" }
        dict incr counts "$edge $layer"
      }
    }
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
      if {![llength [get_pins -quiet "u_rohc/$name"]]} { fail "$name has no pin in the timing model" }
    }
  }
  set model_pins [llength [get_pins u_rohc/*]]
  puts [format "abstract: %d signal pins, %d in the timing model, %d supply shapes" $signals $model_pins [llength $supply_boxes]]
  if {$signals != $model_pins} { fail "the abstract has $signals signal pins and the model $model_pins" }
  dict for {key count} $counts { puts [format "abstract: %-6s %-3s %5d pins" {*}$key $count] }
  if {![llength $supply_boxes]} { fail "no supply pins" }

  set blocked {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $blocked} { lappend blocked $layer }
    if {![regexp {^M[1-9]$} $layer]} { fail "blockage on $layer, which is no routing layer" }
    foreach supply $supply_boxes {
      lassign $supply name supply_layer x0 y0 x1 y1
      if {$layer eq $supply_layer && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        fail "a blockage on $layer covers supply pin $name"
        break
      }
    }
  }
  puts "abstract: blockages on [join $blocked {, }]"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} { fail "no blockage on $layer" }
  }
}

# ----------------------------------------------------------------------------
# Port constraints
# ----------------------------------------------------------------------------

# Every port is timed against its clock at the clock port, with no outside
# delay and no uncertainty, so the slacks give the model's own arcs. The top
# must propagate its clocks, or the model's clock tree arcs, which carry the
# block's insertion delay, are not counted. The model's checks already hold
# the block's derates but its clock-to-output arcs do not, so the top takes
# the same 5% OCV derate as the block. The SRAM's own derate stays inside.
set core_period 1085.069
set axi_period  2170.138
if {[info exists ::env(CORE_PERIOD_PS)]} { set core_period $::env(CORE_PERIOD_PS) }
if {[info exists ::env(AXI_PERIOD_PS)]}  { set axi_period  $::env(AXI_PERIOD_PS) }

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name aclk -period $axi_period  [get_ports aclk]

set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05
if {$role eq "block"} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$::macro_master]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$::macro_master]
}
set_load 10 [all_outputs]

set groups {
  uplink   clk  {cmp_in_valid cmp_in_data[*] cmp_in_side[*] cmp_out_ready}
               {cmp_in_ready cmp_out_valid cmp_out_data[*] cmp_out_side[*]}
  downlink clk  {dcp_in_valid dcp_in_data[*] dcp_in_side[*] dcp_out_ready}
               {dcp_in_ready dcp_out_valid dcp_out_data[*] dcp_out_side[*]}
  feedback clk  {fb_in_valid fb_in_data[*] fb_out_ready}
               {fb_in_ready fb_out_valid fb_out_data[*]}
  axi      aclk {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}
               {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_irq}
}
foreach {group clock inputs outputs} $groups {
  set_input_delay  0 -clock $clock [get_ports $inputs]
  set_output_delay 0 -clock $clock [get_ports $outputs]
}

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------

# Inputs give the setup and hold arcs to clk or aclk, outputs the longest and
# shortest clock-to-output, in ps, for each port.
set figures {}
foreach {group clock inputs outputs} $groups {
  set period [expr {$clock eq "clk" ? $core_period : $axi_period}]
  foreach port [get_ports $inputs] {
    set late  [get_property $port slack_max]
    set early [get_property $port slack_min]
    if {![string is double -strict $late] || abs($late) > 1e6} continue
    dict set figures [get_full_name $port] [list $group in [expr {$period - $late}] [expr {-$early}]]
  }
  foreach port [get_ports $outputs] {
    set late  [get_property $port slack_max]
    set early [get_property $port slack_min]
    if {![string is double -strict $late] || abs($late) > 1e6} continue
    dict set figures [get_full_name $port] [list $group out [expr {$period - $late}] $early]
  }
}

# Worst of each group, and whether its path starts or ends at an SRAM, whose
# view is typical only
proc worst {figures group direction index pick} {
  set values {}
  dict for {port row} $figures {
    if {[lindex $row 0] eq $group && [lindex $row 1] eq $direction} { lappend values [lindex $row $index] }
  }
  if {![llength $values]} { return "" }
  return [tcl::mathfunc::$pick {*}$values]
}

proc touches_sram {ports delay} {
  set ends [find_timing_paths -from [get_ports $ports] -path_delay $delay -group_path_count 1 -sort_by_slack]
  set ends [concat $ends [find_timing_paths -to [get_ports $ports] -path_delay $delay -group_path_count 1 -sort_by_slack]]
  foreach end $ends {
    foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
      if {[$pin is_top_level_port]} continue
      if {[get_property [$pin instance] ref_name] eq $::macro_master} { return 1 }
    }
  }
  return 0
}

set out $::env(READBACK_OUT)
file mkdir [file dirname $out]
set file [open $out w]
dict for {port row} $figures { puts $file [list $port {*}$row] }
close $file

set summary {}
foreach {group clock inputs outputs} $groups {
  set sram ""
  foreach delay {max min} {
    if {$role eq "block" && ([touches_sram $inputs $delay] || [touches_sram $outputs $delay])} { set sram "sram" }
  }
  lappend summary [list $group \
    [worst $figures $group in 2 max] [worst $figures $group in 3 max] \
    [worst $figures $group out 2 max] [worst $figures $group out 3 min] $sram]
}

puts "figures: corner, interface, setup, hold, latest and earliest output (ps)"
foreach row $summary {
  lassign $row group setup hold late early sram
  puts [format "figures: %s %-9s %10.1f %10.1f %12.1f %12.1f %s" $corner $group $setup $hold $late $early $sram]
}
set file [open [file rootname $out].summary w]
foreach row $summary { puts $file $row }
close $file

# ----------------------------------------------------------------------------
# Model against block
# ----------------------------------------------------------------------------

# Port by port, the largest gap between the model read by the top and the
# routed block with its SPEF. A gap beyond the hold uncertainty fails.
if {$role eq "top" && [info exists ::env(READBACK_BLOCK)]} {
  set file [open $::env(READBACK_BLOCK)]
  set block_figures {}
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 5} { dict set block_figures [lindex $line 0] [lrange $line 1 end] }
  }
  close $file

  set gaps [dict create]
  set missing 0
  dict for {port row} $block_figures {
    if {![dict exists $figures $port]} { incr missing; continue }
    set model [dict get $figures $port]
    set key "[lindex $row 0] [lindex $row 1]"
    foreach index {2 3} {
      set gap [expr {[lindex $model $index] - [lindex $row $index]}]
      set name "$key $index"
      if {![dict exists $gaps $name] || abs($gap) > abs([dict get $gaps $name])} { dict set gaps $name $gap }
    }
  }
  puts [format "compare: %d ports in the block, %d in the model, %d of the block's missing" \
          [dict size $block_figures] [dict size $figures] $missing]
  if {$missing} { fail "$missing ports timed in the block are not timed through the model" }
  dict for {name gap} $gaps {
    lassign $name group direction index
    set what [expr {$direction eq "in" ? ($index == 2 ? "setup" : "hold") : ($index == 2 ? "out_max" : "out_min")}]
    puts [format "compare: %s %-9s %-8s largest gap %7.1f ps" $corner $group $what $gap]
    if {abs($gap) > 10.0} { fail "$group $what of the model is $gap ps off the block" }
  }
}

if {$failures} { utl::error FLW 62 "$failures checks of the hand-off views failed" }
puts "check: PASS"
