Run 63: the top rebuilt on the routed slice, and the release sign-off runs of both levels
=========================================================================================

Checkout: a clean clone at commit 32145f2, with the routed slice of runs 53 and 58 copied in from
the release build (its stages unchanged since). ``make top-backend`` floorplanned the top on the
routed slice's views (run 62's fix for ``macros``) and ran it to the ECO stage there; at commit
9702ec6 the same target ran the new shift-mode hold ECO, the final stage and the GDS. Then
``make top-views handoff-slice-files handoff-top-files``, the top's views committed (commit
19d5b82), and at that commit:

* ``make signoff-top SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``: 15:05 to 15:34,
* ``make check-signoff`` and ``make check-handoff`` beside it: 15:05 to 15:19,
* ``signoff run signoff/message_slice.toml --release -j 4``: 15:05 to 15:33,
* ``signoff run signoff/clownfish_gs.toml --release -j 10`` on the record just written: 15:38 to 16:03.

The slice's whole run with its committed views under ``[[rebuilt]]`` ran before, at commit d56ab60
in the release build: SIGNOFF PASS, 30 checks, 13:29 to 14:01 (release build).

::

  placed: worst slack 69.3 ps, total negative slack 0.0 ps
  [INFO DRT-0199]   Number of violations = 0.      (7th iteration)
  eco: 1 cells slower
  hold_eco: fast hold worst slack -26.6 ps
  hold_eco: 118 endpoints under 10 ps
  final: 0 shapes of the H below M6 away from its pins
  final: slow setup worst slack 51.8 ps, total negative slack 0.0 ps
  final: fast hold worst slack 3.0 ps, total negative slack 0.0 ps
  SIGNOFF PASS clownfish_gs: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS message_slice: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)
  SIGNOFF PASS clownfish_gs: 31 passed; not applicable: frozen, antenna, faults            (--release)
  HANDOFF CHECK PASS: 19 of 19 passed

The placement reads its worst slack at 69.3 ps on the routed slice's views, against 197.3 ps on
the placed slice's abstract (run 62): the routed slice's ports carry their real delays. The hold
ECO gave 118 endpoints a delay cell (115 ``HB1xp67``, 2 ``HB3xp67``, 1 ``HB4xp67``), and its
incremental route ended clean in 4 min.

============================================  ==================  ==================
Figure (sign-off unless marked)               run 62              run 63
============================================  ==================  ==================
macros                                        6 of 7              7 of 7
setup, functional, SS                         +97.2 ps (flow)     +54.2 ps
hold, functional, FF                          +1.4 ps (flow)      +3.0 ps
hold, shift, SS / FF                          -36.3 / -28.1 ps    +17.6 / +3.0 ps
DRC (kit deck) / router markers               not run / 0         0 / 0
clock latency, skew, port skew (clk, SS)      not run             398.4 ps, 39.4 ps, 19.5 ps
clock-pin slew                                not run             36.2 ps
static IR drop                                not run             1.91%, 108.74 mW
placed cells (spine), cell area               not run             16,298, 2,531.7 um2
wire                                          155,675 um (flow)   155,967 um
mutants caught, control mutants               not run             96.7%, 100%
============================================  ==================  ==================

``make check-signoff`` on the same databases:

::

  pass check-scan, pass check-scan-top, pass check-reset-x
  pass func   SS   setup_wns                    4.7 ps
  pass func   FF   hold_wns                     3.0 ps
  pass shift  SS   hold_wns                    17.6 ps
  pass shift  FF   hold_wns                     3.0 ps
  pass check-flat-timing
  pass func   SS   insertion_delay            450.8 ps (limit at most 595.0 ps)
  pass func   SS   skew                        41.7 ps (limit at most 100.0 ps)
  pass func   SS   tap_spread                   2.7 ps (limit at most 20.0 ps)
  pass func   FF   insertion_delay            269.2 ps
  pass func   FF   skew                        27.4 ps
  pass func   FF   tap_spread                   1.9 ps
  pass check-clock-targets
  pass clownfish_gs  hold_buffer_area       3.62 %
  pass clownfish_gs  slvt_cells             9.92 %
  FAIL message_slice utilization           58.50 % (within 1.00 of 56.00 %)
  FAIL check-shares

The flat worst setup (4.7 ps) is the slice's own, inside ``u_rank_list``; the slice's sign-off run
reads the same. Only the slice's utilization misses, as it did in run 60; it stays in
``signoff/pending``.

``runs/signoff.csv`` holds the top's figures of this ``--record`` run and the slice's of run 60.
Each level's ``--release`` run compared its figures with them: 18 of 18 within 2% at each level.
