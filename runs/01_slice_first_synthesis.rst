Slice: first synthesis
======================

Synthesis of ``message_slice`` through the ORFS synthesis step, with ``CORNER = WC``, ``ASAP7_USE_VT = LVT RVT SLVT``, an empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc`` and ``DFFHQx4`` barred, on the slice RTL of the first commit of the slice units (``RANK_DEPTH`` 32).
Command: ``make slice-synth``, 4 min 35 s.

The tool's statistics::

    59548   7820.8 cells
     5780 1.69E+03   DFFHQNx1_ASAP7_75t_L
     4154  302.827   BUFx2_ASAP7_75t_SL
        3  825.564   fakeregfile_128x64

The slice holds about 2.5 times the planned 24,000 cells, about 5,700 of them buffers from ABC.
A quarter of the cells (15,073) are SLVT, within the limit of 35%.
With the flops counted as their scan twins, the cell area is 7,417 um2, and at 56% utilization the outline came out at 141.70 x 108 um, against 60 x 108 um in the plan.

The count was reported for the RTL, which then set ``RANK_DEPTH``.
Later runs on newer RTL gave 53,551 cells (133.06 um wide) and 56,347 cells with 6,105 flops (138.24 um wide, run 02).
