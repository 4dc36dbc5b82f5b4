Run 50: slice synthesis that keeps register names
=================================================

Database: trial syntheses of the slice at commit 571b786, one with ORFS's stock script and one with
``flow/common/synth_memories.tcl`` as its canonicalization hook; the rtl check ran on each netlist
through a scratch configuration whose layout and synthesis files were that netlist.

The rtl check of run 42 left 618 of 3,077 register next states unproved and 1,572 RTL registers
without a partner, while equiv proved the layout equal to the synthesized netlist. The slang
front end turns every unpacked register array (the ranked list's entries, the slot flags'
generations, the update engine's history and the output queues' storage) into a memory, and
synthesis merged its words into wide ones before mapping them to flops. Each flop was then named
after the wide word, so that ``u_rank_list.entry_count[7][9]`` of the RTL became
``u_rank_list.entry_count[0][100]``, and names such as ``group_generation[1][2]`` existed on both
sides for different bits. Every other unproved register read one of those arrays.

The hook runs ``memory_collect`` and ``memory_map`` ahead of the stock passes, so every array
element becomes flops under its own name. The scan swap keeps instance names, and registers that
drive a unit's outputs paired already, so neither needed a change.

::

  rtl (stock):  FAIL, 618 of 3077 next states differ, 1572 RTL registers unmatched
  rtl (hook):   PASS, 4745 of 4745 register next states proved

=====================================  ===============  ===============
Figure                                 stock            with the hook
=====================================  ===============  ===============
rtl next states proved                 2,459 of 3,077   4,745 of 4,745
registers without a partner (RTL)      1,572            0
synthesized cells                      39,629           39,731
logic cells, buffers and ties aside    30,561           30,531
unplaced SS worst slack on clk         401 ps           375 ps
=====================================  ===============  ===============

The top has no register arrays, and its netlist came out unchanged. Placement, equiv and timing
were not run on the trial netlists; the rebuilt slice (run 53) gives them.
