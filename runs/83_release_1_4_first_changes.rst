Run 83: release 1.4's first metal changes, on copies of run 82's base
========================================================================

Checkout: the working tree of release 1.4's set-up (commit f4c8f80 and its first changes), with copies
of run 82's final databases, netlists, GDS, DEF, parasitics and views of both levels, and the top's
H-tree log, in a folder outside the build. Each step ran as its make target with the base folders
given (``ECO_SLICE_BASE``, ``ECO_TOP_BASE``), eight threads a stage unless said.

Why
---

The change files of release 1.4 (``eco/message_slice.txt``, ``eco/clownfish_gs.txt``) are written
from release 1.3's final netlists. Run 82's netlists were at hand, and their SHA-256 checksums
(slice 93a8412c..., top f5a8fe3e...) equal those of runs 76 and 80, so the changes could be tried on
run 82's layouts before the base was rebuilt.

The combinational clear
-----------------------

The first slice change cleared each counter in the cycle of its write: the write's decode went
straight to the counter's flops and its clock gate's enable.

- The metal ECO stage used its spares and the detailed router ran over the whole slice: 629
  violations at its first iteration, 0 at the end, 47 minutes in all.
- The final stage read setup -361.5 ps at SS. The worst path ran from the ``core_reset`` pin through
  the ring node's ``reg_valid`` and the write's decode, over long wires between x1 spares, to the enable
  of a counter's clock gate, which must settle before the gate's own clock edge.

The revision of the change
--------------------------

The change became a registered clear (interface chapter, registers): a spare flop per counter takes
the write's decode, and its output clears the count at the next edge, so the way from the access to
the counter has a whole cycle. The flop's output goes through a NAND2 with the counter's inverted
core reset and two inverters to the counter's 16 flops and its gate's enable. The slice's change
grew to 46 spares (5 flops, 17 inverters, 13 NAND2, 11 NOR2) and the top's to 15 and the revision's
tie pairs.

- The registered change's slice ECO started on the same base copy. Its stage placed the inverters
  40 to 69 um from their nets' centres, the spares near the counters having run short.
- The machine that held the build was replaced before that run's timing was read, and every file of
  run 83 and of run 84 (a base rebuilt from commit eef7e62 at eight threads) was lost with it.

The stage stops on a wrong base
-------------------------------

``make eco-wrong-base`` copies the base's final netlist with one more line and runs the slice's
metal ECO stage on it. The stage stopped before it started, with::

  eco_change: eco/message_slice.txt was written for base netlist 93a8412c..., and .../wrong_base/final.v is f2c36b39...

and left no ``metal_eco`` folder. Run 85 repeats the target on its rebuilt base.

Unchecked
---------

- The registered change's timing, its base comparison and its abstract were not read in this run;
  run 85 gives them.
