Run 60: whole sign-off run of the slice after the hold ECO
==========================================================

Database: the final slice of run 58 in the clean checkout (commit 56c9249), ``make signoff-slice``
with ``--record``, four cores, 30 minutes. The project's own checks of the slice ran on the same
database.

::

  PASS  rtl          6 of 6 items passed, 1005 s
  PASS  slack        36 of 36 items passed, 756 s
  PASS  drc          3 of 3 items passed, 1656 s
  PASS  gatesim      24 of 24 items passed, 1672 s
  SIGNOFF PASS message_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===============================  =====================  =====================
Figure                           run 57                 run 60
===============================  =====================  =====================
verdict                          FAIL (slack)           PASS, 28 checks
setup at SS                      +4.9 ps                +4.7 ps
hold, worst mode and corner      -33.1 ps (shift, TT)   +9.4 ps (func, FF)
placed cells                     not kept               41,022
cell area                        5,398.4 um2            5,402.8 um2
utilization (sign-off)           not kept               58.50%
power                            26.71 mW               26.71 mW
IR drop                          not read               0.33% (VSS, 2.3 mV)
mutants                          29 of 30, 20 of 20     29 of 30, 20 of 20
coverage                         100% and 100%          100% and 100%
===============================  =====================  =====================

Own checks on this database: ``check-scan`` passed (eight chains, 660 or 661 flops on ``clk`` and
106 on ``ring_clk``, 200 pattern bits seen through each), ``check-reset-x`` passed on the RTL of
both levels and on the slice's netlist, and ``check-shares`` read hold buffers 1.83% of cell area,
SLVT 15.28% of cells and utilization 58.50% against 56% within a point, which fails.

The worst drop sits at the new macro clock buffer beside the state word's register file. The
clock tree's port skew at SS was 11.5 ps against 56 ps.

A second whole run on the same database with ``--release`` (own output folder, 31 minutes) applied
the release bars and compared the figures with this run's record:

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS message_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
