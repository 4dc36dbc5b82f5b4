# Clownfish-GS

Clownfish-GS is the receive-side NACK coalescer and pull-grant scheduler of one 400G port of a transport NIC, built in ASAP7 for 892.86 MHz.
It takes one packet header per cycle from the receive parser, records each message's arrivals in a 128-packet loss window, merges trimmed packets into retransmit requests of up to 16 packets, and grants senders permission to send, the message with the fewest remaining bytes first, within a budget of one bandwidth-delay product.
Everything it asks of a sender leaves as a 64-bit credit to the transmit scheduler.
The top level `clownfish_gs` holds the spine logic and four copies of the hardened partition `message_slice`, each with 128 message slots and three 128x64 register-file macros.

![clownfish_gs after routing in run 32, on the earlier H-tree: the four slices (dark grey) around the vertical spine, spine registers blue and logic green, ports red at the spine's ends](doc/images/clownfish_gs_routed.png)

The design is **not signed off**.
Both levels were rebuilt from a clean checkout in this release build: the slice to GDS and sign-off, which it passes, and the top through global route, with a detailed route that did not converge. The open items stand in `signoff/pending` and in the table below.
The RTL is frozen at commit 3f70b64; since then only the ranked list's simulation checks changed (commit 571b786, armed by the slice's reset), and no logic.

## Targets and results

Figures from the release build in a clean checkout (runs 53 to 60, built at commits 962d3a2 to 56c9249), unless the run column names an earlier run.

| Target | Bound | Measured | Run |
|---|---|---|---|
| header rate, sustained | 1.0 per cycle | 1.0 | slice bench and gatesim on the slice's synthesized and final netlists, run 60; top gatesim on run 43's netlists, run 55 |
| credit rate, sustained | 1.0 per cycle | 1.0 | as above |
| trimmed header to retransmit request | 12 cycles | 10 | as above |
| cells per slice | about 24,000 (`RANK_DEPTH` 16 to 48) | 39,728 synthesized, 41,022 placed after routing, at `RANK_DEPTH` 16 | run 60 |
| cells at the top | about 14,000 | 14,579 placed before the tree (spine only) | run 59 |
| slice setup and hold, SS and FF, extracted, both modes | met | setup +4.7 ps, hold +9.4 ps; SIGNOFF PASS | run 60 |
| top setup and hold, extracted | met | not measured on the rebuilt top; +47.8 ps setup and -4.0 ps hold at FF at its global route | run 59 |
| flat setup and hold, both modes, SS and FF | met | not measured on the rebuilt design | pending |
| insertion delay | 595 ps | 443.4 ps to the latest slice register at SS (taps at global route, slice extracted) | runs 58 and 59 |
| flat skew | 100 ps | 80.6 ps SS, 38.1 ps FF (top at global route and after the tree) | run 59 |
| tap arrival spread | 20 ps | 0.9 ps SS, 0.7 ps FF | run 59 |
| H-tree regenerated from the placed database | same tree | the same 751 cells at the same places, same figures, in a second build | run 59 |
| hold buffers | under 8% of cell area | 1.83% slice, 3.07% top | run 60 (`check-shares`), run 59 |
| SLVT share of cells | 35% or less | 15.28% slice | run 60 (`check-shares`) |
| slice utilization | 56% | 58.50% of the core (cells, taps and macros) | run 60, open |
| slice outline | at most 11,200 um2 | 103.68 x 108 um, 11,197 um2 | run 60 |
| die | at most 54,400 um2 | 238.46 x 226.26 um, 53,954 um2 | run 43 floorplan, unchanged in run 59 |
| channel between slices | 12 um or less | 10.03 um | run 44, same floorplan in run 59 |
| static IR drop | 1% slice, 2% top | slice 0.33%; top 1.91% with the slices' power, on run 43's layout | run 60, run 52 |
| power at the workload | none | 26.71 mW a slice (estimate: register files from a typical view) | run 60 |
| scan shift through every chain | all chains | slice: 8 chains pass | run 60 (`check-scan`) |
| four-state reset | no unknown control output | pass on both levels' RTL and the slice's netlist | run 60 (`check-reset-x`) |
| mutants caught | 85% overall, 70% in control | 29 of 30 and 20 of 20 at each level | run 60 (slice), CI trial (both levels) |
| coverage | 90% of lines and branches | 100% and 100% at each level (top 972 lines and 326 branches, slice 729 and 229), one expression excluded with its reason | run 60 (slice), CI trial (both levels) |

Figures that rest on the register-file macro (its timing, power and the IR drop that follows) are estimates, because the kit gives it a single typical view.
That covers the macro's timing at every corner, which the constraints derate by 10% instead of 5%, its power, for which the specification counts 1.5 mW for each of the twelve macros on top of the view's own, and the static IR drop that follows.
`runs/table.rst` lists every run, and `runs/` keeps a record of each run that decided something.

## Closed and open

Closed in this release build: the slice is signed off (run 60, and the release bars in a second whole run, SIGNOFF PASS with 28 checks on a clean checkout, rtl proved register by register now that synthesis keeps the array elements' names, every port buffered), and the H-tree script rebuilds the same tree from the placed top.
The top's ports have their buffers, its H-tree's nets have an allowed width and routing blockages meant to hold them on M6 and M7, and its taps meet the insertion budget with about 150 ps to spare at global route; none of this has been judged on a routed top yet.

Open, each in `signoff/pending` with its figure:

- The rebuilt top's detailed route did not converge (10 M2 and M3 shorts at the 53rd iteration, run 59), so the top has no final database in this build, and its whole sign-off run, the flat timing, the final H-tree layer report and the top's hand-off views did not run on it. The last whole top run is run 43, on the earlier tree.
- The slice's utilization is 58.50% against 56% within a point; the die-area goal fixes the outline.
- `signoff run --release` passed at the slice (SIGNOFF PASS, 29 checks, its figures within 2% of run 60's record); it did not run at the top.

The release notes are in `doc/release.rst`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `clownfish_gs.sv` and `message_slice.sv` are the two levels |
| `models/` | behavioural model of the `fakeregfile_128x64` macro with the LEF's pins |
| `tb/` | self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the message protocol and of the slot pipeline |
| `flow/` | ORFS synthesis set-up, SDCs by mode, and the project's own floorplan, grid, scan and placement stages; `flow/backend/` the slice's clock tree, routing, ECO, final and view stages; `flow/backend_top/` the top's H-tree, hold, routing, ECO and final stages; `flow/handoff/` the hand-off set and its read-back |
| `signoff/` | sign-off configurations, the locked limits and the open items (`pending`) |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift at both levels, four-state reset, flat timing and clock targets, layout shares, layout picture |
| `doc/` | the specification (reStructuredText), starting at `doc/index.rst` |
| `runs/` | the run table and run records |
| `tests/cases/` | inputs that the project's checks must reject |

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout's Python module (`$PYTHON_EXE`).
`make model` also needs `rumur` (Debian package).

## Test

```
make -j 3 test
```

This runs `signoff run --only lock,design,bench,coverage,mutants` on both levels side by side, the slice through global placement with checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, `signoff run --early` on both levels, the floorplan and scan target check with its failing case, and the four-state reset check.
CI runs it from `.ci/run` on a clean checkout.

Other targets: `make slice-place` and `make top-place` (the flow through detailed placement), `make slice-backend` and `make top-backend` (clock trees, routing, ECOs, GDS and views), `make top-htree-repeat` (the H-tree built a second time from the same placed database and compared), `make handoff` (both levels, then `make handoff-files`, which gathers the views for integration in `build/handoff` with stand-alone SDCs and budget files), `make check-handoff` (reads the hand-off set back; `check-handoff-fails` must see it fail), `make signoff` (both levels from a clean checkout to GDS, the slice's whole sign-off run beside the top's back end, the hand-off set, the top's whole run, `make check-signoff` and `make check-handoff`; `SIGNOFF_FLAGS="--record"` or `"--release"` go to both runs), `make check-signoff` (the project's own checks: scan shift at both levels, four-state reset, flat timing, clock targets, hold-buffer and SLVT shares, utilization and channels, each with a `-bad` target that must see it fail), `make check-list-assertions` and its `-bad` twin (the ranked list's checks from a random start and on a broken list, 17 minutes each), `make model` and `make bench`.
`make signoff` has not run end to end: the release build ran its targets step by step in a clean checkout (runs 53 to 60) and ended at the top's detailed route.
Where `signoff` cannot measure a target, the own check stands in: flat timing across the levels, insertion delay, flat skew and tap spread, the shares and the scan shift. No SDC limits the slew on clock paths, so no clock-pin slew script is needed.
