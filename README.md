# Clownfish-GS

Clownfish-GS is the receive-side NACK coalescer and pull-grant scheduler of one 400G port of a transport NIC, built in ASAP7 for 892.86 MHz.
It takes one packet header per cycle from the receive parser, records each message's arrivals in a 128-packet loss window, merges trimmed packets into retransmit requests of up to 16 packets, and grants senders permission to send, the message with the fewest remaining bytes first, within a budget of one bandwidth-delay product.
Everything it asks of a sender leaves as a 64-bit credit to the transmit scheduler.
The top level `clownfish_gs` holds the spine logic and four copies of the hardened partition `message_slice`, each with 128 message slots and three 128x64 register-file macros.

![clownfish_gs after routing in run 81: the four slices (dark grey) around the vertical spine, spine registers blue and logic green, the 16 spare cell groups orange, the channels and the strip kept free under the H-tree's trunk hatched, ports red at the spine's ends](doc/images/clownfish_gs_routed.png)

The signed-off release is 1.3 (release notes in `doc/release.rst`), built from commit e4d41b0 by run 82, one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout (`runs/82_release_1_3_landed.rst`), which ended with status 0.
`message_slice` and `clownfish_gs` are SIGNOFF PASS, also with the release bars, `make check-signoff` passes all six of the project's checks and `make check-handoff` passes 19 of 19.

Release 1.4, a metal-only revision of release 1.3 in which a write clears each of the six saturating counters and `BLOCK_ID` reads revision 4, is built but **not signed off**.
Run 85 (`runs/85_release_1_4.rst`) rebuilt release 1.3's base byte for byte (the rebuilt GDS and SPEF files, with run 82's dates set into them, have run 82's checksums), made the change in the routing metals of both levels, and judged both.
The slice passed every sign-off check but `electrical`, which found 100 pins over the slew limit at SS on nets of the change; the top's sign-off, on that slice's views, failed only `levels`, which reads the slice's verdict, and passed its other 29 checks.
The slice's change now has a second form (commit e870310), with drivers of its own on the long nets; run 86 (`runs/86_slice_change_second_form.rst`) left 4 pins over the slew limit, by at most 2.3 ps, on two clear flops' outputs, against run 85's 100, and a third form that gives each of those outputs a single load is the next step.

## Base and change

Release 1.4 is a metal-only revision of release 1.3, and the repository holds both:

- The base is release 1.3: `rtl/`, `tb/`, `models/`, the design files (`design.json`, `designs/`), the flow's stages from synthesis to each level's views (`flow/`) and the sign-off configurations `signoff/message_slice.toml` and `signoff/clownfish_gs.toml`, all as at commit e4d41b0, apart from the path of release 1.3's committed views, now `handoff/release_1_3/`. Make rebuilds the base from them, byte for byte at the same thread count. Since e4d41b0 only the metal ECO stage (`flow/backend/metal_eco.tcl`, `eco_change.py`, the new `eco_paths.tcl`), the hand-off step (GDS and SPEF without dates, the spare list's `use` column, `dated_match.py`, `changed_masks.py`), `patched_design.py` and the `signoff` target have changed in `flow/` and the `Makefile`.
- The change is `eco/`: `eco/rtl.patch` and `eco/bench.patch`, which make applies to a copy of `rtl/` and `tb/` in `build/eco/source`; each level's netlist change (`eco/message_slice.txt`, `eco/clownfish_gs.txt`), written from the base's final netlist by `eco/write_change.py` and fingerprinted with that netlist's SHA-256; the make targets of the change (`eco/eco.mk`, `eco/bench.mk`); the hand-made mutants of the new logic (`eco/mutants/`).
- Release 1.4's sign-off configurations are `signoff/message_slice_1_4.toml` and `signoff/clownfish_gs_1_4.toml`, each with a `[frozen]` table on the rebuilt base, and its committed text views are in `handoff/`.

## Targets and results

The figures are release 1.3's, from run 82 (`runs/82_release_1_3_landed.rst`), one `make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=4` from a clean checkout of commit e4d41b0, with the release runs beside it.
Run 82 repeated run 81's figures one for one (`runs/81_release_1_3.rst` has the before-and-after table against release 1.2); runs 81 and 82 built the same slice as run 76 and the same top as run 80, on which the committed views and the metal-only ECO trials were made (`runs/80_release_1_3_views.rst`).
The last column gives release 1.4's first form from run 85 (commits f4c8f80 to 7b38355, the steps of `make signoff` in one clone; `runs/85_release_1_4.rst`), which is not signed off; run record 85 compares every figure with run 82's.

| Target | Bound | Measured (release 1.3) | Run | Release 1.4, run 85 (not signed off) |
|---|---|---|---|---|
| header rate, sustained | 1.0 per cycle | 1.0 | bench and gatesim on both levels' synthesized and final netlists (24 of 24 runs at each level), run 82 | 1.0 (slice's sign-off; the top's too) |
| credit rate, sustained | 1.0 per cycle | 1.0 | as above | 1.0, as above |
| trimmed header to retransmit request | 12 cycles | 10 | as above | 10, as above |
| cells per slice | about 24,000 (`RANK_DEPTH` 16 to 48) | 40,493 synthesized, 42,328 placed after routing, at `RANK_DEPTH` 16, 192 of them spare cells | run 82 | 40,521 synthesized from the patched RTL; 42,328 placed, the same cells, 46 spares used |
| cells at the top | about 14,000 | 14,231 synthesized, 16,337 placed after routing (spine only, 192 of them spare cells); 157,941 logic cells in the whole block | run 82 | 14,510 synthesized from the patched RTL; 16,337 placed, the same cells, 15 spares used |
| slice setup and hold, SS and FF, extracted, both modes | met | setup +22.0 ps, hold +9.9 ps; SIGNOFF PASS | run 82 | setup +21.9 ps, hold +9.8 ps; SIGNOFF FAIL on slew (100 pins at SS) |
| top setup and hold, extracted, both modes | met | setup +20.9 ps SS, hold +2.9 ps FF (shift: setup +345.9 ps SS, hold +15.4 ps SS and +2.9 ps FF); SIGNOFF PASS | run 82 | setup +17.4 ps SS (release 1.3's worst path, through the changed slice's view), hold +2.9 ps FF; slack passed in both modes; SIGNOFF FAIL on `levels` alone (the slice's verdict) |
| flat setup and hold, both modes, SS and FF | met | setup +10.4 ps SS, hold +2.9 ps FF in both modes | run 82 (`check-flat-timing`) | setup +9.0 ps SS, hold +2.9 ps FF in both modes |
| insertion delay | 595 ps | 437.1 ps SS, 263.2 ps FF at the latest register, flat | run 82 (`check-clock-targets`) | 437.3 ps SS, 263.3 ps FF |
| flat skew | 100 ps | 38.3 ps SS, 23.9 ps FF (the top's port skew 9.3 and 7.7 ps) | run 82 | 38.4 ps SS, 24.0 ps FF |
| tap arrival spread | 20 ps | 1.0 ps SS, 0.6 ps FF | run 82 | 1.0 ps SS, 0.6 ps FF |
| H-tree on M6 and M7 | no wire below M6 away from its pins | 0 shapes | run 82 (final stage) | 0 shapes (the top's metal ECO final stage) |
| H-tree regenerated from the placed database | same tree | the same 713 cells at the same places in a second build | run 82 (`make top-htree-repeat`) | not rebuilt; the change keeps the base's tree |
| hold buffers | under 8% of cell area | 1.97% slice, 3.04% top | run 82 (`check-shares`) | 1.97% slice, 3.04% top |
| SLVT share of cells | 35% or less | 10.87% slice, 11.42% top | run 82 (`check-shares`) | 10.87% slice, 11.42% top |
| slice utilization | 56% within a point | 56.96% of the core (cells with the spares, taps and macros) | run 82 (`check-shares`) | 56.96% |
| slice outline | at most 11,200 um2 | 103.68 x 108 um, 11,197 um2, with release 1.2's pins (LEF byte-identical) | run 82 | the same; LEF byte-identical to release 1.3's |
| die | at most 54,400 um2 | 238.46 x 226.26 um, 53,955 um2, with release 1.2's port shapes (LEF byte-identical) | run 82 | the same; LEF byte-identical to release 1.3's |
| channel between slices | 12 um or less | 10.03 um | run 82 (`check-shares`) | 10.03 um |
| spare cells | none set | 16 groups and 192 cells a level, 20.06 um2 (0.37% of the slice's cell area); listed in each level's hand-off set | run 82 | 46 used at the slice, 15 at the top (release notes, spares) |
| static IR drop | 1% slice, 2% top | slice 0.17%, top 1.93% | run 82 (sign-off) | slice 0.17%, top 1.93% |
| power at the workload | none | 26.97 mW a slice; 109.53 mW the block (estimates: register files from a typical view) | run 82 (sign-off) | 26.98 mW a slice; 109.8 mW the block, each slice at its measured figure |
| DRC, kit deck | 0 | 0 at both levels | run 82 (sign-off) | 0 at both levels |
| scan shift through every chain | all chains | slice 8 chains, top 36 chains; the 16 spare flops a level stay off the chains | run 82 (`check-scan`, `check-scan-top`) | slice 8 chains, top 36; every spare flop off the chains, the used ones too |
| four-state reset | no unknown control output | pass on both levels' RTL and the slice's netlist | run 82 (`check-reset-x`) | pass on both levels' patched RTL and changed netlists |
| mutants caught | 85% overall, 70% in control | slice 96.7% and 100%, top 96.7% and 100%; 9 of 9 hand-made mutants of the grant check (`make check-grant-mutants`, run 80 on release 1.3's RTL) | run 82 (sign-off) | slice 96.7% and 100%, top 96.7% and 100%; 10 of 10 hand-made mutants of the new logic |
| coverage | 90% of lines and branches | 100% and 100% at each level, each point left out with its reason in the sign-off configuration | run 82 (sign-off) | 100% and 100% at each level |
| `make signoff`, clean checkout, 8 threads | about 4 h, with room for a rerun the same day | 3 h 58 min (18:42 to 22:40), the release runs beside it; run 81: 4 h 14 min, run 73: 5 h 48 min | run 82 | not run as one command: the steps ran one at a time in one clone (run record 85) |

Figures that rest on the register-file macro (its timing, power and the IR drop that follows) are estimates, because the kit gives it a single typical view.
That covers the macro's timing at every corner, which the constraints derate by 10% instead of 5%, its power, for which the specification counts 1.5 mW for each of the twelve macros on top of the view's own, and the static IR drop that follows.
`runs/table.rst` lists every run, and `runs/` keeps a record of each run that decided something.

## Release 1.4 (not signed off)

![message_slice after run 85's metal change: the spares that the change used magenta, the unused ones orange, registers blue, logic green, the register files dark grey, ports red on the west edge](doc/images/message_slice_release_1_4.png)

What software sees (interface chapter, registers; release notes, release 1.4):

- A write of any value to `DROPPED_LENGTH`, `DROPPED_STALE`, `DUPLICATES`, `TRIMMED` or `NACK_RANGES` (each slice) or `HEADERS_DROPPED` (spine) sets the count to 0, answered with data 0 and no error; the count is 0 from the edge after the access, an event in that cycle is lost, and a write during a core reset keeps today's error response and has no effect.
- `BLOCK_ID` reads revision 4 (0x0C1F0004).

What was built and judged (run 85, and run 86 for the slice's second form):

- The RTL and bench patches in `eco/`: bench cases for every counter at both levels (a clear in traffic, in the cycle of an event, across each reset and in the first cycle after it, at saturation), each of which fails on release 1.3's RTL (`make eco-bench-base`) and passes on the patched copy (`make eco-bench`); ten hand-made mutants of the new logic, all caught (`make eco-clear-mutants`); sign-off's mutants 29 of 30 and 20 of 20 in control at each level, coverage 100% of lines and branches (verification chapter, write-clear counters).
- Each level's netlist change, written from the base's final netlist and fingerprinted with its SHA-256; the metal ECO stage stops on any other base (`make eco-wrong-base`, seen to stop in run 85).
- At both levels run 85's change kept every cell, base layer and pin: `same_base.py` passes, both abstracts are byte-identical to release 1.3's, and sign-off's `frozen`, `equiv` (against the patched RTL), `lvs` and `slack` passed at the slice.
- The spares used and left, the worst slack through every changed pin, the router's times and the masks that change are in the release notes and run record 85.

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

Closed for release 1.4 (run 85, and the runs of the bench and mutants named in the verification chapter):

- The change is specified (interface chapter and integration notes), patched into a copy of the RTL and bench, and its bench cases fail on release 1.3's RTL and pass on the patched copy; mutants and coverage meet their bars with the new logic among the mutants.
- The base is rebuilt by make and is run 82's byte for byte (`make eco-base-as-run82`, `flow/handoff/dated_match.py`), and the base's own text views equal release 1.3's committed ones.
- The metal ECO stage checks the change's base fingerprint and was seen to stop on a wrong base.
- Both levels' changes were made in the routing metals alone: base layers, cells, pins and abstracts unchanged, the masks that change listed from the GDS comparison, the spares used and left reported with their distances, and the worst slack through every changed pin at SS and FF in both modes.
- The hand-off step writes GDS and SPEF without dates, the spare lists mark the used spares, and `make eco-check-handoff` passed 19 of 19 on run 85's changed set.
- The top's sign-off configuration takes each slice's power from the slice's own sign-off report.
- CI runs `lock,design,bench` of both release 1.4 configurations on the patched copy (local run of `.ci/run` with an empty HOME: 21 min 17 s, status 0).

Open:

- Release 1.4 is not signed off: run 85's slice fails sign-off's slew check (100 pins over 0.32 ns at SS, worst 0.39 ns), because the spares beside the register node ran short and x1 cells drive the change's nets over 40 to 69 um. The second form of the change (commit e870310) must pass a whole sign-off at both levels, and one `make signoff SIGNOFF_FLAGS=--record` must run clean at the landed commit, with `--release`, `check-signoff` and `check-handoff`, before the release notes can give release 1.4's checksums. The top's sign-off of run 85 failed only on the slice's verdict (`levels`).
- Run 85 ran the steps of `make signoff` one at a time in one clone, with the text views committed between them; no single clean `make signoff` of release 1.4 has run.
- A metal change's detailed route passes over the whole level: OpenROAD 26Q2's `detailed_route` has no region or net option, and its incremental mode sends a worker over every tile in each iteration (slice 45 min 18 s against 1 h 0 min 39 s for the full route; top 6 min 53 s against 13 min 45 s; implementation chapter).
- The saturation case runs in `make eco-bench` on the RTL alone, outside sign-off's bench, since it takes 86 s.
- The spare groups over the slice's register node are too small for a change of this size: the next base should about double their inverters and NAND2 or add stronger cells (release notes, spares).
- Release 1.3's open items stand: the top's routed hold ECO mends 119 shift-mode endpoints; the slice's utilization is 56.96%; equivalence is checked with `scan_en` at 0 only; spares are matched by function and distance only; `duplicates` lists the levels' copies of the routed ECO's opening and of the final stage's database writing, and the mask listing (`flow/handoff/changed_masks.py`) repeats the tiled layer comparison of `same_base.py`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `clownfish_gs.sv` and `message_slice.sv` are the two levels |
| `models/` | behavioural model of the `fakeregfile_128x64` macro with the LEF's pins |
| `tb/` | self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the message protocol and of the slot pipeline |
| `flow/` | ORFS synthesis set-up, SDCs by mode, and the project's own floorplan, grid, scan and placement stages; `flow/backend/` the slice's clock tree, routing, ECO, final and view stages; `flow/backend_top/` the top's H-tree, hold, routing, ECO and final stages; `flow/handoff/` the hand-off set and its read-back |
| `eco/` | release 1.4's change: the RTL and bench patches, each level's netlist change and its generator, the hand-made mutants, make targets |
| `handoff/` | the committed text views of release 1.4 (LEF, Liberty, SDCs), and release 1.3's in `handoff/release_1_3/` |
| `signoff/` | sign-off configurations (release 1.3's base and release 1.4's), the locked limits and the open items (`pending`) |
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

This runs `signoff run --only lock,design,bench,coverage,mutants` on both levels side by side, `signoff run --only lock,design,bench` of release 1.4's configurations on the patched copy, the slice through global placement with checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, `signoff run --early` on both levels, the floorplan and scan target check with its failing case, and the four-state reset check.
CI runs it from `.ci/run` on a clean checkout.

Other targets: `make slice-place` and `make top-place` (the flow through detailed placement), `make slice-backend` and `make top-backend` (clock trees, routing, ECOs, GDS and views), `make top-htree-repeat` (the H-tree built a second time from the same placed database and compared), `make handoff` (both levels, then `make handoff-files`, which gathers the views for integration in `build/handoff` with stand-alone SDCs and budget files, the slice's part by `handoff-slice-files` and the top's by `handoff-top-files`; `make handoff-update` copies the text views into `handoff/` for commit), `make check-handoff` (reads the hand-off set back; `check-handoff-fails` must see it fail), `make signoff` (both levels from a clean checkout to GDS, the slice's hand-off part, its whole sign-off run beside the top's back end, the top's hand-off part and whole run, `make check-signoff` and `make check-handoff`; `SIGNOFF_FLAGS="--record"` or `"--release"` go to both runs, one per build, since `signoff` takes the two flags only in separate runs), `make check-signoff` (the project's own checks: scan shift at both levels, four-state reset, flat timing, clock targets, hold-buffer and SLVT shares, utilization and channels, each with a `-bad` target that must see it fail), `make check-list-assertions` and its `-bad` twin (the ranked list's checks from a random start and on a broken list, 17 minutes each), `make check-grant-mutants` (nine hand-made mutants of the grant check and the sweep's state write checks, each tried with every bench run; 8 minutes), `make top-slew-eco-bad` (the top's slew ECO's driver check, seen to fail on a bad buffer), `make model` and `make bench`.
`make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=4` ran as one command from a clean checkout of commit e4d41b0 in run 82 (release 1.3, 3 h 58 min, with the release runs beside it; `runs/82_release_1_3_landed.rst`), as in runs 81 (release 1.3 at c195fb9, 4 h 14 min), 64 (release 1.0, 4 h 12 min), 67 (release 1.1, 3 h 40 min) and 73 (release 1.2, 5 h 48 min with the routed area recovery stage that release 1.3 dropped). The flow repeats its layouts exactly at the same thread count, and `python3 flow/handoff/same_layout.py SET SET` compares two built hand-off sets with the dates in the GDS and SPEF files left out.
`make metal-trial-slice` and `make metal-trial-top` repeat the metal-only ECO trials on a level's routed base (`METAL_TRIAL_SLICE_BASE`, `METAL_TRIAL_TOP_BASE`, `METAL_TRIAL_TOP_SLICE`), each with its own sign-off folder; the slice's took 1 h 40 min and the top's 1 h 30 min at four threads in run 80.
Release 1.4's targets (`eco/eco.mk`, `eco/bench.mk`): `make eco-source` (the patched copy in `build/eco/source`), `make eco-synth` (its synthesis at both levels, for the equivalence check), `make eco-slice` and `make eco-top` (each level's metal change on a copy of the base that make built, or of `ECO_SLICE_BASE` and `ECO_TOP_BASE`, with the slack through the changed pins and the mask listing), `make eco-wrong-base` (the stage must stop on a netlist with one line added), `make eco-handoff-slice-files`, `make eco-handoff-top-files`, `make eco-handoff-update`, `make eco-check-handoff` and `make eco-check-signoff` (the hand-off set, its read-back and the project's own checks on the changed levels), `make eco-signoff-slice` and `make eco-signoff-top` (release 1.4's sign-off configurations), `make eco-bench`, `make eco-bench-base` and `make eco-clear-mutants` (the new bench cases on the patched copy and on release 1.3's RTL, and the hand-made mutants of the new logic), and `make eco-base-as-run82` (the rebuilt base's GDS and SPEF against run 82's checksums). `make signoff` runs them in order, and `make signoff-base` keeps release 1.3's own build and sign-off.
Where `signoff` cannot measure a target, the own check stands in: flat timing across the levels, insertion delay, flat skew and tap spread, the shares and the scan shift. No SDC limits the slew on clock paths, so no clock-pin slew script is needed.
