Run 86: the slice's change, second form, on run 85's rebuilt base
===================================================================

Checkout: the project's working tree at commit e870310, with a copy of run 85's rebuilt slice base
(``final.odb``, ``final.v``, ``final.gds``, views) in ``build/eco86/message_slice/base``, eight
threads, beside run 85's top sign-off::

  make slice-metal-eco BACKEND_THREADS=8 ECO_CHANGE=eco/message_slice.txt \
    SLICE_ECO_BASE=build/eco86/message_slice/base SLICE_METAL_ECO=build/eco86/message_slice/metal_eco

then ``flow/backend/eco_paths.tcl`` in both modes and ``flow/handoff/changed_masks.py``, as
``make eco-slice`` runs them.

Why
---

Run 85's slice change failed sign-off's slew check on 100 pins of 12 nets, each a net that the
change made or loaded and that an x1 spare or an address flop drove over 40 to 69 um of wire
(run record 85). The second form (``eco/write_change.py``, setting ``buffered``) gives those nets
drivers of their own:

- the three address bits that the change reads, the access and address pair 3 go through a buffer
  (``BUFx2``) each, so the base's address nets take one load more and no long wire;
- each counter's two low reset-or-clear nets come from an AO22 (the AND of the counter's inverted
  core reset and the clear flop's output, its other inputs on their tie) and an ``XOR2x2`` after it
  (a buffer, its other input on its tie), which the groups beside the counters still held; the
  NAND2 drives the counter's one high pin alone.

The change takes 51 spares: 5 AO22, 5 buffers, 5 flops, 7 inverters, 13 NAND2, 11 NOR2 and 5 XOR2.
The top's change is unchanged.

Result
------

- Spares: 51 used, 53.5 um from their nets' centres at the most (run 85: 69.1 um); the buffers of
  the access and of address pair 3 stand 53 um away, since each group holds one buffer.
- Routing: 81 nets made again; 631 violations at the first iteration, 0 at the seventh, in
  43 min 1 s (first iteration 17 min 5 s).
- The final stage: setup +21.7 ps at SS, hold +8.3 ps at FF, and 4 pins over the 0.32 ns slew limit
  at SS (run 85: 100), by 0.9 to 2.3 ps::

    spare_0_2_nand2_1/B   320.00  322.28  -2.28 (VIOLATED)
    spare_0_2_ao22/A2     320.00  322.22  -2.22 (VIOLATED)
    spare_0_1_nand2_1/B   320.00  321.03  -1.03 (VIOLATED)
    spare_0_1_ao22/A2     320.00  320.93  -0.93 (VIOLATED)

  All four lie on the outputs of the clear flops of counters 0x04 and 0x07 (``eco_clear_low_4``,
  ``eco_clear_low_7``), each an x1 flop output that now drives two far pins, the NAND2 and the AO22.
- Sign-off's own check (``signoff run signoff/message_slice_1_4.toml --only electrical,slack``, with
  this run's database in place of run 85's, 05:49 to 05:55) reads the same 4 pins and passes the
  slack check (setup +21.7 ps at SS, hold +9.8 ps at FF, both modes)::

    fail slew/func/SS: 4 pins over; worst spare_0_2_nand2_1/B 0.3223 ns (at most 0.32), spare_0_2_ao22/A2 0.3222 ns (at most 0.32)

- Base comparison: every cell reference and label and the 21 base layers the same, the V1 vias' M1
  different in 587 areas; the abstract equals the base's.
- No other check of sign-off ran on this change.

Next
----

A third form should leave each clear flop's output a single load: the counter's high pin can come
from an inverter of the XOR2x2's output instead of a NAND2 of the flop's output. A trial of that
form (run 87) was started on another copy of the base at 05:55 and had not finished when this record
was written; its change file is not committed. The change is not signed off until a whole sign-off
of both levels passes on it.
