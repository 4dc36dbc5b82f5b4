Partition boundary
==================

Each ``message_slice`` instance talks to the spine only through registers on both sides of its edge.
Every output of the slice is driven from a register, and every input is captured in a register before it reaches logic.
The west instances are mirrored, so the pin order from south to north is the same on both sides.

Slice ports
-----------

==============================  =====  ============  ==========================================================
Port                            Dir    Clock         Meaning
==============================  =====  ============  ==========================================================
``clk``                         in                   core clock, from the slice's H-tree tap
``ring_clk``                    in                   ring clock
``core_reset``                  in     ``clk``       synchronous core reset, active high, from a spine register
``ring_reset``                  in     ``ring_clk``  synchronous ring reset, active high, from a spine register
``node_id[2:0]``                in     static        ring node number, tied at the top (1 to 4)
``scan_en``                     in     static        scan shift enable
``test_mode``                   in     static        test mode
``scan_in[7:0]``                in     shift         chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``
``scan_out[7:0]``               out    shift         as above
``hdr_valid``                   in     ``clk``       a header for this slice
``hdr_trimmed``                 in     ``clk``       header kind is trimmed data
``hdr_scheduled``               in     ``clk``       scheduled flag, not read since release 1.2; tied low at the top
``hdr_slot[6:0]``               in     ``clk``       slot within the slice (header slot bits [12:6])
``hdr_packet[12:0]``            in     ``clk``       packet number
``hdr_payload[11:0]``           in     ``clk``       payload bytes
``hdr_length[23:0]``            in     ``clk``       message length in bytes
``hdr_unscheduled[7:0]``        in     ``clk``       unscheduled packets
``hdr_generation[3:0]``         in     ``clk``       message generation
``intake_ready``                out    ``clk``       the slice can take a header in each of the 4 cycles after one in which it is high
``nack_valid``                  out    ``clk``       a retransmit request enters the spine's NACK queue
``nack_slot[6:0]``              out    ``clk``
``nack_packet[12:0]``           out    ``clk``       first packet of the range
``nack_count[4:0]``             out    ``clk``       1 to 16
``nack_generation[3:0]``        out    ``clk``
``nack_pop``                    in     ``clk``       the spine sent one of this slice's requests (a queue credit)
``done_valid``                  out    ``clk``       a message done credit enters the spine's done queue
``done_slot[6:0]``              out    ``clk``
``done_packet[12:0]``           out    ``clk``       packet count of the message
``done_generation[3:0]``        out    ``clk``
``done_pop``                    in     ``clk``       a queue credit
``grant_valid``                 out    ``clk``       a pull grant enters the spine's grant queue
``grant_slot[6:0]``             out    ``clk``
``grant_packet[12:0]``          out    ``clk``
``grant_key[23:0]``             out    ``clk``       remaining bytes at commit
``grant_generation[3:0]``       out    ``clk``
``grant_pop``                   in     ``clk``       a queue credit
``budget_return``               out    ``clk``       one unit of grant budget returned this cycle
``ring_in_valid``               in     ``ring_clk``  ring hop into the slice's node
``ring_in_ready``               out    ``ring_clk``
``ring_in_data[47:0]``          in     ``ring_clk``
``ring_out_valid``              out    ``ring_clk``  ring hop out of the slice's node
``ring_out_ready``              in     ``ring_clk``
``ring_out_data[47:0]``         out    ``ring_clk``
==============================  =====  ============  ==========================================================

The spine holds a NACK queue and a done queue of 4 entries and a grant queue of 8 entries for each slice.
The slice keeps a credit count for each, starts it at the queue's depth when its core reset ends, spends one for each entry that it sends and gets one back with each pop.
Core resets of the spine and of all slices end in the same cycle, so the counts and the queues agree.

``intake_ready`` lets the header distributor stop in time: the slice asserts it only when it can take a header in each of the 4 cycles after one in which it is high, which covers the distributor's register stages.
Each ring node is a two-entry buffer, so ``ring_in_ready`` is a register output.
``ring_out_ready`` drives only the load of the node's output register, as ``crd_ready`` does at the credit port, because a ready that is seen only through a register would repeat or drop words.
The top's ``ring_out_ready`` is used in the same way at the ``ring_out`` port stage.
