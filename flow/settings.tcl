# ============================================================================
# settings.tcl : floorplan, grid, scan and routing figures
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set ::floorplan_utilization   0.52
set ::floorplan_aspect        1.5
set ::floorplan_margin        2.16
set ::core_width              308.34
set ::core_height             204.12
set ::macro_master            fakeram_256x128
set ::macro_channel           8.0
set ::macro_back_gap          0.072
set ::macro_halo              {1.0 2.0}
set ::mouth_depth             6.0
set ::macro_stack_rows        6
set ::tap_distance            25
set ::tap_reach               30
set ::row_min_width           14.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set ::pin_layers_north        {M5 M7}
set ::pin_layers_east         {M4 M6}
set ::pin_layers_south        {M5 M7}
set ::pin_layers_west         {M4 M6}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set ::scan_chains_core        15
set ::scan_chains_axi         1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set ::signal_layers           M2-M7
set ::clock_layers            M4-M7
set ::supply_layers           {M8 M9}
set ::route_adjustment        0.25

# ----------------------------------------------------------------------------
# Timing closure
# ----------------------------------------------------------------------------

set ::place_density           0.60
set ::setup_margin            35
set ::hold_margin             10
set ::route_hold_margin       10
set ::clock_flavour           SLVT
set ::clock_buffers           {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set ::clock_root_buffer       BUFx16f_ASAP7_75t_SL
set ::clock_insertion_cap     350
set ::clock_skew_cap          80
set ::macro_clock_advance     50
