Run 53: the slice rebuilt from a clean checkout
===============================================

Checkout: a clean clone, ``make slice-backend`` at commit 962d3a2; the placement stage failed its
timing (below) and the chain was restarted at commit 1dcdb64, which changed only the placement
stage, so synthesis, floorplan, grid, scan and global placement were kept. Eight threads a stage.

The first placement missed setup by 591.7 ps at the register files' read enables, with a 12 ns
slew on ``u_state.read_enable_safe``. Since the functional constraints hold ``scan_en`` low, the
resizer left its net alone, and 4,776 scan flops and the enables' gating saw a 47 ns slew. The
earlier placements (runs 05 and 08) had their tree from a global placement made before that case
analysis. The first electrical repair now runs with the case analysis on ``scan_en`` and
``test_mode`` lifted (502 buffers on the two nets), and the port buffers follow it.

After global route the ten worst setup paths all end at the slot flags' clock gates
(``u_slot_flags.g_group[*].u_ranked_gate.u_icg/ENA``), from the ranked list's keys and the update
engine's remaining count. The gates take their clock at 195.7 ps against 326.5 ps at the launching
register, since the tree builder puts the 40 gates a gate and a short subtree ahead of their
registers, and the gating check costs another 66.7 ps. These paths improved with extraction, and
25 threshold swaps on the routed database closed them.

::

  placed: worst slack 64.4 ps, total negative slack 0.0 ps
  global_route: slow setup worst slack -27.7 ps, total negative slack -167.5 ps
  eco_before: slow setup worst slack -18.0 ps, total negative slack -105.4 ps
  eco: round 1, 82 cells on failing paths, 25 to SLVT
  final: slow setup worst slack 4.9 ps, total negative slack 0.0 ps
  final: fast hold worst slack 6.8 ps, total negative slack 0.0 ps
  final: clk slow insertion mean 275.3 ps, earliest 261.1 ps, latest 287.5 ps, 4623 registers

=============================  ==================  ==================
Figure                         runs 08 to 28       run 53
=============================  ==================  ==================
synthesized cells              39,867              39,731
placed setup (SS)              +38.0 ps            +64.4 ps
setup at global route (SS)     -15.6 ps            -27.7 ps
setup extracted, before ECO    -12.0 ps            -18.0 ps
threshold swaps                37                  25
setup after ECO (SS)           +4.9 ps             +4.9 ps
hold (SS / FF)                 +21.1 / +3.5 ps     +20.7 / +6.8 ps
insertion at SS, latest        307.6 ps            287.5 ps
insertion at SS, mean          274.0 ps            275.3 ps
hold buffers                   907 (1.76%)         925 (1.75%)
cell area after the tree       5,264 um2           5,398 um2
router markers                 0                   0
=============================  ==================  ==================

==================================  ==========
Stage                               Wall time
==================================  ==========
synthesis                           3 min 0 s
floorplan, grid, scan swap          1 min 5 s
global placement                    8 min 10 s
detailed placement and repair       1 min 47 s
clock tree, setup and hold repair   9 min 50 s
global route                        5 min 15 s
detailed route and fill             66 min 0 s
ECO                                 2 min 45 s
final, GDS and views                6 min 0 s
==================================  ==========

The cell area grew by 134 um2 (2.5%): 302 port buffers, the 502 buffers on the test controls and
the three register files' leaf buffers. At the fixed outline of 103.68 x 108 um this is more than
the 56% utilization allows (check-shares, run 60). The ECO stage ran a second time after a change
of its scripts that kept its function, and gave the same 25 swaps.
