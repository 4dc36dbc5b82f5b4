Top: first floorplan and placement
==================================

``clownfish_gs`` with its four slices placed from the abstract of the placed slice (run 02, third RTL), through synthesis, floorplan, grid, scan, global and detailed placement.
Commands: ``make top-synth`` (1 min 7 s), then ``make top-place`` (about 8 minutes at 8 threads).

Synthesis
---------

The top's own logic came to 14,244 cells with 3,361 flops and 2,001 um2, the four slices being black boxes.
Yosys writes the slice's default parameter on each black-box instance, which OpenSTA's reader rejects::

    [ERROR STA-0171] .../clownfish_gs/base/1_2_yosys.v line 90298, syntax error

The floorplan reads a run-time copy of the netlist without it.

Floorplan and grid
------------------

Placing the slices outside a core that covered only the spine failed::

    [ERROR IFP-0002] g_slice\[0\].u_slice (138.240um, 108.000um) does not fit in the core area

The core now spans the die and the rows are rebuilt only in the spine, two rows short of each end, after pdngen had stopped at the die's edge::

    [ERROR PDN-0179] Unable to repair all channels.

The die is 307.58 x 226.26 um, and both supplies are one connected grid from M1 to M9.

Placement
---------

The first placement had the same fault as the slice's first run: ``scan_en`` strung into one chain, here about 70 buffers deep, with -2,302.8 ps at a spine register's ``SE``.
``repair_timing`` then stopped at the core's utilization, because the core includes the slices::

    [ERROR RSZ-0025] max utilization reached.

With a fanout limit in the flow and a utilization limit for repair of 95% at the top, the run ended at::

    placed: 14251 cells, 2261.9 um2, LVT 4553, RVT 8124, SLVT 1574 (11.0%)
    placed: worst slack -340.1 ps, total negative slack -4871.4 ps

Every one of the 183 failing endpoints is on ``scan_en``.
The worst four are the slices' ``scan_en`` pins, where the slice's timing model asks for arrival 729.5 ps before the edge (the slice's own fanout of ``scan_en``), while the top's port budget of 560 ps leaves it 356.5 ps.
The rest are spine flops' ``SE`` pins at -29 ps, behind the placer's buffer chains.
No functional path fails at the top at this stage.

The budgets of ``scan_en`` across the two levels do not add up: the top's 560 ps, the spine's distribution of about 130 ps and the slice's internal fanout of about 450 ps exceed the 1,086 ps that the clock leaves.
This is listed as open in the final report of this work: either a scan enable tree in each slice that meets a larger slice budget, or a specified treatment of ``scan_en`` in the functional mode.

The floorplan check passed on the placed top (4 slices, 4 chains, 3,361 scan flops).
Hold and routing were not run.
