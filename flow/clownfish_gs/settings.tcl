set design clownfish_gs

# outline: a vertical spine at the centre, two slices on each side with a channel between them
set spine_width 31.104
set channel_height 10.0
set core_margin 0.0
set utilization 0.56
set utilization_tolerance 1.0

# slices from their abstract: east R0, west mirrored, so that every slice's pins face the spine
set macro_master message_slice
set macro_orientation {R0 MY}
set macro_halo 0.0
set macro_halo_y 0.0
set slice_places {
  0 {east south R0}
  1 {east north R0}
  2 {west south MY}
  3 {west north MY}
}

# ports at the spine's ends: header, ring, clock, reset and test at the south, credits at the north
set pin_edge {south north}
set pin_layer M5
set pin_pitch 0.096

# routing and supply layers: M8 and M9 carry power only
set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M9

# the spine's own scan chains
set chains {
  clk      {32 33 34}
  ring_clk {35}
}

# pin groups along each end, west to east; a pin belongs to the first group that names it
set pin_groups {
  ring   south {ring_clk ring_rst_n ring_in_* ring_out_*}
  test   south {scan_in* scan_out* scan_en test_mode rst_n}
  clock  south {clk}
  header south {hdr_*}
  credit north {crd_*}
}
set clock_pin clk

# No cell stands under the H-tree's trunk, which runs up the spine's centre line from the clock port
# to the H's centre: the router's blockages below M6 along it (flow/backend_top/tree.tcl, M5 a micron
# to either side and M3 over the trunk's width) take the pin access of any cell beneath. With cells
# there, the detailed router kept 10 to 16 M2 shorts within 0.7 um of the M3 blockage (run 61).
# A placement blockage this far to either side of the centre line, from the third row to 1.5 um
# below the H's centre, keeps that band clear.
set trunk_keepout_half 1.2
set trunk_keepout_start 1.35
set trunk_keepout_end 1.5

set slice_results [expr {[info exists ::env(SLICE_RESULTS)] ? $::env(SLICE_RESULTS) : "build/flow/message_slice"}]
set block_views [list message_slice [dict create \
  slow $slice_results/message_slice_slow.lib \
  typical $slice_results/message_slice_typical.lib \
  fast $slice_results/message_slice_fast.lib]]

# spare cells for metal-only changes, the same groups at both levels
source [file dirname [info script]]/../common/spare_settings.tcl
set spare_grid {2 8}
# the H-tree stage's buffers stand at the slices' clock pins, the centre and the spine's edges
set spare_tree_clearance 6.0

# repair may fill the core up to this share; the core spans the slices, which take 86% of it
set repair_utilization 95
