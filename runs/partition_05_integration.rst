Partition run 5: current RTL through placement
==============================================

This run took ``ldc_partition`` from the checked-in RTL (``LOCATOR_WIDTH`` 32, after the two top-level path changes) through detailed placement with ``make partition-gate partition-check partition-early partition-report`` on 8 threads, in the outline of run 2 (core 170.532 x 99.9 um). Earlier runs had used a copy of the RTL taken before those changes. Synthesis to detailed placement took about 10 minutes.

Results
-------

::

    REPORT core 170.532 x 99.900 um, 17036 um2
    REPORT cells 32138, cell area 5581 um2, macro area 3112 um2
    REPORT utilization 51.0 %
    REPORT vt L 11480 (35.7 %)
    REPORT vt R 15505 (48.2 %)
    REPORT vt SL 5153 (16.0 %)
    REPORT kind SDFH 7766
    REPORT kind ICG 101
    REPORT module ldc_partition 15681
    REPORT module ldc_bank_scheduler 5229
    REPORT module ldc_bch_encoder 1118
    REPORT module ldc_write_buffer 11519
    REPORT timing slow worst setup slack 105.6 ps, worst hold slack 11.7 ps
    REPORT timing fast worst setup slack 345.3 ps, worst hold slack -0.3 ps
    REPORT path    64   105.6 wr_valid_q$_DFF_P_/QN -> u_write_buffer/entry_pinned[*]$_SDFF_PP0_/D
    REPORT path    76   113.7 wr_valid_q$_DFF_P_/QN -> u_write_buffer/sram[*].u_sram/u_macro/wd_in[*]
    Total          1881132        612600           32.57%             0 /  0 /  0
    GATE PASS
    CHECK utilization 51.0 % of a 170.53 x 99.90 um core
    CHECK scan chains 1941 1942 1941 1942 of 7766 scan flops
    CHECK PASS

``signoff run signoff/ldc_partition.toml --early`` on the global placement passed lock, placement (taps), exceptions, constrained and sdc in both modes.

Setup is met at the slow corner with 105.6 ps to spare, with ideal clocks and estimated parasitics, scan flops, clock gates, 5% derates and 30 ps uncertainty. The worst paths start at the write-bus input register and fan out into the write buffer's CAM and allocation. The trial global route has no overflow.

================================ =========== ===========
figure                           run 4       run 5
================================ =========== ===========
cells                            33,751      32,138
utilization                      52.1%       51.0%
setup WNS, slow                  +156.3 ps   +105.6 ps
hold WNS, fast (ideal clocks)    -0.5 ps     -0.3 ps
================================ =========== ===========

Open: utilization is 51.0%, one point under the specification's 52%, because ``LOCATOR_WIDTH`` 32 took 1,600 cells out after the outline had been sized. The outline is to be cut by about 2% at the next floorplan change. The small fast-corner hold misses on ideal clocks are left to the repair after the clock tree. The picture in ``doc/images/ldc_partition_placed.png`` is this run's detailed placement: write buffer red, bank scheduler blue, decoder orange, encoder purple, flops outside those modules grey, the SRAMs dark blue with their buffer bands light grey.
