set design noc_slice
set build_dir build/$design
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set build_dir $::env(FLOW_BUILD_DIR)
}
set threads 8

# libraries
set flavours {R L}
set macros {fakeregfile_128x64}
set slow_corner ss

# constraints
set sdc_func constraints/noc_slice_func.sdc
set sdc_shift constraints/noc_slice_shift.sdc
set clock_period 943

# synthesis
# The synchronizers are kept apart until mapping, or Yosys merges the copies in front of each unit and port into one.
set synth_units {noc_port noc_reorder noc_switch noc_egress noc_regs noc_apb_bridge noc_reset_sync noc_sync}
set gate_min_flops 4

# floorplan: core of four port rows, north to south, with a margin for the pins
set core_width 243.0
set core_height 267.3
set core_margin 1.35
set rows 4

# Macro groups: instance pattern whose number is the unit's index (the database keeps the netlist's escaped
# brackets), the row of index 0, and one column for each macro of the unit in name order: its west edge at a
# fraction of the core width plus an offset in um, and its orientation. The kit's SRAM has all signal pins on its
# west edge, so MY turns them east. The reorder SRAMs face each other across their unit's logic, the first two
# egress SRAMs likewise, and the third stands 5 um behind the second, facing the egress logic at the east pins.
set macro_groups {
  {{^g_row\\?\[(\d+)\\?\]\.u_reorder\.} 0 {{0.17 0 MY} {0.425 0 R0}}}
  {{^g_egress\\?\[(\d+)\\?\]\.u_egress\.} 1 {{0.56 0 MY} {0.56 22.36 R0} {0.56 35.76 MY}}}
}
set macro_halo 1.08
set min_channel 5.0
set channel_limit 10.0
set channel_mouth 3.0
set pin_clearance 10.0

# pins
set side_pin_layers {M4 M6}
set north_pin_layers {M5 M7}
set pin_depth 0.24
set west_ports {s0 s1 s2 s3}
set east_ports {m0 m1}
set north_groups {
  {{scan_en test_mode scan_in*} 0.05 0.30}
  {{scan_out*} 0.32 0.42}
  {{noc_rst_n noc_clk apb_clk apb_rst_n} 0.45 0.52}
  {{apb_p*} 0.56 0.95}
}

# The outline is sized for 44% at placement with the scan flops in; the final revision must start at 48% or less in it.
set utilization_limit 48.0

# scan: 16 chains on noc_clk and one on apb_clk
set scan_chains 17
set scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
set scan_buffer BUFx2_ASAP7_75t_R

# power grid
set tap_distance 25

# placement
set place_density 0.55
set max_route_layer M7
set min_route_layer M2

# clock tree checks: clock pin slew at the typical corner, and the spread of the port registers' clock arrivals
# around their mean in percent of the period
set typical_corner tt
set clock_slew_limit 60
set port_clock_spread_percent 5

# cells: SLVT share of the standard cells in percent
set slvt_limit 28
