Partition run 2: core for 52% utilization
=========================================

The second run placed ``ldc_partition`` in the core sized by run 1, 170.532 x 99.9 um in a 171.612 x 100.98 um die, with the same RTL copy, ``PLACE_DENSITY`` 0.55 and the flow-mode multicycle on ``scan_en``. It reached detailed placement, and its database gave the partition's first abstract for the top.

Results
-------

::

    REPORT core 170.532 x 99.900 um, 17036 um2
    REPORT cells 33855, cell area 5779 um2, macro area 3112 um2
    REPORT utilization 52.2 %
    REPORT vt L 11452 (33.8 %)
    REPORT vt R 16297 (48.1 %)
    REPORT vt SL 6106 (18.0 %)
    REPORT timing slow worst setup slack 128.8 ps, worst hold slack 11.7 ps
    CHECK scan chains 1931 1931 1931 1931 of 7724 scan flops

The worst setup path runs from the read-request register through the write buffer's address compare to the scheduler's hit flags (``rd_line_q`` to ``u_bank_scheduler/rq_hit``), with 128.8 ps to spare at the slow corner, ideal clocks and estimated parasitics. Next come the write buffer's allocation (``prefer_odd`` to ``entry_line``, 159.7 ps) and the syndrome check into the return register (``u_decoder.stage_syndrome3`` to ``ret_id``, 180.6 ps). The trial global route had no overflow and used 31.6% of the M2 to M6 tracks. The write buffer sits between the SRAMs, the scheduler on the west side, the encoder at the south-west beside the ``mram_wdata`` pins and the decoder on the east side above the ``mram_rdata`` pins.

Fault found
-----------

The flow gate, run on the detailed placement, found the six buffers that ``repair_design`` had added with their supply pins on no net::

    GATE FAIL supply pin wire4827/VDD is not on a POWER net
    GATE FAIL supply pin wire4827/VSS is not on a GROUND net

ORFS connects supplies only at the power grid step. The same fault had shown on a bring-up netlist after global placement, where every port and timing buffer was affected. ``global_connect`` now runs after global placement (with the scan stitch) and after detailed placement, and the gate passes on both databases.

============================== ====== =====
figure                         before after
============================== ====== =====
unconnected supply pins, 3_5   12     0
============================== ====== =====

Not checked: hold with a real clock tree (the fast corner shows -0.4 ps on ideal clocks, on ``mram_rdata`` input registers), routing and sign-off timing.
