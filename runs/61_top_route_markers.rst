Run 61: where the top's detailed route stuck
============================================

Database: ``08_global_route.odb`` of run 59 (commit dfb046c), detailed route stopped after its
ninth iteration (``-droute_end_iter 9``), eight threads, with the marker report written.

Run 59's router fell to 16 markers by its eighth iteration and then held 10 to 16 for 45 more.
This run repeats its first nine iterations (the same counts: 6,563, 1,335, 628, 168, 134, 99, 69,
69, 16, 15) and writes the markers. All 15 lie between x = 118.36 and 119.86 um, inside or within
0.2 um of the M3 blockage along the H-tree's trunk (118.537 to 119.727 um, y 1.675 to 111.995 um),
in two stretches of the spine's centre line (y 4 to 11 um and 97 to 104 um):

::

  violation type: Short
        srcs: net:net1302 net:_11708_
        bbox = (118.3630, 97.0740) - (118.6790, 97.0920) on Layer M2
  violation type: Short
        srcs: net:_12101_ net:_12103_
        bbox = (119.8440, 101.6230) - (119.8620, 101.6450) on Layer M3
  violation type: Metal Spacing
        srcs: obstruction:  obstruction:  net:_12956_
        bbox = (118.5300, 10.7050) - (118.5370, 10.7810) on Layer M3

14 are M2 shorts and one an M3 spacing to the blockage. The cells placed under the trunk reach
their pins from M2 alone, since M3 above them is blocked, and their nets then cross each other on M2.

Fix (commit 417d0f0): a placement blockage in the top's floorplan, 1.2 um to either side of the
centre line midway between the slices' clock pins (118.032 to 120.432 um), from the third row
(y 1.35 um) to 1.5 um below the H's centre (y 111.528 um), so that no cell stands under the
blockages. The routing blockages stay as they were. The spine loses 264 um2 of its rows; placement
met setup with 197.3 ps to spare (157.5 ps in run 59). Run 62 routes the top with it.
