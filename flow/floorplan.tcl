# ============================================================================
# floorplan.tcl : die, macro row, rows, taps and pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

# Flops are counted as their scan twins, which replace them before placement.
proc master_area {master} {
  set name [$master getName]
  if {[regsub {^DFFHQNx(\d)_} $name {SDFHx\1_} twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  expr {[$master getWidth] * [$master getHeight] / 1e6}
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::macro_master} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

set site_width  0.054
set row_height  0.270
set margin      $::floorplan_margin

# The outline was frozen at RTL freeze, when the core held the scan netlist
# and the macros at 52% (specification, section 8.1). Later netlists keep it.
set core_width  $::core_width
set core_height $::core_height
set die_height  [expr {$core_height + 2 * $margin}]
set die_width   [expr {$core_width + 2 * $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# Compressor macros to the west, decompressor macros to the east, in pairs
# whose pin edges (west in R0) face each other across a channel.
set compressor   {}
set decompressor {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $::macro_master} continue
  if {[string match u_cmp* [$inst getName]]} {
    lappend compressor $inst
  } elseif {[string match u_dcp* [$inst getName]]} {
    lappend decompressor $inst
  }
}

set master      [[ord::get_db] findMaster $::macro_master]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_top   [expr {$margin + [$master getHeight] / double($dbu)}]
set core_right  [expr {$margin + $core_width}]

# An x on the site grid of the rows, taken east or west
proc site_east {x} {
  expr {$::margin + ceil(($x - $::margin) / $::site_width - 1e-6) * $::site_width}
}
proc site_west {x} {
  expr {$::margin + floor(($x - $::margin) / $::site_width + 1e-6) * $::site_width}
}

# Each placement: instance, orientation, x. Each channel: x of its west and
# east sides, and its group. Pairs stand back to back with the M4 spacing of
# their obstructions between them.
set placements {}
set channels   {}
set x $margin
foreach {first second} $compressor {
  lappend placements [list $first MY $x]
  set west [expr {$x + $macro_width}]
  set x [site_east [expr {$west + $::macro_channel}]]
  lappend channels [list $west $x compressor]
  if {$second ne ""} {
    lappend placements [list $second R0 $x]
    set x [site_east [expr {$x + $macro_width + $::macro_back_gap}]]
  }
}
set compressor_east $x

# The decompressor row is laid out from the east edge, its unpaired macro last.
set pairs [expr {[llength $decompressor] / 2}]
set east  $core_right
if {[llength $decompressor] % 2} {
  set x [site_west [expr {$east - $macro_width}]]
  lappend placements [list [lindex $decompressor end] R0 $x]
  set east [expr {$x - $::macro_channel}]
  lappend channels [list $east $x decompressor]
}
for {set pair [expr {$pairs - 1}]} {$pair >= 0} {incr pair -1} {
  set x1 [site_west [expr {$east - $macro_width}]]
  set x0 [site_west [expr {$x1 - $::macro_channel - $macro_width}]]
  lappend placements [list [lindex $decompressor [expr {2 * $pair + 1}]] R0 $x1]
  lappend placements [list [lindex $decompressor [expr {2 * $pair}]] MY $x0]
  lappend channels [list [expr {$x0 + $macro_width}] $x1 decompressor]
  set east [expr {$x0 - $::macro_back_gap}]
}
set middle [list $compressor_east $east middle]
if {$east - $compressor_east < 0} {
  utl::error FLW 1 "the macro row does not fit the core: [format %.2f [expr {$east - $compressor_east}]] um left"
}

foreach placement $placements {
  lassign $placement inst orientation x
  place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows narrower than the tap rule allows are dropped, so channels hold no
# cells and their short rows never lack a tap.
lassign $::macro_halo halo_x halo_y
tapcell \
  -distance $::tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y \
  -row_min_width $::row_min_width

# Channel mouths are kept light, so that the channel nets can climb out.
foreach channel [concat $channels [list $middle]] {
  lassign $channel west east
  if {$east - $west > 2 * $::row_min_width} continue
  create_blockage -soft -region [list [expr {$west - $halo_x}] $margin [expr {$east + $halo_x}] [expr {$macro_top + $::mouth_depth}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Spreads the ports evenly between two points of one edge, taking the layers
# in turn and keeping each pin on a track of its layer.
proc place_edge {ports edge layers from to} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  set count [llength $ports]
  set step  [expr {($to - $from) / double(max($count, 1))}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set along [expr {$from + ($index + 0.5) * $step}]
    if {$edge in {north south}} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set origin [lindex $tracks 0]
    set pitch  [expr {[lindex $tracks 1] - $origin}]
    set best   [expr {$origin + round(($along * $dbu - $origin) / double($pitch)) * $pitch}]
    set along [expr {$best / double($dbu)}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along 0] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      west  { set location [list 0 $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

set corner_gap 5.0

# Uplink along the north edge, west to east in pipeline order
set north [concat cmp_in_valid cmp_in_ready [bus cmp_in_side 32] [bus cmp_in_data 512] \
  [bus cmp_out_data 512] [bus cmp_out_side 32] cmp_out_valid cmp_out_ready]
place_edge $north north $::pin_layers_north $corner_gap [expr {$die_width - $corner_gap}]

# Downlink on the east edge above the macro row, ingress nearest the macros
set east_pins [concat dcp_in_valid dcp_in_ready [bus dcp_in_side 32] [bus dcp_in_data 512] \
  [bus dcp_out_data 512] [bus dcp_out_side 32] dcp_out_valid dcp_out_ready]
place_edge $east_pins east $::pin_layers_east [expr {$macro_top + $halo_y}] [expr {$die_height - $corner_gap}]

# Feedback and AXI4-Lite on the south edge, in the channel mouths
set feedback_in  [concat fb_in_valid fb_in_ready [bus fb_in_data 32]]
set feedback_out [concat fb_out_valid fb_out_ready [bus fb_out_data 32]]
set axi [concat axi_awvalid axi_awready [bus axi_awaddr 12] axi_wvalid axi_wready [bus axi_wdata 32] \
  [bus axi_wstrb 4] axi_bvalid axi_bready [bus axi_bresp 2] axi_arvalid axi_arready [bus axi_araddr 12] \
  axi_rvalid axi_rready [bus axi_rdata 32] [bus axi_rresp 2] axi_irq]

proc place_in_channels {ports channels} {
  set count [llength $channels]
  set share [expr {int(ceil([llength $ports] / double($count)))}]
  set first 0
  foreach channel $channels {
    lassign $channel west east
    set some [lrange $ports $first [expr {$first + $share - 1}]]
    place_edge $some south $::pin_layers_south [expr {$west + 0.5}] [expr {$east - 0.5}]
    incr first $share
  }
}
place_in_channels $feedback_in  [lmap channel $channels { if {[lindex $channel 2] eq "compressor"} { set channel } else continue }]
place_in_channels $feedback_out [lsort -real -index 0 [lmap channel $channels { if {[lindex $channel 2] eq "decompressor"} { set channel } else continue }]]
place_in_channels $axi          [list $middle]

# Clocks and resets at the south end of the west edge, scan above the row
place_edge {clk aclk rst_n aresetn} west {M6} [expr {$margin + 2}] [expr {$margin + 10}]
set scan [concat scan_en]
for {set chain 0} {$chain < 16} {incr chain} { lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]" }
place_edge $scan west $::pin_layers_west [expr {$macro_top + $halo_y}] [expr {$die_height - $corner_gap}]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $build/1_floorplan.odb
write_def $build/1_floorplan.def
