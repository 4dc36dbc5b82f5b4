Runs
====

Timing is at SS with ideal clocks and placement parasitics, on the register file's typical view (estimates).
From run 23 on, timing is on propagated clocks: on placement estimates after the tree, on global-route estimates after global route, and on extracted parasitics from the final stage on.
Hold is the worse of SS and FF, marked with the corner. DRC is the router's own count; the kit's deck runs in the sign-off runs (40 to 43).

===  =============  =================  ================  ========  ========  ========  ========  =======  =======================
Run  Level          RTL                Stage reached     WNS (ps)  TNS (ns)  Hold      Overflow  DRC      Cell area
===  =============  =================  ================  ========  ========  ========  ========  =======  =======================
01   message_slice  first slice units  synthesis         not run   not run   not run   not run   not run  7,821 um2, 59,548 cells
02a  message_slice  first slice units  detail placement  -169.9    -446.5    not run   not run   not run  7,969 um2, 63,974 cells
02b  message_slice  second             detail placement  -56.7     -75.1     not run   not run   not run  7,295 um2, 56,538 cells
02c  message_slice  third              detail placement  +18.4     0.0       not run   not run   not run  7,490 um2, 56,930 cells
03   clownfish_gs   third, slice 02c   detail placement  -340.1    -4.9      not run   not run   not run  2,262 um2, 14,251 cells
04   message_slice  RANK_DEPTH 16      global placement  not run   not run   not run   not run   not run  5,598 um2, 39,870 cells
05   message_slice  RANK_DEPTH 16      detail placement  +38.0     0.0       not run   not run   not run  5,000 um2, 37,983 cells
06   clownfish_gs   RANK_DEPTH 16      detail placement  -315.5    -1.3      not run   not run   not run  2,259 um2, 14,213 cells
07   clownfish_gs   RANK_DEPTH 16      detail placement  +110.5    0.0       not run   not run   not run  2,246 um2, 14,063 cells
08   message_slice  RANK_DEPTH 16      detail placement  +38.0     0.0       not run   not run   not run  4,999 um2, 37,975 cells
20   message_slice  third (depth 32)   clock tree        -68.2     -2.4      +4.2 SS   not run   not run  7,790 um2 with 913 hold buffers
21   message_slice  third (depth 32)   global route      -138.8    -155.8    -17 FF    0         not run  as run 20
22   message_slice  third (depth 32)   detailed route    stopped   stopped   not run   0         22,630*  as run 20
23   message_slice  RANK_DEPTH 16      clock tree        +14.4     0.0       +0.5 FF   not run   not run  5,264 um2 with 907 hold buffers
24   message_slice  RANK_DEPTH 16      global route      -15.6     -0.2      +0.3 FF   0         not run  as run 23
25   message_slice  RANK_DEPTH 16      detailed route    lost      lost      not run   0         lost     as run 23
26   message_slice  RANK_DEPTH 16      detailed route    -32.5*    -0.4*     -0.5 FF   0         0        as run 23
27   message_slice  RANK_DEPTH 16      final             -12.0     -0.1      -0.1 FF   0         0        as run 23
28   message_slice  RANK_DEPTH 16      ECO               +4.9      0.0       +3.5 FF   0         0        as run 23, 37 cells to SLVT
30   clownfish_gs   RANK_DEPTH 16      clock tree, hold  +39.2     0.0       +3.0 FF   not run   not run  2,456 um2 with 810 hold buffers
31   clownfish_gs   RANK_DEPTH 16      detailed route    +50.7*    0.0*      +3.0 FF   0         0        2,470 um2 with 945 hold buffers
32   clownfish_gs   RANK_DEPTH 16      final             +74.8     0.0       -2.4 FF   0         0        2,529 um2 with 955 hold buffers
33   clownfish_gs   RANK_DEPTH 16      detailed route    +39.4*    0.0*      +2.8 FF   0         stopped  2,527 um2 with 912 hold buffers
40   message_slice  RANK_DEPTH 16      sign-off (whole)  -12.0     -0.1      +0.7 FF   0         0        final of run 27, OPEN
42   message_slice  RANK_DEPTH 16      sign-off (whole)  +4.9      0.0       +0.7 FF   0         0        final of run 28, OPEN
43   clownfish_gs   RANK_DEPTH 16      sign-off (whole)  +74.8     0.0       -2.4 FF   0         8        final of run 32, FAIL
50   message_slice  register names     synthesis         not run   not run   not run   not run   not run  39,731 cells, rtl pass
51   message_slice  RANK_DEPTH 16      clock tree        -58.4     -0.5      not run   not run   not run  run 27's placement, latest 302.4 ps
52   clownfish_gs   RANK_DEPTH 16      power, IR         +74.8     0.0       -2.4 FF   0         not run  run 32's layout, 108.7 mW, 1.91%
53   message_slice  register names     final, ECO        +4.9      0.0       +6.8 FF   0         0        5,398 um2 with 925 hold buffers
54   clownfish_gs   RANK_DEPTH 16      global route      +70.2*    0.0*      +4.4 FF   0         stopped  2,520 um2 with 1,271 hold buffers
57   message_slice  register names     sign-off (whole)  +4.9      0.0       -33.1 TT  0         0        final of run 53, FAIL on shift hold
58   message_slice  register names     hold ECO, final   +4.7      0.0       +9.4 FF   0         0        74 delay cells, 5,403 um2
59   clownfish_gs   register names     detailed route    +47.8*    0.0*      -4.0 FF   0         10*      2,521 um2 with 758 hold buffers
60   message_slice  register names     sign-off (whole)  +4.7      0.0       +9.4 FF   0         0        final of run 58, PASS
61   clownfish_gs   register names     detailed route    +47.8*    0.0*      -4.0 FF   0         15*      run 59's global route, 9 iterations
62   clownfish_gs   register names     sign-off (whole)  +97.2     0.0       -36.3 SS  0         0        2,524 um2, shift hold and macros FAIL
63   clownfish_gs   register names     sign-off (whole)  +54.2     0.0       +3.0 FF   0         0        2,532 um2 with 947 hold buffers, PASS
64   both           register names     sign-off (whole)  +4.7      0.0       +3.0 FF   0         0        clean make signoff, same figures as 60 and 63
65   message_slice  register names     sign-off (whole)  +14.1     0.0       +9.8 FF   0         0        5,390 um2, utilization 56.31%, PASS
65   clownfish_gs   register names     final stage       +41.9     0.0       +2.5 FF   0         0        H-tree layer rule FAIL (M5 jog), not taken in
66   clownfish_gs   register names     final stage       +40.3     0.0       +3.0 FF   0         0        crossbar on one M6 track, layer rule passes
67   both           register names     sign-off (whole)  +14.1     0.0       +3.0 FF   0         0        clean make signoff, utilization 56.31%, PASS
68   both           register names     sign-off (whole)  +14.1     0.0       +3.0 FF   0         0        slice abstract fixed, top rebuilt, PASS
69   message_slice  grant check        sign-off (whole)  +3.9      0.0       +9.9 FF   0         0        5,476 um2, utilization 57.08%, PASS
69   clownfish_gs   grant check        final stage       +61.5     0.0       +3.5 FF   0         0        H-tree layer check FAIL (crossbar off its M6 track)
69b  clownfish_gs   grant check        final stage       +63.8     0.0       +4.8 FF   0         0        crossbar bands of 2.5 um, 6 shapes below M6, not taken in
70   clownfish_gs   grant check        final stage       +64.5     0.0       +4.8 FF   0         0        H-tree routed first, 0 shapes below M6; clock slew FAIL
71   message_slice  grant check        sign-off (whole)  +3.9      0.0       +9.9 FF   0         0        clean build, utilization 57.08%, PASS
71   clownfish_gs   grant check        sign-off (whole)  +73.5     0.0       +4.6 FF   0         0        leaf buffers moved, slew ECO, PASS
72   message_slice  grant check        sign-off (whole)  +5.4      0.0       +9.8 FF   0         0        area recovery, utilization 56.87%, PASS
72a  clownfish_gs   grant check        final stage       +47.6     0.0       +4.4 FF   0         0        slew ECO left chain 11 undriven; check-scan-top FAIL
72   clownfish_gs   grant check        sign-off (whole)  +32.0     0.0       +3.5 FF   0         0        slew ECO's driver rule, PASS
73   message_slice  grant check        sign-off (whole)  +5.4      0.0       +9.8 FF   0         0        clean make signoff, same layout as run 72, PASS
73   clownfish_gs   grant check        sign-off (whole)  +32.0     0.0       +3.5 FF   0         0        clean make signoff, same layout as run 72, PASS; release 1.2
74   clownfish_gs   grant check        global route      +48.3     0.0       +3.7 FF   0         not run  run 73's placed top, tree by quarter, shift-mode hold at the hold stage
75   clownfish_gs   release 1.3        final stage       +32.0     0.0       +4.3 FF   0         0        on run 73's slice views; the H's check stopped the final stage (2 shapes below M6)
75c  clownfish_gs   release 1.3        final stage       +33.8     0.0       +3.4 FF   0         0        on run 73's slice views; H mirrored, flat skew 39.6 ps SS, port skew 7.8 ps
76   message_slice  release 1.3        sign-off (whole)  +22.0     0.0       +9.9 FF   0         0        5,461.9 um2 with spares, 56.96%; FAIL: bench not built, views not renewed
77   message_slice  grant check        global route      +21.5     0.0       +0.7 FF   0         not run  run 73's placement: tree-stage estimates, repairs at global route, area recovery
78   both           grant check        metal ECO trials  +47.6     0.0       +4.4 FF   0         0        run 73's databases with test spares; top's figures, the slice's +5.4 and +9.3 FF
79   clownfish_gs   metal trial        sign-off (trial)  +34.6     0.0       +4.4 FF   0         0        run 75's top, metal ECO (one NOR2 spare, revision 4), 11 trial checks pass
80a  clownfish_gs   release 1.3        final stage       +28.2     0.0       +2.9 FF   0         0        on run 76's slice; the H's check stopped the final stage (2 M5 shapes)
80   clownfish_gs   release 1.3        final stage       +28.2     0.0       +2.9 FF   0         0        crossbar's M5 held for the H's pass, 0 shapes; views committed
80   message_slice  metal trial        sign-off (trial)  +22.0     0.0       +9.5 FF   0         0        run 76's slice, 4 spares, 12 trial checks pass
80   clownfish_gs   metal trial        sign-off (trial)  +21.4     0.0       +2.9 FF   0         0        run 80's top, 1 spare and revision 4, 12 trial checks pass
81   message_slice  release 1.3        sign-off (whole)  +22.0     0.0       +9.9 FF   0         0        clean make signoff, same layout as run 76, PASS; 56.96%
81   clownfish_gs   release 1.3        sign-off (whole)  +20.9     0.0       +2.9 FF   0         0        clean make signoff, same layout as run 80, PASS; release 1.3
82   message_slice  release 1.3        sign-off (whole)  +22.0     0.0       +9.9 FF   0         0        clean make signoff of e4d41b0, same layout as run 81, PASS
82   clownfish_gs   release 1.3        sign-off (whole)  +20.9     0.0       +2.9 FF   0         0        clean make signoff of e4d41b0, same layout as run 81, PASS
83   message_slice  1.4 comb. clear    final stage       -361.5    not read  not read  0         0        combinational clear on run 82's base copy; build lost
85   message_slice  release 1.4        sign-off (whole)  +21.9     0.0       +9.8 FF   0         0        metal ECO on the rebuilt base; FAIL: slew, 100 pins
85   clownfish_gs   release 1.4        sign-off (whole)  +17.4     0.0       +2.9 FF   0         0        metal ECO on the rebuilt top; FAIL on levels alone (the slice's)
86   message_slice  1.4 second form    final stage       +21.7     0.0       +8.3 FF   0         0        run 85's base copy; 4 pins over the slew limit by 2.3 ps at most
88   message_slice  release 1.5        sign-off (whole)  +24.1     0.0       +9.7 FF   0         0        intake threshold 11; PASS, also release; 56.37%; 5,397 um2
88   clownfish_gs   release 1.5        sign-off (whole)  +62.5     0.0       +4.2 FF   0         0        PASS; release: first run failed record alone (beside), second PASS
89   message_slice  release 1.5        sign-off (whole)  +24.1     0.0       +9.7 FF   0         0        one clean make signoff of 82a65b0 with the release bars; run 88's layout, PASS
89   clownfish_gs   release 1.5        sign-off (whole)  +62.5     0.0       +4.2 FF   0         0        one clean make signoff of 82a65b0 with the release bars; run 88's layout, PASS
===  =============  =================  ================  ========  ========  ========  ========  =======  =======================

Cell areas of the slice include the three macros at synthesis and leave them out after placement.
The top's failing endpoints in runs 03 and 06 are all on ``scan_en`` (run records 03 and 06).

Runs 20 to 22 tried the back-end stages on run 02c's database, which still held the slice at ``RANK_DEPTH`` 32, so they give no figure for the current design.
Hold in runs 20 and 21 is the worst of SS and FF as marked; run 22 was stopped 70% through the router's first pass, and its violation count (marked with an asterisk) is that pass's, not a final DRC count.
The DRC count of a sign-off run is the kit deck's, in the rules that it judges. Runs 41 (stopped) and 44 (the project's own checks) have records but no row.
Top runs with an asterisk give their global route's timing. Run 32's final row is its layout timed on the routed slice's views; run 33, on those views from the tree on, was stopped in detailed routing.
Run 25 routed clean and was lost at the fill that followed (run record 25). The timing of run 26 (asterisks) is that of its layer-balanced global route; run 27 gives its extracted figures.
Run 59's DRC count (asterisk) is its router's markers at the 53rd iteration, where the run was stopped as not converging, and its timing is that of its global route.
Runs 55 and 56 (list checks, hand-off set) have records but no row.
Run 61's DRC count (asterisk) is its router's markers after nine iterations, stopped there to write them out, and its timing is run 59's global route.
Run 62's figures are the flow's final stage's, except its hold, which is sign-off's in the shift mode; run 63's are sign-off's.
Run 64's WNS is the slice's and its hold the top's, both sign-off's; each level's figures equal those of runs 60 and 63. Run 65's top row and run 66 give the flow's final-stage figures.
Runs 67 and 68: WNS is the slice's and hold the top's, both sign-off's; run 68 is release 1.1's build, run 67's check-handoff failed 1 of 19.
Run 69: the slice's figures are sign-off's; the top's rows give the flow's final-stage figures, since the stage stopped on its H-tree layer check and wrote no final database.
Run 70 gives the flow's final-stage figures; its sign-off preview (``signoff run --only``) failed the clock slew at nine register clock pins (run record 70).
Run 71's figures are sign-off's at each level. Run 72's are sign-off's, except row 72a, its first top, whose figures are its final stage's; run 73, one clean ``make signoff`` that built the same layouts as run 72, is release 1.2's build.
Run 74 gives the global route's figures of run 73's placed top with the tree by quarter; nothing after it ran.
Run 75 gives the top's final-stage figures before its H check stopped it, on release 1.2's slice views. Run 76's row is the slice's sign-off, which failed on its bench file list and on the views that were not renewed (run record 76).
Run 77 studied the slice's stages before routing on run 73's placement; its hold is the functional mode's at FF on the global routes. Run 78's rows are trials of the ECO stages on copies of run 73's databases, and run 79's the top's metal ECO trial on run 75's top, by sign-off's slack check.
Run 79 gives sign-off's figures from the top's metal ECO trial configuration, run with ``--only`` on the checks that apply to a metal change (run record 79).
Run 88's rows are release 1.5's recorded sign-off runs, whose steps ran one at a time with the views committed between them. Run 89 is one clean ``make signoff`` with the release bars, which built run 88's layouts byte for byte. Run 83's row is its final stage's; its build and run 84's (a base rebuild) were lost with the machine. Run 85 rebuilt release 1.3's base and made release 1.4's first form at both levels, with sign-off's figures; run 86's row is the slice's second form at its final stage.
Run 80a is the top's first build on run 76's slice and run 80 its second from the detailed route on; run 80's trial rows are sign-off's trial configurations on copies of run 76's slice and run 80's top. Run 81 is release 1.3's first build, one clean ``make signoff`` of c195fb9, with the figures of its recorded sign-off runs; run 82, the same build from the landed commit e4d41b0 with every figure the same, is release 1.3's build.
