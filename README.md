# Clownfish-GS

Clownfish-GS is the receive-side NACK coalescer and pull-grant scheduler of one 400G port of a transport NIC, built in ASAP7 for 892.86 MHz.
It takes one packet header per cycle from the receive parser, records each message's arrivals in a 128-packet loss window, merges trimmed packets into retransmit requests of up to 16 packets, and grants senders permission to send, the message with the fewest remaining bytes first, within a budget of one bandwidth-delay product.
Everything it asks of a sender leaves as a 64-bit credit to the transmit scheduler.
The top level `clownfish_gs` holds the spine logic and four copies of the hardened partition `message_slice`, each with 128 message slots and three 128x64 register-file macros.

![clownfish_gs after routing in run 88: the four slices (dark grey) around the vertical spine, spine registers blue and logic green, the 16 spare cell groups orange, the channels and the strip kept free under the H-tree's trunk hatched, ports red at the spine's ends](doc/images/clownfish_gs_routed.png)

The current release is 1.5 (release notes in `doc/release.rst`), built from commit b51c5b5 by run 88 (`runs/88_release_1_5.rst`), whose steps of `make signoff SIGNOFF_FLAGS=--record` ran one at a time with the text views committed between them.
Run 89 (`runs/89_release_1_5_clean.rst`) then ran `make signoff SIGNOFF_FLAGS=--release NUM_CORES=8 SIGNOFF_CORES=4` as one command from a clean checkout of commit 82a65b0, which has the same build inputs, and built run 88's layouts byte for byte in 2 h 43 min.
`message_slice` and `clownfish_gs` are SIGNOFF PASS in that run with the release bars (30 and 31 checks, every recorded figure within its bar), `make check-signoff` passes all six of the project's checks and `make check-handoff` 19 of 19.
Release 1.5 mends a defect of the slice: a header in the fourth cycle after `intake_ready` was last high, with the spine's queues full, could overwrite a queued retransmit request, so that one request was lost and another sent twice. A slice now raises `intake_ready` only with at most 5 entries in each queue, and `BLOCK_ID` reads revision 5.
Release 1.4, a metal revision of release 1.3 with write-clear counters, was not released (earlier metal changes, below).

## Earlier metal changes

Two sets of files in the tree are written against release 1.3's base netlists and run only at an earlier commit, outside the build and CI:

- Release 1.4's write-clear change, which was built and judged but not released (release notes, release 1.4): `eco/` (the RTL and bench patches, each level's netlist change and its generator, the hand-made mutants and the make targets `eco/eco.mk` and `eco/bench.mk`), `signoff/message_slice_1_4.toml`, `signoff/clownfish_gs_1_4.toml` and the text views in `handoff/release_1_4/`. They run at commit edb58bb, with `-include eco/eco.mk` in the `Makefile` there (run records 85 and 86).
- Release 1.3's metal-only ECO trials: `flow/backend/metal_trial.mk`, `tests/cases/metal_trial_*` and `signoff/*_metal_trial.toml`. They run at commit e4d41b0 (run record 80).

The metal ECO stage itself (`make slice-metal-eco`, `make top-metal-eco`, `make top-revision-change`) is part of the flow and serves a metal revision of release 1.5.

## Targets and results

The figures are release 1.5's, from run 88 at commit b51c5b5, eight threads a stage, and run 89's clean build repeats every figure of sign-off and of the project's checks; the last column gives release 1.3's from run 82 (`runs/82_release_1_3_landed.rst`), and run record 88 gives the reason for each move over 2%.

| Target | Bound | Measured (release 1.5) | Source (run 88) | Release 1.3 (run 82) |
|---|---|---|---|---|
| header rate, sustained | 1.0 per cycle | 1.0 | bench and gatesim on both levels' synthesized and final netlists (24 of 24 runs at each level) | 1.0 |
| credit rate, sustained | 1.0 per cycle | 1.0 | as above | 1.0 |
| trimmed header to retransmit request | 12 cycles | 10 | as above | 10 |
| slice intake promise | a header in each of the 4 cycles after `intake_ready` was high | all 6 runs pass; with release 1.3's threshold the `nack` case and two random runs fail | `make check-intake-promise`, `make check-intake-promise-before` (commit 96cbc86) | not met (request lost) |
| cells per slice | about 24,000 (`RANK_DEPTH` 16 to 48) | 39,842 synthesized, 41,397 placed after routing, at `RANK_DEPTH` 16, 192 of them spare cells | sign-off | 40,493 and 42,328 |
| cells at the top | about 14,000 | 14,231 synthesized, 16,442 placed after routing (spine only, 192 of them spare cells); 155,221 logic cells in the whole block | sign-off | 14,231 and 16,337 |
| slice setup and hold, SS and FF, extracted, both modes | met | setup +24.1 ps SS, hold +9.7 ps FF; SIGNOFF PASS | sign-off | +22.0 ps, +9.9 ps |
| top setup and hold, extracted, both modes | met | setup +62.5 ps SS, hold +4.2 ps FF (shift: setup +321.6 ps SS, hold +4.2 ps FF); SIGNOFF PASS | sign-off | +20.9 ps SS, +2.9 ps FF |
| flat setup and hold, both modes, SS and FF | met | setup +24.1 ps SS, hold +4.2 ps FF (shift: setup +321.6 ps SS, hold +4.2 ps FF) | `check-flat-timing` | +10.4 ps, +2.9 ps |
| insertion delay | 595 ps | 441.6 ps SS, 271.3 ps FF at the latest register, flat | `check-clock-targets` | 437.1 ps, 263.2 ps |
| flat skew | 100 ps | 36.2 ps SS, 27.5 ps FF | `check-clock-targets` | 38.3 ps, 23.9 ps |
| tap arrival spread | 20 ps | 1.6 ps SS, 1.6 ps FF | `check-clock-targets` | 1.0 ps, 0.6 ps |
| H-tree on M6 and M7 | no wire below M6 away from its pins | 0 shapes outside the pins' windows | the top's final stage | 0 shapes |
| hold buffers | under 8% of cell area | 1.85% slice, 3.37% top | `check-shares` | 1.97%, 3.04% |
| SLVT share of cells | 35% or less | 14.09% slice, 11.49% top | `check-shares` | 10.87%, 11.42% |
| slice utilization | 56% within a point | 56.37% of the core (cells with the spares, taps and macros) | `check-shares` | 56.96% |
| slice outline | at most 11,200 um2 | 103.68 x 108 um, 11,197 um2; LEF byte-identical to release 1.3's | hand-off set | the same |
| die | at most 54,400 um2 | 238.46 x 226.26 um, 53,955 um2; LEF byte-identical to release 1.3's | hand-off set | the same |
| channel between slices | 12 um or less | 10.03 um | `check-shares` | 10.03 um |
| spare cells | none set | 16 groups and 192 cells a level, none used; listed in each level's hand-off set | hand-off set | the same |
| static IR drop | 1% slice, 2% top | slice 0.17%, top 1.93% | sign-off | 0.17%, 1.93% |
| power at the workload | none | 26.97 mW a slice; 109.85 mW the block, each slice at its measured figure (estimates: register files from a typical view) | sign-off | 26.97 mW, 109.53 mW |
| DRC, kit deck | 0 | 0 at the slice, 0 at the top | sign-off | 0, 0 |
| scan shift through every chain | all chains | slice 8 chains, top 36 chains; the 16 spare flops a level stay off the chains | `check-scan`, `check-scan-top` | the same |
| four-state reset | no unknown control output | pass on both levels' RTL and the slice's netlist | `check-reset-x` | pass |
| mutants caught | 85% overall, 70% in control | slice 96.7% and 100%, top 96.7% and 100% | sign-off | 96.7% and 100% at each level |
| coverage | 90% of lines and branches | 100% and 100% at each level | sign-off | the same |
| `make signoff`, 8 threads | about 4 h, with room for a rerun the same day | 2 h 43 min from a clean checkout, with the release bars | run 89 | 3 h 58 min |

Figures that rest on the register-file macro (its timing, power and the IR drop that follows) are estimates, because the kit gives it a single typical view.
That covers the macro's timing at every corner, which the constraints derate by 10% instead of 5%, its power, for which the specification counts 1.5 mW for each of the twelve macros on top of the view's own, and the static IR drop that follows.
`runs/table.rst` lists every run, and `runs/` keeps a record of each run that decided something.

## Release 1.5

- A slice raises `intake_ready` only when each of its NACK and done queues holds at most 5 entries (release 1.3: 6), so that it takes a header in each of the 4 cycles after a cycle in which `intake_ready` is high, as the partition boundary chapter states, and `hdr_ready` falls when some slice's queue holds more than 5 entries (slice chapter, outputs and credits; interface chapter).
- The slice's intake bench (`tb/message_slice_intake_tb.sv`) drives headers in each of those 4 cycles with the spine's queues full and checks every request and done entry once and in order; it fails on release 1.3's threshold and passes on release 1.5's, runs in CI and counts for sign-off's coverage and mutants (verification chapter, slice intake promise).
- `BLOCK_ID` reads revision 5 (0x0C1F0005).
- Seven sentences of the specification state the design's rules more exactly (release notes, release 1.5).
- The ECO stages run again when the incremental detailed route loses a pin (DRT-1231), and the H-tree's layer check passes a wire below M6 that the windows of its pins cover (implementation chapter).

## Release 1.3

Release 1.3 prepares the base layers for metal-only changes and fixes release 1.2's known weaknesses before they are frozen (release notes, release 1.3):

- Spare cells at both levels: 16 groups a level of two tie cells, two NAND2, two NOR2, two inverters, a buffer, an AO22, an XOR2 and a scan flop, 192 cells and 20.06 um2 a level, placed by `flow/common/spare_cells.tcl` before placement, kept by a do-not-touch mark, off the scan chains, and listed in the hand-off set (`LEVEL_spare_cells.txt`; floorplan chapter, spare cells).
- `BLOCK_ID` reads revision 3, and each of its eight revision bits comes from a pair of tie cells, so that a metal change can set it (interface chapter; integration notes).
- The spine no longer registers the scheduled flag that no slice reads, and each slice's `hdr_scheduled` pin is tied low at the top; the slice's abstract keeps the pin.
- The metal-only ECO stage (`make slice-metal-eco`, `make top-metal-eco`, `make top-revision-change`), its base comparison (`flow/handoff/same_base.py`, seen to fail by `make check-same-base-fails`), one ECO library for the hold, slew and metal ECOs, and a trial at each level (`make metal-trial-slice`, `make metal-trial-top`; run 80): at the slice four spares carry a counter's new saturation, at the top one spare a register's new reset value and three tie pairs the revision 4, each with every base layer and cell the same, the abstract unchanged and 12 sign-off checks passed, among them equivalence with the changed RTL and DRC 0.
- The top's tree by quarter: every spine register hangs on the leg of its slice's quarter, and each clock gate's subtree takes the flavours that bring its registers to the group's mean. The flat skew is 38.3 ps at SS (release 1.2: 78.6 ps; release 1.1: 42.3 ps) and the top's port skew 9.3 ps (40.7 ps; 14.9 ps).
- The stages before routing time the shift mode behind clock gates, and the slice's global route repairs setup and the shift mode's hold. The slice's routed hold ECO mends 67 endpoints, none short of zero (run 73: 91, worst -33.1 ps), and the top's 119, all in the shift mode (113, 35 of them functional).
- The slice's tree stage times the wires with the kit's capacitance raised by 20%, and area recovery runs there instead of on the routed slice, which drops a second detailed route. The slice's setup is +25.8 ps at global route and +22.0 ps at sign-off without threshold swaps (run 73: -26.2 and +5.4 ps).
- One ECO library serves the hold, slew and metal ECOs, and a clean `make signoff` takes 4 h 14 min instead of 5 h 48 min.

Both LEF abstracts are byte-identical to release 1.2's (and 1.1's), so their PIN sections, the outlines and the top's port shapes are unchanged (run record 81).

## Closed and open

Closed in release 1.5 (runs 88 and 89, and the bench runs named in the verification chapter):

- The slice keeps its `intake_ready` promise: the intake bench fails on release 1.3's threshold (request 4 is packet 41's instead of packet 9's, which was lost) and passes on release 1.5's, and the documents give the new count and the `hdr_ready` rule.
- The specification's seven unclear or false sentences are corrected.
- Both levels are laid out again from their RTL, and both are SIGNOFF PASS in their recorded runs and with the release bars, with `check-signoff` 6 of 6 and `check-handoff` 19 of 19; both LEF abstracts are byte-identical to release 1.3's.
- One `make signoff` from a clean checkout builds release 1.5 with the same GDS and SPEF checksums, SIGNOFF PASS at both levels with the release bars (run 89), and `make top-htree-repeat` builds the same 733 tree cells.
- The top's setup rise over release 1.3 is traced to the slice's scan-out arcs: the slowest chain end's clock-to-output fell by 77 ps (run record 89).

Open:

- The ECO stages' incremental detailed route can stop with DRT-1231 on a net that no edit touched, and the stage then runs again with that net routed anew, which repeats the route (about 18 minutes at the slice). Both stops are traced to a scan pin's M2 bar that the first route joined across a line of the router's worker grid, away from the pin's access point (run record 89); why the net, routed anew with the same joint, then passes was not traced, and nothing yet finds such pins before the route.
- Release 1.3's open items stand: the top's routed hold ECO mends 114 shift-mode endpoints (119 in release 1.3); equivalence is checked with `scan_en` at 0 only; a metal-only change renews the M1 mask, routes over the whole level, does not stop on slew and matches spares by function and distance only; `duplicates` lists the levels' copies of the routed ECO's opening and of the final stage's database writing.
- One mutant at the slice survives sign-off's draw: `done_generation[1]` stuck at 1 on the hold path of the done output register, which changes the pins only while `done_valid` is low, where no rule of the partition boundary reads them.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `clownfish_gs.sv` and `message_slice.sv` are the two levels |
| `models/` | behavioural model of the `fakeregfile_128x64` macro with the LEF's pins |
| `tb/` | self-checking top-level testbench and its reference model, the slice's sweep bench and intake bench |
| `model/` | Murphi models of the message protocol and of the slot pipeline |
| `flow/` | ORFS synthesis set-up, SDCs by mode, and the project's own floorplan, grid, scan and placement stages; `flow/backend/` the slice's clock tree, routing, ECO, final and view stages; `flow/backend_top/` the top's H-tree, hold, routing, ECO and final stages; `flow/handoff/` the hand-off set and its read-back |
| `eco/` | release 1.4's write-clear change, not released and outside the build (earlier metal changes above) |
| `handoff/` | the committed text views of release 1.5 (LEF, Liberty, SDCs), which sign-off compares with each build's; release 1.3's and 1.4's in `handoff/release_1_3/` and `handoff/release_1_4/` |
| `signoff/` | sign-off configurations of both levels, the locked limits and the open items (`pending`); the configurations of release 1.4 and of release 1.3's trials run only at their commits |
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

This runs `signoff run --only lock,design,bench,coverage,mutants` on both levels side by side, the slice through global placement with checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, `signoff run --early` on both levels, the floorplan and scan target check with its failing case, the four-state reset check, and the slice's intake bench on the RTL and on a copy with release 1.3's `intake_ready` threshold, where it must fail (`make check-intake-promise`, `make check-intake-promise-before`).
CI runs it from `.ci/run` on a clean checkout.

Other targets: `make slice-place` and `make top-place` (the flow through detailed placement), `make slice-backend` and `make top-backend` (clock trees, routing, ECOs, GDS and views), `make top-htree-repeat` (the H-tree built a second time from the same placed database and compared), `make handoff` (both levels, then `make handoff-files`, which gathers the views for integration in `build/handoff` with stand-alone SDCs and budget files, the slice's part by `handoff-slice-files` and the top's by `handoff-top-files`; `make handoff-update` copies the text views into `handoff/` for commit), `make check-handoff` (reads the hand-off set back; `check-handoff-fails` must see it fail), `make signoff` (both levels from a clean checkout to GDS, the slice's hand-off part, its whole sign-off run beside the top's back end, the top's hand-off part and whole run, `make check-signoff` and `make check-handoff`; `SIGNOFF_FLAGS="--record"` or `"--release"` go to both runs, one per build, since `signoff` takes the two flags only in separate runs), `make check-signoff` (the project's own checks: scan shift at both levels, four-state reset, flat timing, clock targets, hold-buffer and SLVT shares, utilization and channels, each with a `-bad` target that must see it fail), `make check-list-assertions` and its `-bad` twin (the ranked list's checks from a random start and on a broken list, 17 minutes each), `make check-grant-mutants` (nine hand-made mutants of the grant check and the sweep's state write checks, each tried with every bench run; 8 minutes), `make top-slew-eco-bad` (the top's slew ECO's driver check, seen to fail on a bad buffer), `make model` and `make bench`.
`make signoff SIGNOFF_FLAGS=--release NUM_CORES=8 SIGNOFF_CORES=4` ran as one command from a clean checkout of commit 82a65b0 in run 89 (release 1.5, 2 h 43 min; `runs/89_release_1_5_clean.rst`), and `make signoff SIGNOFF_FLAGS=--record` from one of commit e4d41b0 in run 82 (release 1.3, 3 h 58 min, with the release runs beside it; `runs/82_release_1_3_landed.rst`), as in runs 81 (release 1.3 at c195fb9, 4 h 14 min), 64 (release 1.0, 4 h 12 min), 67 (release 1.1, 3 h 40 min) and 73 (release 1.2, 5 h 48 min with the routed area recovery stage that release 1.3 dropped). The flow repeats its layouts exactly at the same thread count, and `python3 flow/handoff/same_layout.py SET SET` compares two built hand-off sets with the dates in the GDS and SPEF files left out.
Where `signoff` cannot measure a target, the own check stands in: flat timing across the levels, insertion delay, flat skew and tap spread, the shares and the scan shift. No SDC limits the slew on clock paths, so no clock-pin slew script is needed.
