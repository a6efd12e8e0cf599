Partition run 1: the planned outline
====================================

The first full-size run of ``ldc_partition`` placed the synthesized RTL in the plan's outline of 150 x 87 um (core 150.012 x 86.94 um, 2778 sites by 322 rows), to measure the cell area that sizes the real core. It ran synthesis, floorplan, scan, power grid, global and detailed placement on 8 cores, with ``PLACE_DENSITY`` raised to 0.78 for this run only, since the cells did not fit the usual 0.55.

Cause
-----

Synthesis gave 33,573 cells, not the planned 23,000, with 7,035 flops that all became ``SDFH`` cells. After placement the standard cells took 5,747 um2 and the two SRAMs 3,112 um2 of a 13,042 um2 core::

    REPORT cells 33514, cell area 5747 um2, macro area 3112 um2
    REPORT utilization 67.9 %

Setup at the slow corner failed on one net only, ``scan_en``, which the flow's own mode leaves free and which fans out to 7,724 scan enables and 101 clock-gate test inputs::

    REPORT timing slow setup WNS -39.8 ps TNS -2183.1 ps over 65 endpoints
    REPORT path    60   -39.8 scan_en -> u_write_buffer/entry_line[*]$_DFF_P_/SE

Every functional path met timing. The trial global route had no overflow at 40% usage.

Fix
---

The core was resized for 52% from the measured area: (5,747 + 3,112) / 0.52 = 17,036 um2. We kept the strip at 4.5:1 instead of only widening the partition: with the top's buffer band and 55 um top region, a partition of about 170 x 100 um gives a die of about 722 x 160 um, and keeps the end partitions within about 280 um of the strip centre, inside the 320 um that the north budgets assume. The new core is 170.532 x 99.9 um (3158 sites by 370 rows).

``scan_en`` changes only between shift and capture, at the pace of the 10 ns shift clock, and sign-off holds it constant in both of its modes. The partition's constraints now give it a multicycle path of 10 in the flow's own mode, as the top's already did, and its hold is still repaired.

========================== ============ ============
figure                     before       after (run 2)
========================== ============ ============
core                       150.0 x 86.9 170.5 x 99.9
utilization                67.9%        52.2%
setup WNS, slow            -39.8 ps     0 (worst slack +128.8 ps)
setup TNS, slow            -2,183 ps    0
global-route overflow      0            0
========================== ============ ============

Not checked: clock tree, routing and sign-off timing, which come after placement. The RTL was still changing, so this run used a copy of it taken at the start.
