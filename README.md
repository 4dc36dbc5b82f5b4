# Clownfish-GS

Clownfish-GS is the receive-side NACK coalescer and pull-grant scheduler of one 400G port of a transport NIC, built in ASAP7 for 892.86 MHz.
It takes one packet header per cycle from the receive parser, records each message's arrivals in a 128-packet loss window, merges trimmed packets into retransmit requests of up to 16 packets, and grants senders permission to send, the message with the fewest remaining bytes first, within a budget of one bandwidth-delay product.
Everything it asks of a sender leaves as a 64-bit credit to the transmit scheduler.
The top level `clownfish_gs` holds the spine logic and four copies of the hardened partition `message_slice`, each with 128 message slots and three 128x64 register-file macros.

![clownfish_gs after routing in run 63: the four slices (dark grey) around the vertical spine, spine registers blue and logic green, the channels and the strip kept free under the H-tree's trunk hatched, ports red at the spine's ends](doc/images/clownfish_gs_routed.png)

This is release 1.0 (release notes in `doc/release.rst`).
Both levels pass sign-off: `signoff run` says SIGNOFF PASS at `message_slice` (30 checks) and at `clownfish_gs` (30 checks), and again with the release bars (`--release`: 30 and 31 checks), with every recorded figure within 2% of `runs/signoff.csv` (runs 60 and 63).
`make signoff` from a clean checkout rebuilt both levels on a new machine with the same figures and the same verdicts (run 64), and `make handoff` then gathered the hand-off set from that build.
One target of the project's own checks is still missed, the slice's utilization; it stands in `signoff/pending` and in the table below.
The RTL is frozen at commit 3f70b64; since then only the ranked list's simulation checks changed (commit 571b786, armed by the slice's reset), and no logic.

## Targets and results

Figures from the release build in clean checkouts: the slice in runs 53 to 60 (commits 962d3a2 to 56c9249), the top and the sign-off runs of both levels in runs 62 and 63 (commits 417d0f0 to 19d5b82).
Run 64, `make signoff` from a clean checkout of commit 43ed160, gave again every sign-off and own-check figure below, to the last digit that the reports print; it does not run the H-tree's repeat build (run 62), and the H-tree's lengths by layer are given from its final stage.

| Target | Bound | Measured | Run |
|---|---|---|---|
| header rate, sustained | 1.0 per cycle | 1.0 | slice bench and gatesim, run 60; top bench and gatesim (24 of 24 runs on the top's netlists), run 63 |
| credit rate, sustained | 1.0 per cycle | 1.0 | as above |
| trimmed header to retransmit request | 12 cycles | 10 | as above |
| cells per slice | about 24,000 (`RANK_DEPTH` 16 to 48) | 39,728 synthesized, 41,022 placed after routing, at `RANK_DEPTH` 16 | run 60 |
| cells at the top | about 14,000 | 14,240 synthesized, 16,298 placed after routing (spine only); 154,462 in the whole block | run 63 |
| slice setup and hold, SS and FF, extracted, both modes | met | setup +4.7 ps, hold +9.4 ps; SIGNOFF PASS | run 60, `--release` in run 63 |
| top setup and hold, extracted, both modes | met | setup +54.2 ps SS, hold +3.0 ps FF (shift: +17.6 ps SS, +3.0 ps FF); SIGNOFF PASS | run 63 |
| flat setup and hold, both modes, SS and FF | met | setup +4.7 ps SS (inside the slice), hold +3.0 ps FF in both modes (`check-flat-timing`) | run 63 |
| insertion delay | 595 ps | 450.8 ps SS, 269.2 ps FF at the latest register, flat | run 63 (`check-clock-targets`) |
| flat skew | 100 ps | 41.7 ps SS, 27.4 ps FF | run 63 |
| tap arrival spread | 20 ps | 2.7 ps SS, 1.9 ps FF | run 63 |
| H-tree on M6 and M7 | no wire below M6 away from its pins | 0 shapes; trunk 112.5 um on M7, each leg 118.2 um on M7 | run 64 (final stage) |
| H-tree regenerated from the placed database | same tree | the same 752 cells at the same places, same figures, in a second build | run 62 (`make top-htree-repeat`) |
| hold buffers | under 8% of cell area | 1.83% slice, 3.62% top | run 63 (`check-shares`) |
| SLVT share of cells | 35% or less | 15.28% slice, 9.92% top | run 63 (`check-shares`) |
| slice utilization | 56% | 58.50% of the core (cells, taps and macros) | run 63 (`check-shares`), open |
| slice outline | at most 11,200 um2 | 103.68 x 108 um, 11,197 um2 | run 60 |
| die | at most 54,400 um2 | 238.46 x 226.26 um, 53,955 um2 | run 63 |
| channel between slices | 12 um or less | 10.03 um | run 63 (`check-shares`) |
| static IR drop | 1% slice, 2% top | slice 0.33%, top 1.91% | runs 60 and 63 |
| power at the workload | none | 26.71 mW a slice, 108.74 mW the block (estimates: register files from a typical view) | runs 60 and 63 |
| DRC, kit deck | 0 | 0 at each level | runs 60 and 63 |
| scan shift through every chain | all chains | slice 8 chains, top 36 chains through the spine and the slices: pass | run 63 (`check-scan`, `check-scan-top`) |
| four-state reset | no unknown control output | pass on both levels' RTL and the slice's netlist | run 63 (`check-reset-x`) |
| mutants caught | 85% overall, 70% in control | slice 29 of 30 and 20 of 20; top 96.7% and 100% | runs 60 and 63 |
| coverage | 90% of lines and branches | 100% and 100% at each level (top 972 lines and 326 branches, slice 729 and 229), one expression excluded with its reason | runs 60 and 63 |

Figures that rest on the register-file macro (its timing, power and the IR drop that follows) are estimates, because the kit gives it a single typical view.
That covers the macro's timing at every corner, which the constraints derate by 10% instead of 5%, its power, for which the specification counts 1.5 mW for each of the twelve macros on top of the view's own, and the static IR drop that follows.
`runs/table.rst` lists every run, and `runs/` keeps a record of each run that decided something.

## Closed and open

Closed in the release build: both levels are signed off from their final databases, with the release bars; the top's detailed route converges (0 markers in eight iterations, run 62) once no cell stands under the blockages that keep the trunk on M6 and M7; the H-tree has no wire below M6 away from its pins and meets insertion, skew and spread flat; the shift mode's hold at the top's chain heads is repaired by the same routed-database ECO as the slice's; the hand-off views are committed and match the ones rebuilt (`[[rebuilt]]`, 7 views at each level), and the hand-off set reads back (19 of 19, `check-handoff`).
`make signoff` ran end to end from a clean checkout (run 64): both levels SIGNOFF PASS, `check-handoff` 19 of 19, and `make check-signoff` passing every check but the slice's utilization, which fails as in run 63.

Open, each in `signoff/pending` or listed in the verification chapter:

- The slice's utilization is 58.50% against 56% within a point (`check-shares` fails on it). The die-area goal fixes the outline at 11,197 um2, and the clock tree, the port buffers (302), the buffers on the test controls (502), repair and the hold buffers (999) add 6.6% to the synthesized cell area after the outline is set. One attempt (run 65) widened the core to the outline's west and east edges and sized it for the routed area: the slice came to 56.31% and signed off, but the top built on it then failed the H-tree's layer rule on a 0.22 um M5 jog where the crossbar changes M6 track beside the centre buffer, so the change was not taken in. Run 66 held the crossbar to one M6 track with M6 blockages beside it, and the top's final stage then passed on that slice (0 shapes below M6, setup +40.3 ps, hold +3.0 ps). Neither change is in the release build: taking them in needs both levels rebuilt, the text views committed again and both levels judged whole (about 4 h 15 min, run 64).
- The stages before routing do not time the shift mode at registers behind clock gates (verification chapter, known weaknesses); the hold ECO on the routed database repairs those paths at both levels.
- Two behaviours of the RTL found by reading it are open questions for the specification (verification chapter).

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
`make signoff SIGNOFF_FLAGS=--record` ran end to end from a clean checkout of commit 43ed160 in run 64, in 4 h 12 min on eight threads a stage, beside run 65 on the same machine, and rebuilt the release's figures (`runs/64_clean_signoff.rst`).
Where `signoff` cannot measure a target, the own check stands in: flat timing across the levels, insertion delay, flat skew and tap spread, the shares and the scan shift. No SDC limits the slew on clock paths, so no clock-pin slew script is needed.
