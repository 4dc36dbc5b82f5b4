# Clownfish-GS

Clownfish-GS is the receive-side NACK coalescer and pull-grant scheduler of one 400G port of a transport NIC, built in ASAP7 for 892.86 MHz.
It takes one packet header per cycle from the receive parser, records each message's arrivals in a 128-packet loss window, merges trimmed packets into retransmit requests of up to 16 packets, and grants senders permission to send, the message with the fewest remaining bytes first, within a budget of one bandwidth-delay product.
Everything it asks of a sender leaves as a 64-bit credit to the transmit scheduler.
The top level `clownfish_gs` holds the spine logic and four copies of the hardened partition `message_slice`, each with 128 message slots and three 128x64 register-file macros.

![clownfish_gs after routing in run 68: the four slices (dark grey) around the vertical spine, spine registers blue and logic green, the channels and the strip kept free under the H-tree's trunk hatched, ports red at the spine's ends](doc/images/clownfish_gs_routed.png)

This is release 1.1 (release notes in `doc/release.rst`).
Both levels pass sign-off and every one of the project's own checks, and `signoff/pending` is empty.
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit 4fc6b0c (run 67) built both levels from the RTL: `signoff run` said SIGNOFF PASS at `message_slice` (29 checks) and at `clownfish_gs` (30 checks), and again with the release bars (30 and 31 checks), and `make check-signoff` passed every check, the slice's utilization included; `make check-handoff` failed one of its 19 checks, on supply pin shapes on M1 and M2 in the slice's abstract.
Run 68 fixed that where the abstract is written, and ran the steps of `make signoff` in order on run 67's build at commit 5c91527: the slice's views and the top from its floorplan were redone, and both levels passed again (SIGNOFF PASS, 29 and 30 checks; with the release bars 30 and 31, every recorded figure within 2% of `runs/signoff.csv`), with `make check-signoff` passing and `make check-handoff` 19 of 19.
No clean `make signoff` has run at the landed commit: the stages that run 68 did not redo have no input that it changed.
The RTL is frozen at commit 3f70b64; since then only the ranked list's simulation checks changed (commit 571b786, armed by the slice's reset), and no logic.

## Targets and results

Figures from the release build: the slice from run 67 (`make signoff` from a clean checkout, `runs/67_widened_core_signoff.rst`), the top, the flat checks and the sign-off runs of both levels from run 68 on the same build (`runs/68_slice_abstract_supply_pins.rst`).
The slice's figures were the same in both runs.

| Target | Bound | Measured | Run |
|---|---|---|---|
| header rate, sustained | 1.0 per cycle | 1.0 | slice and top bench and gatesim (24 of 24 runs on each level's netlists), run 68 |
| credit rate, sustained | 1.0 per cycle | 1.0 | as above |
| trimmed header to retransmit request | 12 cycles | 10 | as above |
| cells per slice | about 24,000 (`RANK_DEPTH` 16 to 48) | 39,728 synthesized, 40,855 placed after routing, at `RANK_DEPTH` 16 | runs 67 and 68 |
| cells at the top | about 14,000 | 14,240 synthesized, 16,286 placed after routing (spine only); 154,462 logic cells in the whole block | run 68 |
| slice setup and hold, SS and FF, extracted, both modes | met | setup +14.1 ps, hold +9.8 ps; SIGNOFF PASS | runs 67 and 68 |
| top setup and hold, extracted, both modes | met | setup +28.7 ps SS, hold +3.0 ps FF (shift: +3.6 ps SS, +3.0 ps FF); SIGNOFF PASS | run 68 |
| flat setup and hold, both modes, SS and FF | met | setup +20.7 ps SS, hold +3.0 ps FF in both modes (`check-flat-timing`) | run 68 |
| insertion delay | 595 ps | 446.5 ps SS, 273.5 ps FF at the latest register, flat | run 68 (`check-clock-targets`) |
| flat skew | 100 ps | 42.3 ps SS, 32.8 ps FF | run 68 |
| tap arrival spread | 20 ps | 1.3 ps SS, 1.3 ps FF | run 68 |
| H-tree on M6 and M7 | no wire below M6 away from its pins | 0 shapes; trunk 112.4 um on M7, legs 118.5 and 117.9 um on M7, crossbar 22.7 um on M6 | run 68 (final stage) |
| H-tree regenerated from the placed database | same tree | the same 750 cells at the same places and the same stage figures (tap spread 0.7 ps, insertion 492.3 ps and flat skew 86.0 ps at SS, on placement estimates) in a second build | runs 67 and 68 (`make top-htree-repeat`) |
| hold buffers | under 8% of cell area | 1.79% slice, 3.58% top | run 68 (`check-shares`) |
| SLVT share of cells | 35% or less | 15.38% slice, 9.95% top | run 68 (`check-shares`) |
| slice utilization | 56% within a point | 56.31% of the core (cells, taps and macros) | runs 67 and 68 (`check-shares`; sign-off's own figure is the same) |
| slice outline | at most 11,200 um2 | 103.68 x 108 um, 11,197 um2 | runs 67 and 68 |
| die | at most 54,400 um2 | 238.46 x 226.26 um, 53,955 um2 | run 68 |
| channel between slices | 12 um or less | 10.03 um | run 68 (`check-shares`) |
| static IR drop | 1% slice, 2% top | slice 0.15%, top 1.92% | runs 67 and 68 |
| power at the workload | none | 26.86 mW a slice, 109.55 mW the block (estimates: register files from a typical view) | runs 67 and 68 |
| DRC, kit deck | 0 | 0 at each level | runs 67 and 68 |
| scan shift through every chain | all chains | slice 8 chains, top 36 chains through the spine and the slices: pass | run 68 (`check-scan`, `check-scan-top`) |
| four-state reset | no unknown control output | pass on both levels' RTL and the slice's netlist | run 68 (`check-reset-x`) |
| mutants caught | 85% overall, 70% in control | slice 29 of 30 and 20 of 20; top 96.7% and 100% | run 68 |
| coverage | 90% of lines and branches | 100% and 100% at each level (top 972 lines and 326 branches, slice 729 and 229), one expression excluded with its reason | run 68 |

Figures that rest on the register-file macro (its timing, power and the IR drop that follows) are estimates, because the kit gives it a single typical view.
That covers the macro's timing at every corner, which the constraints derate by 10% instead of 5%, its power, for which the specification counts 1.5 mW for each of the twelve macros on top of the view's own, and the static IR drop that follows.
`runs/table.rst` lists every run, and `runs/` keeps a record of each run that decided something.

## Closed and open

Closed: both levels are signed off from their final databases, with the release bars; the top's detailed route converges (0 markers in seven iterations, runs 67 and 68) once no cell stands under the blockages that keep the trunk on M6 and M7 and the crossbar is held to one M6 track; the H-tree has no wire below M6 away from its pins and meets insertion, skew and spread flat; the shift mode's hold at the top's chain heads is repaired by the same routed-database ECO as the slice's; the slice's core is sized for its routed area, so utilization after routing is 56.31% in the same outline; the hand-off views are committed and match the ones rebuilt (`[[rebuilt]]`, 7 views at each level), and the hand-off set reads back (19 of 19, `check-handoff`).
`make signoff` ran end to end from a clean checkout (run 67): both levels SIGNOFF PASS and `make check-signoff` passing every check, with `check-handoff` 18 of 19; run 68 fixed the slice abstract's supply pins and passed all 19 (`runs/68_slice_abstract_supply_pins.rst`).

Open:

- The stages before routing do not time the shift mode at registers behind clock gates (verification chapter, known weaknesses); the hold ECO on the routed database repairs those paths at both levels.
- Two behaviours of the RTL found by reading it are open questions for the specification (verification chapter).
- No clean `make signoff` has run at the landed commit: release 1.1's build is run 67's clean build with run 68's steps on it (about 3 h 40 min for a clean run, run 67).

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

Other targets: `make slice-place` and `make top-place` (the flow through detailed placement), `make slice-backend` and `make top-backend` (clock trees, routing, ECOs, GDS and views), `make top-htree-repeat` (the H-tree built a second time from the same placed database and compared), `make handoff` (both levels, then `make handoff-files`, which gathers the views for integration in `build/handoff` with stand-alone SDCs and budget files, the slice's part by `handoff-slice-files` and the top's by `handoff-top-files`; `make handoff-update` copies the text views into `handoff/` for commit), `make check-handoff` (reads the hand-off set back; `check-handoff-fails` must see it fail), `make signoff` (both levels from a clean checkout to GDS, the slice's hand-off part, its whole sign-off run beside the top's back end, the top's hand-off part and whole run, `make check-signoff` and `make check-handoff`; `SIGNOFF_FLAGS="--record"` or `"--release"` go to both runs, one per build, since `signoff` takes the two flags only in separate runs), `make check-signoff` (the project's own checks: scan shift at both levels, four-state reset, flat timing, clock targets, hold-buffer and SLVT shares, utilization and channels, each with a `-bad` target that must see it fail), `make check-list-assertions` and its `-bad` twin (the ranked list's checks from a random start and on a broken list, 17 minutes each), `make model` and `make bench`.
`make signoff SIGNOFF_FLAGS=--record` ran end to end from a clean checkout of commit 4fc6b0c in run 67, in 3 h 40 min on eight threads a stage (`runs/67_widened_core_signoff.rst`); run 64 did the same for release 1.0 in 4 h 12 min.
Where `signoff` cannot measure a target, the own check stands in: flat timing across the levels, insertion delay, flat skew and tap spread, the shares and the scan shift. No SDC limits the slew on clock paths, so no clock-pin slew script is needed.
