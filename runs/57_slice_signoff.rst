Run 57: whole sign-off run of the rebuilt slice
===============================================

Database: the final slice of run 53 (commit 13ec119 in the clean checkout), ``make signoff-slice``
with ``--record``, four cores, 34 minutes.

Every check but slack passed, rtl among them: the next states of all registers are proved equal
to the RTL now that synthesis keeps the array elements' names (run 50), and every port that
switches has its buffer. The shift mode missed hold at every corner on two scan inputs.

::

  PASS  rtl          6 of 6 items passed, 932 s
  PASS  electrical   13 of 13 items passed, 1217 s
  FAIL  slack        33 of 36 items passed, 1218 s
        fail hold/shift/SS: -0.031941 ns (at least 0), scan_in[1] to u_registers.g_counter[3].count[11]$_SDFFE_PP0P_/SI; 2 of 9726 endpoints miss
        fail hold/shift/FF: -0.03211 ns (at least 0), scan_in[1] to u_registers.g_counter[3].count[11]$_SDFFE_PP0P_/SI; 3 of 9726 endpoints miss
  SIGNOFF FAIL message_slice (not signed off): 27 passed; failed: slack

The input delay of ``scan_in[1]`` counts from the register nearest the mean clock arrival
(256 ps at SS), and its chain head sits behind the counter's clock gate, whose branch arrives at
290 ps; a port buffer and a short wire do not cover the difference. The flow's shift-mode hold
repair never saw the path: OpenSTA passes no rising edge through a clock gate whose SE input is
held at 1, as ``scan_en`` is in the shift mode, so every register behind the 40 gates was untimed
there, while sign-off times them. A hold ECO on the routed database now times the shift mode with
the case analysis on ``scan_en`` lifted and puts delay cells before the short endpoints (run 58).
The same blind spot stands in the clock-tree stage's shift-mode repair, which a later rebuild
should correct at the cause.

=======================  ===============  ===============
Figure                   run 42           run 57
=======================  ===============  ===============
verdict                  OPEN (25 pass)   FAIL (27 pass)
rtl                      618 differ       pass
port buffers             12 missing       pass
setup at SS              +4.9 ps          +4.9 ps
hold, func               +0.7 ps FF       pass
hold, shift              pass             -33.1 ps TT
power                    26.7 mW          26.71 mW
cell area                5,263.9 um2      5,398.4 um2
synthesized cells        39,867           39,728
=======================  ===============  ===============
