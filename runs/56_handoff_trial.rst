Run 56: the hand-off set on the previous build
==============================================

Database: the final databases of runs 28 (slice) and 32 (top), with the top's views written in a
folder of their own; ``make handoff-files``, ``check-handoff`` and ``check-handoff-fails``.

The SDCs of both levels asked the sign-off package for the mean clock arrival. The hand-off
copies are written on the final database, with each query resolved to a reference pin at the
register nearest the mean at both corners and the slice's budgets written in place. The top's
typical view needed the slice's typical Liberty, which the top's settings did not list, and a
corner without its own SPEF.

::

  HANDOFF CHECK PASS: 19 of 19 passed
  [WARNING STA-0366] port 'hdr_vaild' not found.    (check-handoff-fails, planted)

=======================================  =============================================
Item                                     Result
=======================================  =============================================
make handoff-files                       303 s
check-handoff                            19 of 19 passed, 131 s
check-handoff-fails                      5 of 5 planted faults found, 126 s
reference register, slice func (SS/FF)   ``u_update_engine.s2_packet[7]``, mean 274.0 / 157.5 ps
reference register, top func (SS/FF)     ``u_header_distributor.g_slice[0].length[17]``, mean 575.2 / 347.4 ps
slice LEF                                305 signal pins on the west edge on M4, supply on M5, obstructions M1 to M5
top LEF                                  374 signal pins on the south and north edges on M5, supply M6 to M9
top GDS                                  the slice placed 4 times, equal to the slice's GDS
=======================================  =============================================

The netlist-link and slice-count failures were not planted. GDS files are opened in KLayout only,
since this OpenROAD has no GDS reader. Drivers without a load (375 in the slice, 273 at the top)
are left out of the parasitics check.
