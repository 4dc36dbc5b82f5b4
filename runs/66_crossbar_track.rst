Run 66: the H-tree's crossbar held to one M6 track, on run 65's slice
=====================================================================

Checkout: run 65's clone and build (the slice with its core widened to the outline), with one more
change to the H-tree's routing blockages, and ``make top-backend NUM_CORES=8``, which redid the top
from its H-tree stage to the GDS, 21:21 to 21:48.

Cause and change
----------------

In run 65 the centre buffer's output reached M6 on one track and the crossbar's halves ran to the
west and east buffers on two others (y = 113.104, 112.848 and 112.912 um), so the router changed
track twice: through M7 on the west half, which the layer rule allows, and through M5 on the east
half, 1.1 um from the centre buffer, which it does not. The global-route stage now blocks M6 on both
sides of the one track nearest the centre's output (112.976 um), a spacing of the tree's rule away
from the crossbar's wire, along each half of the crossbar up to ``corridor_window`` from the
buffers. The crossbar then has one track to run on, and no track change is left to make. M6 runs
parallel to the crossbar, so the other nets lose only the few M6 tracks beside it over 22 um.

Results
-------

::

  route: crossbar held to the M6 track at 112.976 um
  route: 24 blockages along the H
  [INFO DRT-0199]   Number of violations = 0.      (7th iteration)
  hold_eco: 119 endpoints under 10 ps
  final: clknet_htree_centre 26.8 um, M3 0.1, M4 0.4, M5 0.1, M6 22.7, M7 3.6; 0.0 um below M6 away from the pins
  final: 0 shapes of the H below M6 away from its pins
  final: slow setup worst slack 40.3 ps, total negative slack 0.0 ps
  final: fast hold worst slack 3.0 ps, total negative slack 0.0 ps

========================================  ===================  ===================
Figure (top, flow's final stage)          run 65               run 66
========================================  ===================  ===================
shapes of the H below M6 off its pins     2                    0
router markers, iterations                0, 7                 0, 7
setup SS / hold FF                        +41.9 / +2.5 ps      +40.3 / +3.0 ps
tap spread SS                             1.5 ps               1.4 ps
insertion at the latest register, SS      447.9 ps             450.6 ps
hold buffers                              3.44%                3.59%
========================================  ===================  ===================

With this change the top built on the widened slice passes its final stage. Its text views were
committed in that clone and a whole sign-off run of the top (``--record``, eight cores) started at
21:50. At 22:29, when this record was written, 27 checks had passed, ``slack``, ``electrical``,
``rebuilt``, ``gatesim`` (24 of 24) and ``ir`` among them, none had failed, and
``drc`` was still running, so the run has no verdict here. Both changes are
outside the release, whose build (runs 53 to 64) has neither. To take them in, both levels have to
be rebuilt, the text views committed again, and both levels judged whole, as ``make signoff`` does
from a clean checkout. That is about 4 h 15 min (run 64). The slice settings' comment below gives
run 04's synthesized area (5,118 um2); the release build synthesized 5,103.5 um2, a growth of 6.6%
(run 65).

That run ended with the session, so the same clone's top was judged whole again in the next one:
``signoff run signoff/clownfish_gs.toml -j 4 --out build/signoff/clownfish_gs.r2`` (22:49 to
23:48) and ``make check-signoff`` (22:50 to 23:03, beside it) on the same databases. The whole run
said ``SIGNOFF PASS clownfish_gs: 31 passed; not applicable: frozen, antenna, faults``, with ``drc``
3 of 3 (0 violations, 3,576 s), ``lock`` and ``record`` (18 of 18) among the passed; setup +40.3 ps
SS, hold +3.0 ps FF, shift hold +18.1 / +3.0 ps, clock latency 396.3 ps, skew 35.3 ps, port skew
14.7 ps, IR drop 1.91%, 108.75 mW. ``make check-signoff`` passed every check, the slice's
utilization at 56.31% among them (flat setup +20.7 ps SS, flat hold +3.0 ps FF in both modes,
insertion 444.0 ps SS, flat skew 42.4 ps SS, tap spread 1.4 ps, hold buffers 1.79% and 3.59%, SLVT
15.38% and 9.95%, channels 10.03 um). Both changes then went into run 67.

The two changes, as run (against commit 43ed160):

::

  diff --git a/flow/backend_top/tree.tcl b/flow/backend_top/tree.tcl
  index b687a48..fa0ea85 100644
  --- a/flow/backend_top/tree.tcl
  +++ b/flow/backend_top/tree.tcl
  @@ -269,6 +269,24 @@ proc block_tree_corridors {} {
       block_layers M4 [expr {$x + $towards * $w}] [expr {$y - $h}] [expr {$middle_x - $towards * $w}] [expr {$y + $h}]
     }
   
  +  # crossbar on one M6 track: M6 is blocked on both sides of the track nearest the centre's output,
  +  # a spacing of the tree's rule away from the crossbar's wire, so that its halves and the centre's
  +  # stack cannot land on different tracks, whose change needs a jog on M5 or M7 (run 65)
  +  set m6 [[ord::get_db_tech] findLayer M6]
  +  set tracks [[$block findTrackGrid $m6] getGridY]
  +  set target [expr {round($middle_y * $dbu)}]
  +  set track [lindex [lsort -integer -index 1 [lmap t $tracks {list $t [expr {abs($t - $target)}]}]] 0 0]
  +  set track [expr {$track / double($dbu)}]
  +  set half_wire [expr {3 * [$m6 getWidth] / 2.0 / $dbu}]
  +  set space [expr {3 * [$m6 getSpacing] / double($dbu)}]
  +  lassign [pin_centre htree_west A] west_x west_y
  +  lassign [pin_centre htree_east A] east_x east_y
  +  foreach {x0 x1} [list [expr {$west_x + $w}] [expr {$middle_x - $w}] [expr {$middle_x + $w}] [expr {$east_x - $w}]] {
  +    block_layers M6 $x0 [expr {$track - $half_wire - $space - 0.5}] $x1 [expr {$track - $half_wire - $space}]
  +    block_layers M6 $x0 [expr {$track + $half_wire + $space}] $x1 [expr {$track + $half_wire + $space + 0.5}]
  +  }
  +  puts [format "route: crossbar held to the M6 track at %.3f um" $track]
  +
     # tap nets: the strip from the rows' end to each slice
     foreach inst [$block getInsts] {
       if {![regexp {^htree_tap_\d+$} [$inst getName]]} continue
  diff --git a/flow/message_slice/floorplan.tcl b/flow/message_slice/floorplan.tcl
  index 5ca6454..3d47598 100644
  --- a/flow/message_slice/floorplan.tcl
  +++ b/flow/message_slice/floorplan.tcl
  @@ -32,16 +32,17 @@ foreach inst [$block getInsts] {
     set cell_area [expr {$cell_area + $area}]
   }
   
  -# outline: the height is fixed, the width gives the utilization; x snaps to the site and the M5 pitch
  -set core_height [expr {$die_height - 2 * $core_margin}]
  -set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
  -set die_width [expr {ceil(($core_width + 2 * $core_margin) / 1.728) * 1.728}]
  +# outline: the height is fixed, the width gives the utilization after routing; x snaps to the
  +# nearest multiple of the site and the M5 pitch, which moves utilization by half a point at most
  +set core_height [expr {$die_height - 2 * $core_margin_y}]
  +set core_width [expr {($cell_area * $area_growth + $macro_area) / $utilization / $core_height}]
  +set die_width [expr {round(($core_width + 2 * $core_margin_x) / 1.728) * 1.728}]
   puts [format "outline: %d cells, %d flops, cell area %.1f um2, macros %.1f um2, die %.3f x %.3f um" \
     [llength [$block getInsts]] $flop_count $cell_area $macro_area $die_width $die_height]
   
   initialize_floorplan -site asap7sc7p5t \
     -die_area [list 0 0 $die_width $die_height] \
  -  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  +  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
   source $platform/openRoad/make_tracks.tcl
   
   # register files: state word in the middle, bitmap halves below and above, pins facing the spine
  diff --git a/flow/message_slice/pdn.tcl b/flow/message_slice/pdn.tcl
  index b95872b..f8599bd 100644
  --- a/flow/message_slice/pdn.tcl
  +++ b/flow/message_slice/pdn.tcl
  @@ -10,7 +10,8 @@ global_connect
   define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
   add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
   add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  -add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54 -extend_to_boundary
  +# the straps stand 1.62 um + k x 2.16 um from the west edge (the offset counts from the core)
  +add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset [expr {1.62 - $core_margin_x}] -extend_to_boundary
   add_pdn_connect -grid core -layers {M1 M2}
   add_pdn_connect -grid core -layers {M2 M5}
   
  diff --git a/flow/message_slice/settings.tcl b/flow/message_slice/settings.tcl
  index 42acd17..04dbfb6 100644
  --- a/flow/message_slice/settings.tcl
  +++ b/flow/message_slice/settings.tcl
  @@ -1,8 +1,16 @@
   set design message_slice
   
  -# outline: fixed height from the top's plan, width from the cell area
  +# outline: fixed height from the top's plan, width from the cell area. The core reaches the west
  +# and east edges, since the slice's pins and supply straps need no ring; it keeps one row's height
  +# from the north and south edges, where the outer M1 rails would otherwise lie half outside the
  +# outline and lose their vias. The cell area grows from synthesis to routing by the clock tree, the
  +# port and test-control buffers, repair and hold buffers and the taps: 5,118 um2 synthesized (flops
  +# as their scan twins) became 5,443 um2 routed in the release build (runs 53 and 58), a growth of
  +# 6.3%, and the core is sized for that.
   set die_height 108.0
  -set core_margin 1.08
  +set core_margin_x 0.0
  +set core_margin_y 0.27
  +set area_growth 1.06
   set utilization 0.56
   set utilization_tolerance 0.03
   
  diff --git a/scripts/check_floorplan.tcl b/scripts/check_floorplan.tcl
  index 1f1660e..6b36605 100644
  --- a/scripts/check_floorplan.tcl
  +++ b/scripts/check_floorplan.tcl
  @@ -14,13 +14,20 @@ set failures {}
   proc fail {text} { lappend ::failures $text }
   proc um {value} { expr {$value / double($::dbu)} }
   
  -# utilization: cells, taps and macros over the core
  +# utilization: cells and taps, grown by the share that the level's settings expect from here to
  +# routing, and macros, over the core
  +set growth [expr {[info exists area_growth] ? $area_growth : 1.0}]
   set used 0.0
   set macros {}
   foreach inst [$block getInsts] {
     set master [$inst getMaster]
  -  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  -  if {[$master isBlock]} { lappend macros $inst }
  +  set area [expr {[$master getWidth] * double([$master getHeight])}]
  +  if {[$master isBlock]} {
  +    lappend macros $inst
  +    set used [expr {$used + $area}]
  +  } else {
  +    set used [expr {$used + $area * $growth}]
  +  }
   }
   set core_area [expr {[$core dx] * double([$core dy])}]
   set utilization_found [expr {$used / $core_area}]
