Run 51: slice clock tree with leaf buffers of the register files' own
=====================================================================

Database: the placed slice of run 27 (``05_detail_place.odb``), clock-tree stage only, timed on
placement parasitics at SS with the clock propagated.

The slice's latest registers in run 27 all hung on the three register leaves that had also been
given the register files' clock pins after the tree was built. Those leaves' registers arrived at
323 to 329 ps against 306 to 308 ps for the latest of the other leaves, and the register files
themselves at 331 to 335 ps. The load of two macro clock pins on a leaf built for its registers
was the cause.

``flow/backend/cts.tcl`` now gives each register file a BUFx12 of its own, 2 um west of its clock
pins, fed from the same net as the nearest register leaf, so that the macro sits at the depth of a
leaf without loading one.

::

  macro clock: u_bitmap_high.u_macro on clknet_macro_u_bitmap_high_u_macro_clk, fed beside clkbuf_leaf_233_clk_regs, 4.8 um away
  cts_built: clk slow insertion mean 290.0 ps, earliest 273.2 ps, latest 302.4 ps, 4623 registers

============================================  ============  ============
Figure at the tree stage (SS)                 before        after
============================================  ============  ============
insertion, mean                               289.7 ps      290.0 ps
insertion, earliest to latest                 272.8-319.8   273.2-302.4
insertion at FF, latest                       180.2 ps      173.5 ps
setup worst slack before repair               -53.4 ps      -58.4 ps
============================================  ============  ============

The figures after the tree stage come from the rebuilt slice (run 53). The flat insertion of
run 44 counted 644.0 ps to the latest slice register, of which the H-tree took about 333 ps.
