# Clownfish-GS

Clownfish-GS is the receive-side NACK coalescer and pull-grant scheduler of one 400G port of a transport NIC, built in ASAP7 for 892.86 MHz.
It takes one packet header per cycle from the receive parser, records each message's arrivals in a 128-packet loss window, merges trimmed packets into retransmit requests of up to 16 packets, and grants senders permission to send, the message with the fewest remaining bytes first, within a budget of one bandwidth-delay product.
Everything it asks of a sender leaves as a 64-bit credit to the transmit scheduler.
The top level `clownfish_gs` holds the spine logic and four copies of the hardened partition `message_slice`, each with 128 message slots and three 128x64 register-file macros.

![clownfish_gs after detailed placement: four slices (grey) around the vertical spine, spine registers blue and logic green](doc/images/clownfish_gs_placed.png)

The design is **not signed off**.
The RTL, the testbench and both levels through placement exist at full size.
The slice's clock tree and global route have been tried only on an earlier placement of the slice at `RANK_DEPTH` 32 (runs 20 to 22), and routing, GDS, the H-tree and the whole sign-off run are still to come.

## Targets and results

| Target | Bound | Measured | Run |
|---|---|---|---|
| header rate, sustained | 1.0 per cycle | 1.0 | bench `workload` on the RTL, `signoff --only bench` at commit 3f70b64 |
| credit rate, sustained | 1.0 per cycle | 1.0 | as above |
| trimmed header to retransmit request | 12 cycles | 10 | as above |
| throughput and latency on the netlist | measured | not run | gate-level runs not yet made |
| cells per slice | about 24,000 (`RANK_DEPTH` 16 to 48) | 39,870 at `RANK_DEPTH` 16 | run 04 (synthesis) |
| cells at the top | about 14,000 | 14,063 after placement | run 07 |
| slice placed setup slack at SS, ideal clocks | -56 ps or better | +38.0 ps | run 05 |
| top placed setup slack at SS, ideal clocks | -56 ps or better | +110.5 ps | run 07 |
| slice utilization | 56% | 54.8% after placement | run 05 |
| channel between slices | 12 um or less | 10.03 um | run 06 floorplan |
| outline | plan: slice 60 x 108 um, die 150 x 226 um | slice 103.68 x 108 um, die 238.46 x 226.26 um | run 06 floorplan |
| SLVT share of cells | 35% or less | 16.9% slice, 10.6% top | runs 05 and 07 |
| flat setup and hold, both modes, SS and FF | met | not run | needs clock trees and routing |
| insertion delay, flat skew, tap spread | 595 ps, 100 ps, 20 ps | not run | needs the H-tree |
| hold buffers | under 8% of cell area | not run | needs hold repair after the clock tree |
| static IR drop | 1% slice, 2% top | not run | needs routed levels |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20 (slice configuration); both bars met at the top | `signoff --only mutants` on clean checkouts of commit dea0887 |

Figures that rest on the register-file macro (its timing, power and the IR drop that follows) are estimates, because the kit gives it a single typical view.
`runs/table.rst` lists every run and `runs/` keeps a record of each run that decided something.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `clownfish_gs.sv` and `message_slice.sv` are the two levels |
| `models/` | behavioural model of the `fakeregfile_128x64` macro with the LEF's pins |
| `tb/` | self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the message protocol and of the slot pipeline |
| `flow/` | ORFS synthesis set-up, SDCs by mode, and the project's own floorplan, grid, scan, placement and back-end stages |
| `signoff/` | sign-off configurations, the locked limits and the open items (`pending`) |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset, layout picture |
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

This runs `signoff run --only lock,design,bench,mutants` on both levels, the slice through global placement with checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, `signoff run --early` on both levels, the floorplan and scan target check with its failing case, and the four-state reset check.
CI runs it from `.ci/run` on a clean checkout.

Other targets: `make slice-place` and `make top-place` (the flow through detailed placement), `make slice-backend` (clock tree, routing, GDS and views of the slice), `make model`, `make bench`, `make check-scan` and `make check-reset-x`.
