# Clownfish-GS

Clownfish-GS is the receive-side NACK coalescer and pull-grant scheduler of one 400G port of a transport NIC, built in ASAP7 for 892.86 MHz.
It takes one packet header per cycle from the receive parser, records each message's arrivals in a 128-packet loss window, merges trimmed packets into retransmit requests of up to 16 packets, and grants senders permission to send, the message with the fewest remaining bytes first, within a budget of one bandwidth-delay product.
Everything it asks of a sender leaves as a 64-bit credit to the transmit scheduler.
The top level `clownfish_gs` holds the spine logic and four copies of the hardened partition `message_slice`, each with 128 message slots and three 128x64 register-file macros.

![clownfish_gs after routing in run 72: the four slices (dark grey) around the vertical spine, spine registers blue and logic green, the channels and the strip kept free under the H-tree's trunk hatched, ports red at the spine's ends](doc/images/clownfish_gs_routed.png)

The signed-off release is 1.2 (release notes in `doc/release.rst`), built from commit a61301b.
This branch holds release 1.3's changes to the base layers, which are not yet built in one run nor signed off (release 1.3 in progress, below); the table gives release 1.2's figures.
Release 1.2 keeps the outstanding pull-grant count exact: a packet that needs a grant is taken only once the spine has picked its grant, a slot opens only on an unscheduled packet, and a first arrival returns budget by its packet number instead of the scheduled flag (interface chapter, grant budget; integration notes, changes from release 1.1).
It keeps release 1.1's outlines, pins and port shapes: both levels' LEF abstracts are byte-identical to release 1.1's.
Run 73 (`runs/73_clean_signoff.rst`) ran `make signoff SIGNOFF_FLAGS=--record` as one command from a clean checkout of commit a61301b: `message_slice` and `clownfish_gs` are SIGNOFF PASS, also with the release bars, `make check-handoff` passes 19 of 19, and `make check-signoff` passes every check, the slice's utilization at 56.87%.

## Targets and results

The figures are release 1.2's, from run 73, one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit a61301b, with the release runs beside it. Run 73 built the same layouts as run 72 (`runs/72_area_recovery.rst`), which had carried run 71's build forward to the slice's area recovery stage, and every recorded figure is the same.

| Target | Bound | Measured | Run |
|---|---|---|---|
| header rate, sustained | 1.0 per cycle | 1.0 | bench and gatesim on both levels' synthesized and final netlists (24 of 24 runs at each level), run 73 |
| credit rate, sustained | 1.0 per cycle | 1.0 | as above |
| trimmed header to retransmit request | 12 cycles | 10 | as above |
| cells per slice | about 24,000 (`RANK_DEPTH` 16 to 48) | 40,493 synthesized, 41,853 placed after routing, at `RANK_DEPTH` 16 | run 73 |
| cells at the top | about 14,000 | 14,295 synthesized, 16,398 placed after routing (spine only); 158,017 logic cells in the whole block | run 73 |
| slice setup and hold, SS and FF, extracted, both modes | met | setup +5.4 ps, hold +9.8 ps; SIGNOFF PASS | run 73 |
| top setup and hold, extracted, both modes | met | setup +32.0 ps SS, hold +3.5 ps FF (shift: setup +309.8 ps SS, hold +11.5 ps SS and +3.5 ps FF); SIGNOFF PASS | run 73 |
| flat setup and hold, both modes, SS and FF | met | setup +5.4 ps SS, hold +4.4 ps FF in both modes | run 73 (`check-flat-timing`) |
| insertion delay | 595 ps | 446.2 ps SS, 268.0 ps FF at the latest register, flat | run 73 (`check-clock-targets`) |
| flat skew | 100 ps | 78.6 ps SS, 41.7 ps FF | run 73 |
| tap arrival spread | 20 ps | 2.1 ps SS, 1.9 ps FF | run 73 |
| H-tree on M6 and M7 | no wire below M6 away from its pins | 0 shapes | run 73 (final stage) |
| H-tree regenerated from the placed database | same tree | the same 734 cells at the same places in a second build | run 73 (`make top-htree-repeat`) |
| hold buffers | under 8% of cell area | 1.80% slice, 3.66% top | run 73 (`check-shares`) |
| SLVT share of cells | 35% or less | 10.99% slice, 5.94% top | run 73 (`check-shares`) |
| slice utilization | 56% within a point | 56.87% of the core (cells, taps and macros) | run 73 (`check-shares`) |
| slice outline | at most 11,200 um2 | 103.68 x 108 um, 11,197 um2, with release 1.1's pins | run 73 |
| die | at most 54,400 um2 | 238.46 x 226.26 um, 53,955 um2, with release 1.1's port shapes | run 73 |
| channel between slices | 12 um or less | 10.03 um | run 73 (`check-shares`) |
| static IR drop | 1% slice, 2% top | slice 0.14%, top 1.93% | run 73 (sign-off) |
| power at the workload | none | 26.90 mW a slice; 109.56 mW the block (estimates: register files from a typical view) | run 73 (sign-off) |
| DRC, kit deck | 0 | 0 at both levels | run 73 (sign-off) |
| scan shift through every chain | all chains | slice 8 chains, top 36 chains | run 73 (`check-scan`, `check-scan-top`) |
| four-state reset | no unknown control output | pass on both levels' RTL and the slice's netlist | run 73 (`check-reset-x`) |
| mutants caught | 85% overall, 70% in control | slice 96.7% and 100%, top 96.7% and 100%; 9 of 9 hand-made mutants of the grant check (`make check-grant-mutants`, on release 1.2's RTL, which runs 72 and 73 did not change) | run 73 (sign-off) |
| coverage | 90% of lines and branches | 100% and 100% at each level, each point left out with its reason in the sign-off configuration | run 73 (sign-off) |

Figures that rest on the register-file macro (its timing, power and the IR drop that follows) are estimates, because the kit gives it a single typical view.
That covers the macro's timing at every corner, which the constraints derate by 10% instead of 5%, its power, for which the specification counts 1.5 mW for each of the twelve macros on top of the view's own, and the static IR drop that follows.
`runs/table.rst` lists every run, and `runs/` keeps a record of each run that decided something.

## Release 1.3 in progress

Release 1.3 prepares the base layers for metal-only changes and fixes release 1.2's known weaknesses before they are frozen. These changes are in this branch:

- Spare cells at both levels: 16 groups a level of two tie cells, two NAND2, two NOR2, two inverters, a buffer, an AO22, an XOR2 and a scan flop, 192 cells and 20.06 um2 a level, placed by `flow/common/spare_cells.tcl` before placement, kept by a do-not-touch mark, and listed in the hand-off set (floorplan chapter, spare cells).
- `BLOCK_ID` reads revision 3, and each of its eight revision bits comes from a pair of tie cells, so that a metal change can set it (interface chapter; integration notes).
- The spine no longer registers the scheduled flag that no slice reads, and each slice's `hdr_scheduled` pin is tied low at the top.
- The metal-only ECO stage (`make slice-metal-eco`, `make top-metal-eco`), its base comparison (`flow/handoff/same_base.py`, seen to fail by `make check-same-base-fails`), and one ECO library for the hold, slew and metal ECOs (run 78, on release 1.2's databases with test spares).
- The top's tree by quarter: every spine register hangs on the leg of its slice's quarter, and each clock gate's subtree takes the flavours that bring its registers to the group's mean (run 74). On a routed top of this branch built on release 1.2's slice views (run 75), the port skew at the final stage is 7.8 ps at SS and 6.6 ps at FF (40.7 and 26.5 ps in release 1.2), and `make check-clock-targets` reads a flat skew of 39.6 ps at SS and 26.5 ps at FF (78.6 and 41.7 ps), with tap spread and insertion within their targets.
- The slice's stages before routing: the tree stage times the wires with the kit's capacitance raised by 20%, global route repairs setup and the shift mode's hold, the shift mode is timed behind clock gates, and area recovery runs in the tree stage instead of on the routed slice, which drops a second detailed route (run 77). In run 76, a `make signoff` of this branch, the slice's global route reads +25.8 ps of setup at SS and the extracted route +21.4 ps before any routed ECO (run 73: -26.2 and -18.6 ps), its final stage +22.0 ps (release 1.2's sign-off: +5.4 ps) and hold +8.1 ps at FF, area recovery saved 61.6 um2, the utilization with the spares is 56.96%, and the slice's back end took 2 h 34 min instead of 3 h 33 min; its LEF abstract is byte-identical to release 1.2's. Its sign-off passed 22 checks (DRC 0, hold +9.9 ps at FF) and failed on the bench file list of that commit, since fixed, and on the views not yet renewed (run record 76).
- `make signoff` runs the top's sign-off beside the project's own checks and the hand-off check.

Still to do for release 1.3: one `make signoff` of this branch from a clean checkout with both levels signed off, the metal-only ECO's trial at each level on the real spare cells with the revision field moved and its own sign-off run, the text views, the release notes and this README's table.
The committed views in `handoff/` are release 1.2's, so sign-off's `rebuilt` check fails on a build of this branch until they are renewed.

## Closed and open

Closed in release 1.2: the two budget weaknesses of release 1.1 (a slot-opening scheduled header returned a unit, and a packet sent without its grant leaked one); the bench's grant cases fail on release 1.1's RTL (the drained count read 108 against 0) and pass on release 1.2's; a stale refill-sweep read that granted packets twice in release 1.1, found by the change's review, is fixed and has a bench of its own at the slice; the protocol models follow the new rule (`make model`); both levels are signed off in release 1.1's outlines with the same pins and port shapes, by one `make signoff` from a clean checkout (run 73).
The top's flow gained three fixes on the way (runs 70 and 71): the H-tree's nets are routed first, so that the crossbar keeps its M6 track; a leaf buffer of a group's tree far from its sinks moves to them; and a slew ECO on the routed top buffers any load pin over its Liberty limit, and since run 72 the loads of a driver whose own pin is over it.
The slice's utilization, 57.08% in run 71, is 56.87% in run 72: an area recovery stage on the routed slice gives 588 cells with a wide extracted setup margin a smaller size (24.3 um2), with setup at +5.4 ps and hold at +9.8 ps after it.

Open:

- In release 1.2 the flat skew rose from 42.3 ps (release 1.1) to 78.6 ps at SS, and the top's port skew from 14.9 ps to 40.7 ps: the spine's reset synchronizers behind the core group's moved leaf buffer arrived latest (446.2 ps), and the balance set only each group's mean. The tree by quarter in this branch gives 39.6 ps and 7.8 ps on a routed top built on release 1.2's slice views (run 75); a whole build of the branch has not yet measured it.
- Sign-off's equivalence check compares the netlists with `scan_en` at 0 only, so a broken scan input path passes it; the scan shift checks found one in run 72's first top (run record 72).
- In release 1.2 the stages before routing did not time the shift mode at registers behind clock gates, and the routed hold ECO mended those paths (91 at the slice, 113 at the top in run 73). They are timed in this branch; the slice's routed ECO then found 67 endpoints, none short of zero (run 76), and the top's 115 (run 75), since its estimates before routing read far more short paths than extraction (verification chapter, known weaknesses).
- The verification chapter lists the grant rule's limits that no run reaches (each header's own first granted offset, the free window between a grant's pick and its departure).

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

Other targets: `make slice-place` and `make top-place` (the flow through detailed placement), `make slice-backend` and `make top-backend` (clock trees, routing, ECOs, GDS and views), `make top-htree-repeat` (the H-tree built a second time from the same placed database and compared), `make handoff` (both levels, then `make handoff-files`, which gathers the views for integration in `build/handoff` with stand-alone SDCs and budget files, the slice's part by `handoff-slice-files` and the top's by `handoff-top-files`; `make handoff-update` copies the text views into `handoff/` for commit), `make check-handoff` (reads the hand-off set back; `check-handoff-fails` must see it fail), `make signoff` (both levels from a clean checkout to GDS, the slice's hand-off part, its whole sign-off run beside the top's back end, the top's hand-off part and whole run, `make check-signoff` and `make check-handoff`; `SIGNOFF_FLAGS="--record"` or `"--release"` go to both runs, one per build, since `signoff` takes the two flags only in separate runs), `make check-signoff` (the project's own checks: scan shift at both levels, four-state reset, flat timing, clock targets, hold-buffer and SLVT shares, utilization and channels, each with a `-bad` target that must see it fail), `make check-list-assertions` and its `-bad` twin (the ranked list's checks from a random start and on a broken list, 17 minutes each), `make check-grant-mutants` (nine hand-made mutants of the grant check and the sweep's state write checks, each tried with every bench run; 8 minutes), `make top-slew-eco-bad` (the top's slew ECO's driver check, seen to fail on a bad buffer), `make model` and `make bench`.
`make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=4` ran as one command from a clean checkout of commit a61301b in run 73 (release 1.2, 5 h 48 min, with the release runs beside it; `runs/73_clean_signoff.rst`), as in runs 64 (release 1.0, 4 h 12 min) and 67 (release 1.1, 3 h 40 min). The slice's area recovery stage added about 50 minutes. The flow repeated run 72's layouts exactly at the same thread count, and `python3 flow/handoff/same_layout.py SET SET` compares two built hand-off sets with the dates in the GDS and SPEF files left out.
Where `signoff` cannot measure a target, the own check stands in: flat timing across the levels, insertion delay, flat skew and tap spread, the shares and the scan shift. No SDC limits the slew on clock paths, so no clock-pin slew script is needed.
