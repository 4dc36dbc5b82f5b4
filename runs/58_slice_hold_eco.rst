Run 58: shift-mode hold ECO on the routed slice
===============================================

Database: ``08_route_eco.odb`` of run 53 and the ECO stage's extraction, ``flow/backend/hold_eco.tcl``
(commit 56c9249) with the fast corner alone, eight threads; then the final stage and the views.

Run 57 found the shift mode short of hold on the scan inputs into chain heads behind clock gates.
The stage reads the shift-mode constraints after the routed parasitics, so that the mean arrival
from which the port delays count is the one that sign-off sees, and lifts the case analysis on
``scan_en``, without which OpenSTA leaves the gated registers untimed. Each endpoint under 10 ps
gets a delay cell beside it (the smallest of ``HB1xp67`` to ``HB4xp67`` that clears the margin),
only the new cells are legalized, and the changed nets are routed again incrementally.

::

  hold_eco: fast hold worst slack -33.3 ps
  hold_eco: 74 endpoints under 10 ps
  hold_eco: u_registers.g_counter[3].count[11]$_SDFFE_PP0P_/SI gets HB4xp67_ASAP7_75t_R, slack 11.6 ps before the new wires
  Completing 100% with 0 violations.
  final: slow setup worst slack 4.7 ps, total negative slack 0.0 ps
  final: fast hold worst slack 9.4 ps, total negative slack 0.0 ps

====================================  ==============  ==============
Figure                                run 53          run 58
====================================  ==============  ==============
shift hold at FF (flow, gates timed)  -33.3 ps        +7.0 ps or more before the new wires
delay cells added                     0               74 (71 HB1, 3 HB4)
func setup at SS                      +4.9 ps         +4.7 ps
func hold at FF                       +6.8 ps         +9.4 ps
router markers                        0               0
wall time                             not run         40 min (detailed route 35 min)
====================================  ==============  ==============

The detailed router took its first pass over the whole block (262 markers) before it settled,
so the stage costs most of a detailed route. The endpoints with no gate on their clock were
already met in the sign-off run; the lifted case analysis also times their D paths, so some of
the 74 cells serve paths that the shift mode does not use. The slice's whole run on this
database is run 59.
