Integration notes
=================

Clownfish-GS is integrated as one hard block, ``clownfish_gs``, for each port of the NIC.
It holds four instances of the hardened partition ``message_slice``, which chip integration never sees apart from the top's views.
The receive parser drives the header link, the transmit scheduler takes the credit link, and the host's register ring passes through the block once.
This chapter gives what chip integration must provide and what it receives: views, clocks, resets, test access and power.
The ports themselves are specified in the interface chapter.

Changes from release 1.3
------------------------

Release 1.5 mends one defect of the slice and is laid out again at both levels from its RTL.
Its outlines, pins and LEF abstracts are release 1.3's, and every other view is new.

=================================================  ==================================================  ==================================================
Item                                               Release 1.3                                         Release 1.5
=================================================  ==================================================  ==================================================
``BLOCK_ID``                                       0x0C1F0003                                          0x0C1F0005
a slice's ``intake_ready``                         high with at most 6 entries in each of its NACK     high with at most 5 entries in each, so that a
                                                   and done queues; a header in the fourth cycle of    header in each of the 4 cycles after a cycle in
                                                   its promise, with the spine's queues full, could    which it is high is always taken
                                                   overwrite a queued retransmit request
``hdr_ready``                                      falls when a slice's queue holds more than 6        falls when a slice's queue holds more than 5
                                                   entries                                             entries
=================================================  ==================================================  ==================================================

The block's own distributor delivers at most 3 headers after a slice's ``intake_ready`` falls, so release 1.3's defect does not show at the block's ports; it shows only where something else drives a slice's header pins.
The block still takes one header and sends one credit every cycle, sustained.

Changes from release 1.2
------------------------

Release 1.3 keeps the ports, the pins and outlines of both levels and the register map of release 1.2, and prepares the base layers for metal-only changes.

=================================================  ==================================================  ==================================================
Item                                               Release 1.2                                         Release 1.3
=================================================  ==================================================  ==================================================
``BLOCK_ID``                                       0x0C1F0002                                          0x0C1F0003; the revision field [7:0] can be set in
                                                                                                       the metal alone
scheduled flag (``hdr_data[2]``)                   registered in the spine and sent to every slice,    not registered; each slice's ``hdr_scheduled`` pin
                                                   which does not read it                              is tied low at the top
spare cells                                        none                                                16 groups at each level, 192 cells and 20.06 um2
                                                                                                       a level, listed in the hand-off set
=================================================  ==================================================  ==================================================

The scheduled flag has not been read by any slice since release 1.2, so its registers are gone from the spine, and the slice keeps its ``hdr_scheduled`` pin so that its abstract does not change.
A top-level netlist that integration builds around the slice must tie that pin low, as the top does.
Each revision bit of ``BLOCK_ID`` is driven by one of a pair of tie cells (``u_spine_registers.u_revision.g_bit[N].u_high`` and ``u_low``), the other one unloaded beside it, and a metal-only change moves the bit's loads from one to the other (metal-only ECO below).
Host software should read ``BLOCK_ID`` to tell metal revisions of one release apart.

Changes from release 1.1
------------------------

Release 1.2 keeps the ports, the pins and outlines of both levels and the addresses and fields of every register of release 1.1.
It changes how the block treats packets that need a pull grant, so that ``GRANT_OUTSTANDING`` stays exact whatever the senders do.
The figures below are release 1.2's, from run 72, which run 73, its release build, gave again (release notes).

=================================================  ==================================================  ==================================================
Item                                               Release 1.1                                         Release 1.2
=================================================  ==================================================  ==================================================
budget returned by                                 a first arrival with the scheduled flag set,        a first arrival of a packet at or above the first
                                                   a header that opens a slot included                 granted offset; header bit 2 is not read
data packet sent before its grant was picked       taken; its grant is sent later and its unit is      dropped and counted in ``DROPPED_STALE``; taken
                                                   never returned                                      when it is sent again under the grant
header for an inactive slot whose packet needs     opens the message                                   dropped and counted in ``DROPPED_STALE``
a grant (a late packet after a core reset)
``BLOCK_ID``                                       0x0C1F0001                                          0x0C1F0002
``DROPPED_STALE``                                  old or unexpected generations                       also packets sent ahead of their grant
=================================================  ==================================================  ==================================================

A transport whose senders send each scheduled packet only after its grant has left the block sees no change in the credits.
Host software no longer needs to rewrite ``GRANT_OUTSTANDING`` to win back units that faulty senders have taken, and a rising ``DROPPED_STALE`` outside core resets points at a sender that runs ahead of its grants.

Hand-off views
--------------

``make handoff`` builds the views from a clean checkout and collects them in ``build/handoff``.
The SDCs in the hand-off read without the sign-off package.
They are written from the project's constraints on the final database.
The slice's budget file is written in place, and each query for the mean clock arrival becomes a ``-reference_pin`` on the clock pin of the register nearest that mean at both the slow and the fast corner, with the mean at each corner given in a comment.
Because the tree is built, the clocks are propagated.
Each level's ``LEVEL_budgets.sdc`` holds its port budgets with resolved values, one line for each port and side, and is read after the clocks of ``LEVEL_func.sdc``.
``make check-handoff`` reads each hand-off SDC into a fresh session against the hand-off netlist and views, fails on any object that is not found, and checks that the timer then holds the same constraints as from the project's file.
The same check opens every LEF and GDS in KLayout and OpenROAD, links the top on the slice's LEF and Liberty, reads every SPEF, and checks that the top's GDS holds the slice's layout four times.

=======================  ===============================================  ==========================================
View                     Level                                            Notes
=======================  ===============================================  ==========================================
GDS                      ``message_slice`` and ``clownfish_gs``           streamed with the kit's layer map, the register file as an empty cell
LEF abstract             ``message_slice`` and ``clownfish_gs``           pins on the spine-facing edge (slice), at the spine's ends (top)
Liberty                  ``message_slice`` and ``clownfish_gs``           slow, typical and fast, each written in a session of its own
netlist                  both levels                                      after routing, with scan, without fill and tap cells
SPEF                     both levels                                      one extraction rule set: the slice's one file serves every corner, the top's slow and fast files hold the same extraction
SDC                      both levels, each mode                           stand-alone, with the mean arrivals resolved
H-tree script            ``clownfish_gs``                                 rebuilds the clock tree from the placed top database
port budgets             both levels                                      ``LEVEL_budgets.sdc``, derived in the constraints chapter
spare cells              both levels                                      ``LEVEL_spare_cells.txt``: instance, master, place and orientation
=======================  ===============================================  ==========================================

The kit has one extraction rule set, so the slow and fast parasitics of a level come from the same extraction.

Clocks
------

Alignment at the ports
^^^^^^^^^^^^^^^^^^^^^^

Every port delay of ``clk`` counts from the mean arrival of ``clk`` at the block's own registers, and every ``ring_clk`` port delay from the mean arrival of ``ring_clk`` at the block's ring registers.
The neighbouring parser, transmit scheduler and ring host must therefore be clocked so that their registers see the same edge at that time.
The block's insertion delay in the table below is therefore part of the chip's clock plan, and the neighbours' clock paths must be balanced to it.

Any difference between the two arrivals comes out of the neighbour's share of the cycle.
A neighbour whose clock arrives *x* ps after the block's mean has *x* ps less of its 560 ps (headers) or 504 ps (``crd_ready``).
A neighbour whose clock arrives *x* ps earlier must hold its outputs *x* ps past its own edge, since the block's inputs are checked for hold against 0 ps.
``crd_ready`` drives the load enable of the credit port register directly, so it should come straight from a register of the transmit scheduler with nothing but wire behind it.

Clock figures
^^^^^^^^^^^^^

The figures below come from run 81, release 1.3's build: the slice's and the top's final databases, each from its final stage without derating, and the flat check of both levels (``check-clock-targets``), which reads late arrivals with the on-chip variation derate of the constraints.
The slice's own tree is given by its final stage.
They rest on the register file's typical view.

================================================================  ====================  ====================  ====
Figure                                                            SS                    FF                    Run
================================================================  ====================  ====================  ====
``clk`` at the four slice taps                                    163.6 to 164.7 ps     102.0 to 102.6 ps     81
tap spread (target 20 ps), flat                                   1.0 ps                0.6 ps                81
``clk`` at the spine's registers, mean                            392.5 ps              232.6 ps              81
``clk`` at the spine's registers, earliest to latest              382.6 to 404.3 ps     224.6 to 243.5 ps     81
port skew at the spine's 114 port registers                       9.3 ps                7.7 ps                81
slice's own tree from its ``clk`` pin, mean                       258.6 ps              148.8 ps              81
slice's own tree, earliest to latest                              245.7 to 279.7 ps     141.7 to 158.2 ps     81
insertion to the latest register (target 595 ps), flat            437.1 ps              263.2 ps              81
skew over every register of both levels (target 100 ps), flat     38.3 ps               23.9 ps               81
``ring_clk`` at the spine's ring registers, mean                  238.7 ps              132.7 ps              81
``ring_clk`` at the spine's ring registers, earliest to latest    229.2 to 242.3 ps     125.1 to 137.2 ps     81
================================================================  ====================  ====================  ====

The H-tree reaches the taps in about 164 ps at SS, and the slice's own tree adds 246 to 280 ps behind each tap, so the latest register of the block arrives 157.9 ps inside the 595 ps budget (flat, run 81).
The latest register is one of a slice's slot flags (``u_slot_flags.ranked[31]``), and the earliest one of a slice's update engine registers at SS (398.8 ps, flat) and one of the spine's done queues at FF.
In release 1.2 the spine's reset synchronizers behind a moved leaf buffer arrived latest (446.2 ps) and the flat skew was 78.6 ps; release 1.3 groups the spine's registers by quarter and balances each clock gate's subtree (implementation chapter, H-tree).

Core clock
^^^^^^^^^^

``clk`` runs at 892.86 MHz (1.12 ns) in functional operation and at 200 MHz in scan shift.
It enters at the ``clk`` port at the spine's south end, and a symmetric H-tree on M6 and M7 carries it to one tap at the middle of each slice's spine-facing edge.
The spine's registers that face a slice are clocked from that slice's leg of the tree, and the rest of the spine from the trunk, all balanced to the slices' own insertion.
The H-tree script rebuilds the tree from the placed top database, so the tree is rebuilt whenever the top is placed again.

Ring clock
^^^^^^^^^^

``ring_clk`` runs at 250 MHz and is asynchronous to ``clk``, with any phase.
It enters beside ``clk`` at the spine's south end and gets a conventional tree to the spine's ring registers and to each slice's ``ring_clk`` pin at the south end of its edge.
Every crossing between the two clocks passes a two-flop synchronizer or a handshake whose data is held while it crosses, and sign-off bounds each crossing's delay to one core period.
Both clocks must run whenever either reset is applied, and the ring clock must run whenever the host uses the ring.

Resets
------

``rst_n`` resets the core logic of the spine and of all four slices together, and ``ring_rst_n`` resets every ring node and the ring port stage.
Each is asserted asynchronously, active low, and released through a synchronizer of its own clock, so either may change in any cycle.

==============  =====================  ====================================================================
Reset           Minimum low time       Clears
==============  =====================  ====================================================================
``rst_n``       32 ``clk`` cycles      slot flags, ranked lists, queues, coalescers, the grant count and every register of the register map
``ring_rst_n``  8 ``ring_clk`` cycles  every ring stage and the ring side of each register access
==============  =====================  ====================================================================

Both lengths hold with both clocks running at their functional frequencies.
The core reset is the longer because each ring node must see it through a synchronizer on ``ring_clk`` to refuse requests and to abandon a request in flight, which takes about 12 ns.
The memories are not cleared by either reset, and none needs to be.

Ports during reset
^^^^^^^^^^^^^^^^^^

A reset acts by the fourth rising edge of its own clock after its assertion, because the assertion is synchronized too.
From then on no port behind it takes or offers a transfer until the reset has been released.

=======================================  ===========================================  ===========================================
Ports                                    During ``rst_n``                             During ``ring_rst_n``
=======================================  ===========================================  ===========================================
``hdr_ready``                            low                                          as in operation
``hdr_valid``, ``hdr_data``              ignored                                      as in operation
``crd_valid``                            low                                          as in operation
``crd_data``                             holds its last value, not meaningful         as in operation
``crd_ready``                            ignored                                      as in operation
``ring_in_ready``, ``ring_out_valid``    as in operation                              low
``ring_out_data``                        as in operation                              holds its last value, not meaningful
ring requests                            answered with the error bit, no effect       not taken; words in flight are lost
=======================================  ===========================================  ===========================================

A header can still be accepted up to the fourth ``clk`` edge after ``rst_n`` falls, and the reset discards it like every credit that has not yet left.
A core reset therefore loses the grants, retransmit requests and message done credits that were queued, and the transport must discard packets from before it, as the interface chapter states.

Release
^^^^^^^

After ``rst_n`` rises, the spine and the slices leave reset in a fixed order.
Edges count from the first ``clk`` edge after ``rst_n`` rises, and a metastable synchronizer flop can add one edge to each.

====  ==============================================================================
Edge  Event
====  ==============================================================================
2     synchronizer released
5     last reset edge of the spine's logic
6     first functional edge of the spine; last reset edge of the slices
7     first functional edge of the slices; each slice may raise ``intake_ready``
8     ``hdr_ready`` high after this edge
9     first header can be accepted
====  ==============================================================================

The bench on the RTL of commit 8159f07 saw ``hdr_ready`` rise 8 ``clk`` cycles after the release, against the bound of 10 in the interface chapter.
``crd_valid`` stays low until the first credit has been made.
The ring nodes see the release through their synchronizers, and a request may still be refused with the error bit for up to 3 ``ring_clk`` cycles after ``hdr_ready`` rises, so a host retries a refused request.

After ``ring_rst_n`` rises, the spine's ring node takes words after the fifth ``ring_clk`` edge and the slices' nodes one edge later.
The same bench runs saw ``ring_in_ready`` rise 5 ``ring_clk`` cycles after the release, against the bound of 7.

A core reset sets ``GRANT_LIMIT`` back to 122 and every ``COALESCE_HOLD`` to 0, so the host writes them again after each core reset.
A ring reset alone leaves every register as it was, because the registers are in the ``clk`` domain.

One reset alone and both together
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

During a core reset alone the ring keeps running, and every node answers requests with the error bit.
During a ring reset alone headers and credits flow as usual, and the ring words in flight are lost.
A register access that meets a ring reset is either done or not done, never done in part.
Both resets may be asserted and released in any order and in any cycle relative to each other, and each then behaves as it does alone.

Test
----

Modes
^^^^^

The block has full scan with clock gating.
The clock gates take ``scan_en`` as their test enable, the memory wrappers block both enables while ``scan_en`` is high, and ``test_mode`` bypasses both reset synchronizers so that ``rst_n`` and ``ring_rst_n`` act directly.

=========================  ===========  =============  ==============================  ===================================
Operation                  ``scan_en``  ``test_mode``  Clocks                          Timed by
=========================  ===========  =============  ==============================  ===================================
functional                 0            0              1.12 ns and 4.0 ns              ``func.sdc``
scan shift                 1            1              5.0 ns on both                  ``shift.sdc``
capture                    0            1              the tester's pulses             no mode of its own
=========================  ===========  =============  ==============================  ===================================

The functional mode holds ``scan_en``, ``test_mode`` and all 36 ``scan_in`` bits at 0 by case analysis, at both levels, so chip integration must tie them low in functional operation.
The shift mode holds ``scan_en`` and ``test_mode`` at 1.
The transitions of ``scan_en`` between shift and capture are therefore timed in neither mode, and the tester must give each a whole 5 ns test clock period.
Capture paths within one clock are the functional paths, which the functional mode times at the shorter period.
Captures from one clock into the other are not checked for hold in any mode, so a pattern generator must mask them.
``rst_n`` and ``ring_rst_n`` must be held steady while shifting.
In functional operation each ``scan_out`` bit follows the last flop of its chain, which changes with traffic, so it carries no meaning.

After scan, both resets must be applied before functional traffic, and ``ring_rst_n`` must have been low for its minimum length before ``rst_n`` is released.
Shifting leaves every register in any state, and a word that it leaves in a ring node could otherwise write a register once the core is out of reset.

Scan chains
^^^^^^^^^^^

The block has 36 chains, and each holds the flops of one clock.
Slice *s* uses ``scan_in[8s+7:8s]`` and ``scan_out[8s+7:8s]``, chains 0 to 6 of each slice on ``clk`` and chain 7 on ``ring_clk``.
Bits 32 to 34 are the spine's chains on ``clk`` and bit 35 the spine's chain on ``ring_clk``.
The scan flops (``SDFH``) have only an inverted output, so a chain of odd length inverts its data between input and output.
The reset synchronizers' four flops have an asynchronous clear and no scan twin, and stay out of the chains, and so do the spare cells' 16 flops at each level (floorplan chapter, spare cells).
The longest chain holds 1,050 flops, so one load takes 1,050 shift cycles (5.3 us at 200 MHz).

The flow orders each chain by placement and writes the order to ``scan_chains.txt`` beside the placed database, position 0 being next to ``scan_in``.
The table gives the chains of run 81's final databases of both levels, as the scan shift checks shifted them on that build; ``python3 flow/handoff/chain_table.py`` prints it from the two levels' ``scan_chains.txt``.
Flop names are instance names of the placed database, and a slice's names carry the prefix ``u_slice0/`` to ``u_slice3/`` at the top.
A new placement orders the chains again, and its ``scan_chains.txt`` then replaces this table.

=======  ==========  =====  ========  ===================================================================  ===================================================================
Chain    Clock       Flops  Inverts   First flop                                                           Last flop
=======  ==========  =====  ========  ===================================================================  ===================================================================
8s+0     ``clk``     670    no        ``u_ring_node.ack$_SDFFE_PP0P_``                                     ``u_slot_flags.g_group[3].group_generation[6][1]$_SDFFCE_PN0P_``
8s+1     ``clk``     669    yes       ``u_slot_flags.g_group[3].group_generation[2][2]$_SDFFCE_PN0P_``     ``u_update_engine.s2_sweep_slot[6]$_DFF_P_``
8s+2     ``clk``     669    yes       ``u_update_engine.s1_match_second$_DFF_P_``                          ``u_rank_list.reserve_word[0]$_DFFE_PP_``
8s+3     ``clk``     670    no        ``u_update_engine.sweep_word[63]$_DFF_P_``                           ``u_output.u_nack_queue.storage[9][15]$_DFFE_PP_``
8s+4     ``clk``     669    yes       ``u_output.u_nack_queue.storage[11][7]$_DFFE_PP_``                   ``u_rank_list.entry_room[12][6]$_DFFE_PP_``
8s+5     ``clk``     669    yes       ``u_rank_list.entry_room[12][7]$_DFFE_PP_``                          ``u_rank_list.entry_count[3][5]$_DFFE_PP_``
8s+6     ``clk``     669    yes       ``u_rank_list.entry_count[13][0]$_DFFE_PP_``                         ``u_rank_list.entry_received[14][8]$_DFFE_PP_``
8s+7     ring_clk    106    no        ``u_ring_node.skid_data[12]$_DFF_P_``                                ``u_ring_node.out_data[39]$_DFFE_PN_``
32       ``clk``     1,050  no        ``u_ring_node.answer_data[23]$_SDFF_PP0_``                           ``u_credit_pick.slice_grant_pop[2]$_SDFF_PP0_``
33       ``clk``     1,049  yes       ``g_queue[2].u_grant_queue.g_entry[0].word[19]$_DFF_P_``             ``g_queue[1].u_grant_queue.g_entry[7].word[44]$_DFF_P_``
34       ``clk``     1,049  yes       ``g_queue[1].u_grant_queue.g_entry[5].word[44]$_DFF_P_``             ``g_queue[1].u_grant_queue.g_entry[0].word[14]$_DFF_P_``
35       ring_clk    208    no        ``u_ring_node.skid_data[1]$_DFF_P_``                                 ``u_ring_port.skid_data[3]$_DFF_P_``
=======  ==========  =====  ========  ===================================================================  ===================================================================

The four slices are instances of one placed master, so their chains are the same for every *s* from 0 to 3.
The scan shift checks on run 81's build (``check-scan`` on the slice's netlist, ``check-scan-top`` on both levels' netlists, at commit 8aef4b2) shifted all 36 chains and saw every chain pass, with the 80 spare flops of the block off the chains.

Power
-----

Pins and layers
^^^^^^^^^^^^^^^

The block has one supply pair, ``VDD`` and ``VSS``, and no other domain.

=================  ======================================  =========================================================================
Level              Supply pins                             Grid
=================  ======================================  =========================================================================
``message_slice``  M5 straps, 0.12 um wide every 2.16 um   M1 and M2 rails along the rows, and the M5 straps over the whole slice, which also cross the register files' M4 supply bars
``clownfish_gs``   M9 straps, 1.6 um wide every 25 um      M1 and M2 rails and M5 straps in the spine, M6 and M7 straps across the whole die that land on the slices' M5 pins, and the M8 and M9 mesh
=================  ======================================  =========================================================================

The top routes signals on M2 to M7, and M8 and M9 carry only power.
The slices route on M2 to M5.

Bump plan
^^^^^^^^^

The top's IR analysis feeds the M9 mesh from an array of 16 um bumps, and the chip's bump map must supply the block at least as well.
Coordinates are in um from the south-west corner of the block.

======  =====  ===========================  ======================================  ===============
Rail    Bumps  x of the columns (um)        y of the rows (um)                      Pitch
======  =====  ===========================  ======================================  ===============
VDD     25     32, 82, 132, 182, 232        13.13, 63.13, 113.13, 163.13, 213.13    50 um both ways
VSS     20     5, 55, 105, 155, 205         38.13, 88.13, 138.13, 188.13            50 um both ways
======  =====  ===========================  ======================================  ===============

Each bump sits on an M9 strap of its own rail and feeds it at five points 3.5 um apart, the length that the pad covers.
The VSS array is offset from the VDD array by about half a pitch in each direction.

IR drop
^^^^^^^

The specification allows 3% static drop of the supply from the bumps to any cell.
A slice's drop adds to the drop of the top's grid that feeds it, so the limit is shared as 1% in the slice and 2% at the top.

==================  =======  =====================  ====
Level               Limit    Measured               Run
==================  =======  =====================  ====
``message_slice``   1%       0.17% (1.2 mV)         81
``clownfish_gs``    2%       1.93% (13.5 mV)        81
both together       3%       2.10%
==================  =======  =====================  ====

The slice's drop was measured from ideal supplies on its M5 pins.
The top's drop was measured from ideal supplies at the bumps' points, with each slice counted at its own power (26.9 mW, entered as the macro's power in the top's sign-off configuration) and the spine's cells at theirs.
Both figures rest on the register file's power, an estimate (see below).

Power at the workload
^^^^^^^^^^^^^^^^^^^^^

Power was measured on the final netlists with their parasitics at TT, with the activity of the bench's sustained workload, which takes one header and sends one credit every cycle.
The activity comes from a simulation without cell delays, so glitch power is left out.

==============================================  =========  ==========
Part                                            Power      Run
==============================================  =========  ==========
one slice                                       26.97 mW   88
of which the slice's three register files       19.3 mW    42
the spine's own cells                           1.96 mW    88
the block, four slices and the spine            109.85 mW  88
==============================================  =========  ==========

The block's figure is the top's sign-off run (run 88), which adds each slice's figure from the slice's own sign-off report to the spine's cells, since no run measures the whole block at once.
In run 42 the register files' 19.3 mW are the 14.8 mW that their typical Liberty view gives at this activity and the specification's 1.5 mW for each macro, added to it.

Metal-only ECO
--------------

A change after tape-out is made in the routing metals alone, on spare cells that both levels carry, so that the base layers of the four slices and of the spine stay as they went to masks.
Its inputs are the level's final database of the release and the change, a text file written by ``flow/backend/eco_change.py`` from the release's final netlist and the changed netlist (implementation chapter, metal-only ECO).
``make slice-metal-eco ECO_CHANGE=FILE`` or ``make top-metal-eco ECO_CHANGE=FILE`` maps each added gate onto the nearest unused spare of its function, moves the pins, routes the touched nets again and writes the database, DEF, netlist, parasitics, GDS and views in ``build/backend/LEVEL/metal_eco``.
The target fails if a touched net has other than one driver, a used spare has an open input or a touched net is left unrouted, if the GDS differs from the release's in any base layer (every layer below M2, V1 excluded) or in any cell's name, place or orientation, or if either level's abstract changes.
The M1 mask still changes at the pins that the change connects: a V1 via's M1 enclosure reaches up to 11 nm past the end of an M1 pin in this kit, so a metal-only ECO renews the masks from M1 up, and the base comparison reports those via enclosures apart.
Sign-off then runs on the ECO's database with the release's limits and a ``[frozen]`` table that keeps the base layers.

The chip's owner receives the level's new GDS, netlist, parasitics and timing models, the spare list with the spares that the change used marked, the base comparison (``same_base.txt``) and the sign-off result.
The abstract of the slice and the top, and so the chip's floorplan, power grid and pin connections, do not change.
The chip's owner replaces those files, reruns chip-level timing with the new timing models and parasitics, reruns the chip's DRC and LVS on the merged layout, and orders again only the masks that the release notes list.
A later revision must not count on the spares that an earlier one used.

The revision field of ``BLOCK_ID`` is set the same way, so that every metal revision reads its own value: each of its eight bits comes from a pair of tie cells, and ``make top-revision-change`` writes the change that moves a bit's loads to the other cell of its pair, which goes to ``top-metal-eco`` together with the change itself.

Estimates
---------

The kit gives the ``fakeregfile_128x64`` register file a single typical view, and every figure that rests on it is an estimate.
That covers the macro's timing, on which the constraints place a derate of 10% instead of 5%, the power of the twelve macros, and the IR drop that follows from that power.
The specification takes 1.5 mW for each macro, and the power analysis of run 42 counts that on top of the 4.9 mW for each that the Liberty view gives, so the macros' share of the power and of the slice's IR drop is likely high rather than low.

Host software
-------------

The host allocates receive slots lowest id first, so that messages spread over the four slices.
It advances a slot's generation by 1 to 7 each time the slot is reused, and starts from a generation of 1 to 7 after a core reset.
``GRANT_LIMIT`` should be set to the port's bandwidth-delay product in packets of 2,048 bytes if the round trip differs from 5 us.
``COALESCE_HOLD`` trades retransmit-request credits against latency, since each cycle of hold adds a cycle to a request's latency.
