set design message_slice

# outline: the one released in 1.1, which the top and the chip place by its pins. Its height comes
# from the top's plan and its width was sized from the cell area of 1.1: 5,103.5 um2 synthesized
# (flops as their scan twins) became 5,443 um2 routed (run 64), a growth of 6.6%, and the core was
# sized for 6% of it at 56%. The core reaches the west and east edges, since the slice's pins and
# supply straps need no ring; it keeps one row's height from the north and south edges, where the
# outer M1 rails would otherwise lie half outside the outline and lose their vias.
set die_width 103.68
set die_height 108.0
set core_margin_x 0.0
set core_margin_y 0.27
set area_growth 1.06
set utilization 0.56
set utilization_tolerance 0.03

# register files in one column on the east edge, away from the spine
set macro_master fakeregfile_128x64
set macro_orientation R0
set macro_halo 2.0
set macro_halo_y 0.54

# every port on the spine-facing edge
set pin_edge west
set pin_layer M4

# routing and supply layers
set min_routing_layer M2
set max_routing_layer M5
set supply_pin_layer M5

# scan chains: clock, scan port bits
set chains {
  clk      {0 1 2 3 4 5 6}
  ring_clk {7}
}

set block_views {}

# pin groups on the edge, south to north, with the share of the edge that each spans;
# a pin belongs to the first group that names it
set pin_groups {
  ring   {0.02 0.22}   {ring_clk ring_reset ring_in_* ring_out_* scan_in?7? scan_out?7?}
  test   {0.23 0.31}   {scan_in* scan_out* scan_en test_mode node_id* core_reset}
  intake {0.32 0.49}   {hdr_* nack_pop done_pop grant_pop intake_ready}
  clock  {0.495 0.505} {clk}
  credit {0.52 0.98}   {nack_* done_* grant_* budget_return}
}
set clock_pin clk

# spare cells for metal-only changes, the same groups at both levels
source [file dirname [info script]]/../common/spare_settings.tcl
set spare_grid {4 4}

# repair may fill the core up to this share
set repair_utilization 75

# Wire capacitance of the placement estimates once the clock tree is built, the kit's signal value
# raised by 20%. With the kit's value the tree stage saw run 73's worst setup endpoints 33 ps better
# on average than extraction did (40 ps on the same-slot loop), since the Steiner estimate misses
# detours and pin access; with this one, 8 ps worse on average. Placement keeps the kit's value,
# since its buffering for slew added 113 um2 with this one.
set signal_wire_capacitance [expr {1.73323E-01 * 1.2}]

# setup margin of the repair on the global routes, which came within 20 ps of extraction on
# run 73's 100 worst endpoints, 0 ps on average
set route_setup_margin 20
