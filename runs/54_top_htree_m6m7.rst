Run 54: the top's H-tree on M6 and M7
=====================================

Database: the placed top of run 32 (``05_detail_place.odb``) with the routed slice's views of run 28,
through the H-tree, hold and global-route stages; detailed routing was tried twice and not finished.

Run 43 found the H-tree's rule at exactly twice the minimum width on M6 and M7, an even multiple of
32 nm that the deck forbids (M6.W.3 six times, M7.W.3 twice, the second on the ``clk`` net's M7
wire), and the trunk's 111 um net on M5. Its repeater loop also aimed the taps at the insertion
target less the slices' mean latency (about 351 ps), which put the latest register near 641 ps,
and it added repeaters to a tree that was already fast enough.

The rule is now three times the minimum (0.096 um width and spacing), an odd multiple. The
detailed router has no per-net layer range, so routing blockages below M6 run along the trunk
(M5 and a narrow M3 band), the crossbar (M4) and the tap nets (M2 to M5 across the strip between
the rows' ends and the slice), each stopping 1 um short of the nets' pins. The trunk is one
``BUFx12`` stage with no repeater, the spine groups hang on feeder buffers of their own, and the
stage fails when the taps arrive later than 595 ps less a 15 ps margin less the slice's latest
register (290 ps at SS assumed for the rebuilt slice).

Hold margins follow run 32's gap between the estimate and the extraction, 5.9 ps at FF from the
hold stage and 4.9 ps from global route. A hold stage at 8 ps ran out of buffers (RSZ-0060, 1,730
buffers with header inputs still at -23 ps), so the hold stage keeps 3 ps, global route repairs
to 5 ps, and a scripted ECO swaps the cells of paths still short of hold to a slower flavour.

::

  htree: taps 157.1 to 158.0 ps at SS (global route), latest slice register 448.0 ps

=====================================  ===============  ===============  ===============
Figure                                 run 32           run 54, tree     run 54, GR
=====================================  ===============  ===============  ===============
taps at SS                             328.3-333.4 ps   200.8-201.5 ps   157.1-158.0 ps
taps at FF                             204.4-208.7 ps   134.3-134.9 ps   91.8-92.5 ps
tap spread SS / FF                     5.1 / 4.3 ps     0.7 / 0.7 ps     0.8 / 0.6 ps
latest slice register at SS            644.0 ps (44)    491.5 ps         448.0 ps
flat skew SS / FF                      55.9 / 37.4 ps   80.2 / 42.1 ps   80.4 / 42.0 ps
setup at SS                            +74.8 ps         +52.7 ps         +70.2 ps
hold at FF                             -2.4 ps          +2.0 ps          +4.4 ps
hold buffers                           3.84%            3.12%            5.06%
=====================================  ===============  ===============  ===============

The first detailed route kept 1 um M3 bands along the trunk and the legs, and stalled at 15,714,
4,725 and 3,805 markers; it was stopped. Without the legs' bands and with a narrower trunk band,
the second went 6,104, 949, 546, 88, 34, 25, 22 and 2 markers (two M2 shorts) in 55 minutes on
four threads and was cut off by the end of its session, so this run has no routed database, no
DRC count and no layer lengths after routing. The rebuilt top (run 57) routes with these stages.
