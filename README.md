# Clownfish-GS

Clownfish-GS is the receive-side NACK coalescer and pull-grant scheduler of one 400G port of a transport NIC, built in ASAP7 for 892.86 MHz.
It takes one packet header per cycle from the receive parser, records each message's arrivals in a 128-packet loss window, merges trimmed packets into retransmit requests of up to 16 packets, and grants senders permission to send, the message with the fewest remaining bytes first, within a budget of one bandwidth-delay product.
Everything it asks of a sender leaves as a 64-bit credit to the transmit scheduler.
The top level `clownfish_gs` holds the spine logic and four copies of the hardened partition `message_slice`, each with 128 message slots and three 128x64 register-file macros.

![clownfish_gs after routing in run 68: the four slices (dark grey) around the vertical spine, spine registers blue and logic green, the channels and the strip kept free under the H-tree's trunk hatched, ports red at the spine's ends](doc/images/clownfish_gs_routed.png)

This is release 1.1 (release notes in `doc/release.rst`), with the function change of release 1.2 built and signed off at the slice, and not yet at the top.
Release 1.2 keeps the outstanding pull-grant count exact: a packet that needs a grant is taken only once the spine has picked its grant, a slot opens only on an unscheduled packet, and a first arrival returns budget by its packet number instead of the scheduled flag (interface chapter, grant budget; integration notes, changes from release 1.1).
Its RTL, bench, protocol models and slice flow are in this checkout.
Run 69 ran `make signoff` by its steps from a clean checkout (`runs/69_release_1_2.rst`): `message_slice` is SIGNOFF PASS (29 checks, and 30 with the release bars) in release 1.1's outline and with its pins, and its text views are committed; its utilization, 57.08%, is 0.08 of a point over the target's band.
The top built on it stopped twice at its final stage's own check of the H-tree's layers, because the router moved the crossbar off its M6 track, so `clownfish_gs` has no release 1.2 layout, sign-off run, own checks or views; its committed views are release 1.1's.

## Targets and results

The slice's figures are release 1.2's, from run 69 (commit 1ea2233 built the layout; the sign-off runs ran at commit 4d79171, whose later commits changed only the bench, the models and documents).
The top's and the flat figures are release 1.1's, from run 68 (`runs/68_slice_abstract_supply_pins.rst`), on release 1.1's slice; release 1.2's top has not been rebuilt to the end.

| Target | Bound | Measured | Run |
|---|---|---|---|
| header rate, sustained | 1.0 per cycle | 1.0 | slice bench and gatesim on the slice's synthesized and final netlists (24 of 24 runs), run 69 |
| credit rate, sustained | 1.0 per cycle | 1.0 | as above |
| trimmed header to retransmit request | 12 cycles | 10 | as above |
| cells per slice | about 24,000 (`RANK_DEPTH` 16 to 48) | 40,493 synthesized, 41,853 placed after routing, at `RANK_DEPTH` 16 | run 69 |
| cells at the top | about 14,000 | 14,240 synthesized, 16,286 placed after routing (spine only); release 1.1 | run 68 |
| slice setup and hold, SS and FF, extracted, both modes | met | setup +3.9 ps, hold +9.9 ps; SIGNOFF PASS | run 69 |
| top setup and hold, extracted, both modes | met | release 1.1: setup +28.7 ps SS, hold +3.0 ps FF (shift: +3.6 ps SS, +3.0 ps FF); release 1.2 not run | run 68 |
| flat setup and hold, both modes, SS and FF | met | release 1.1: setup +20.7 ps SS, hold +3.0 ps FF in both modes; release 1.2 not run | run 68 |
| insertion delay | 595 ps | release 1.1: 446.5 ps SS, 273.5 ps FF at the latest register, flat | run 68 (`check-clock-targets`) |
| flat skew | 100 ps | release 1.1: 42.3 ps SS, 32.8 ps FF | run 68 |
| tap arrival spread | 20 ps | release 1.1: 1.3 ps SS, 1.3 ps FF | run 68 |
| H-tree on M6 and M7 | no wire below M6 away from its pins | release 1.1: 0 shapes; release 1.2's top: 2 shapes (0.8 um of M5 at the east leg's pin), the crossbar moved to another M6 track | runs 68 and 69 |
| H-tree regenerated from the placed database | same tree | release 1.1: the same 750 cells at the same places in a second build | runs 67 and 68 (`make top-htree-repeat`) |
| hold buffers | under 8% of cell area | 1.79% slice (run 69), 3.58% top (run 68) | `check-shares` |
| SLVT share of cells | 35% or less | 10.99% slice (run 69), 9.95% top (run 68) | `check-shares` |
| slice utilization | 56% within a point | 57.08% of the core (cells, taps and macros): missed by 0.08 of a point | run 69 (`check-shares`) |
| slice outline | at most 11,200 um2 | 103.68 x 108 um, 11,197 um2, with release 1.1's pins | run 69 |
| die | at most 54,400 um2 | 238.46 x 226.26 um, 53,955 um2 (release 1.1) | run 68 |
| channel between slices | 12 um or less | 10.03 um (release 1.1) | run 68 (`check-shares`) |
| static IR drop | 1% slice, 2% top | slice 0.14% (run 69), top 1.92% (run 68) | sign-off |
| power at the workload | none | 26.91 mW a slice (run 69); 109.55 mW the block (release 1.1, run 68) (estimates: register files from a typical view) | sign-off |
| DRC, kit deck | 0 | 0 at the slice (run 69), 0 at the top (run 68) | sign-off |
| scan shift through every chain | all chains | slice 8 chains (run 69, `check-scan`); top 36 chains (release 1.1, run 68) | `check-scan`, `check-scan-top` |
| four-state reset | no unknown control output | pass on both levels' RTL and the slice's netlist | CI trial of commit d3969d9 (`check-reset-x`) |
| mutants caught | 85% overall, 70% in control | slice 96.7% and 100%, top 96.7% and 100%; 9 of 9 hand-made mutants of the grant check (`make check-grant-mutants`) | run 69 (slice); `signoff run --only mutants` at the top on commit c0ab823 |
| coverage | 90% of lines and branches | 100% and 100% at each level (slice 750 lines and 235 branches, top 993 and 332), one expression excluded with its reason | run 69 (slice); `signoff run --only coverage` at the top on the bench of commit 57c4db2 |

Figures that rest on the register-file macro (its timing, power and the IR drop that follows) are estimates, because the kit gives it a single typical view.
That covers the macro's timing at every corner, which the constraints derate by 10% instead of 5%, its power, for which the specification counts 1.5 mW for each of the twelve macros on top of the view's own, and the static IR drop that follows.
`runs/table.rst` lists every run, and `runs/` keeps a record of each run that decided something.

## Closed and open

Closed in release 1.2: the two budget weaknesses of release 1.1 (a slot-opening scheduled header returned a unit, and a packet sent without its grant leaked one); the bench's grant cases fail on release 1.1's RTL (the drained count read 108 against 0) and pass on release 1.2's; a stale refill-sweep read that granted packets twice in release 1.1, found by the change's review, is fixed and has a bench of its own at the slice; the protocol models follow the new rule (`make model`); the slice is signed off in release 1.1's outline with the same 307 pins.

Open:

- `clownfish_gs` at release 1.2: its final stage fails the H-tree layer check (run 69's two attempts, `runs/69_release_1_2.rst`). Signal nets take the crossbar's M6 track, and the router moves the crossbar to a free track 1.2 um away (bands of 0.5 um) or 2.9 um away (bands of 2.5 um, not taken in). The next step is to route the crossbar before the signal nets, for example as a fixed pre-route on its track. Until then the top has no release 1.2 sign-off run, flat timing, clock targets, scan shift, shares, hand-off read-back or views, and `signoff/pending` lists each top check that reads its final database (a run of the top's configuration on run 69's build passed lock, size, design, bench, coverage and mutants and failed the rest on the missing database).
- Slice utilization 57.08% against 56% within a point (`signoff/pending`).
- The H-tree stage folds a clone that CTS makes of a group root back into its group (commit e507449); on run 69's first top layout the final stage's flat skew estimate was 99.3 ps at SS against 100 ps, because the folded gates sit one buffer level above their group.
- The stages before routing do not time the shift mode at registers behind clock gates (verification chapter, known weaknesses); the hold ECO on the routed database repairs those paths at both levels.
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

Other targets: `make slice-place` and `make top-place` (the flow through detailed placement), `make slice-backend` and `make top-backend` (clock trees, routing, ECOs, GDS and views), `make top-htree-repeat` (the H-tree built a second time from the same placed database and compared), `make handoff` (both levels, then `make handoff-files`, which gathers the views for integration in `build/handoff` with stand-alone SDCs and budget files, the slice's part by `handoff-slice-files` and the top's by `handoff-top-files`; `make handoff-update` copies the text views into `handoff/` for commit), `make check-handoff` (reads the hand-off set back; `check-handoff-fails` must see it fail), `make signoff` (both levels from a clean checkout to GDS, the slice's hand-off part, its whole sign-off run beside the top's back end, the top's hand-off part and whole run, `make check-signoff` and `make check-handoff`; `SIGNOFF_FLAGS="--record"` or `"--release"` go to both runs, one per build, since `signoff` takes the two flags only in separate runs), `make check-signoff` (the project's own checks: scan shift at both levels, four-state reset, flat timing, clock targets, hold-buffer and SLVT shares, utilization and channels, each with a `-bad` target that must see it fail), `make check-list-assertions` and its `-bad` twin (the ranked list's checks from a random start and on a broken list, 17 minutes each), `make check-grant-mutants` (nine hand-made mutants of the grant check and the sweep's state write checks, each tried with every bench run; 8 minutes), `make model` and `make bench`.
`make signoff SIGNOFF_FLAGS=--record` ran end to end from a clean checkout of commit 4fc6b0c in run 67, in 3 h 40 min on eight threads a stage (`runs/67_widened_core_signoff.rst`); run 64 did the same for release 1.0 in 4 h 12 min.
Where `signoff` cannot measure a target, the own check stands in: flat timing across the levels, insertion delay, flat skew and tap spread, the shares and the scan shift. No SDC limits the slew on clock paths, so no clock-pin slew script is needed.
