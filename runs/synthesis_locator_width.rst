Partition synthesis: choice of LOCATOR_WIDTH
============================================

``ldc_partition`` was synthesized three times with ORFS (the partition's flow settings, hierarchical, WC corner, 2 threads), once for each width the specification allows, to set ``LOCATOR_WIDTH`` to the value that comes nearest the planned 23,000 cells. Only the default of the parameter differed between the runs.

============== ====== ====== ======
LOCATOR_WIDTH  32     64     128
============== ====== ====== ======
cells          31,637 32,748 34,689
cell area um2  7,990  8,130  8,430
============== ====== ====== ======

Cells by module at width 32, from ``synth_stat.txt`` (the decoder is flattened into ``ldc_partition`` by the flow's minimum keep size)::

    === ldc_bank_scheduler ===     5514  760.916 cells
    === ldc_bch_encoder ===        1375   205.33 cells
    === ldc_partition ===         12790 2.26E+03 cells
    === ldc_sram_64x256 ===           1 1.52E+03 cells
    === ldc_write_buffer ===      11956 1.73E+03 cells
    === design hierarchy ===      31637 7.99E+03 cells

Width 32 is nearest the plan, so ``LOCATOR_WIDTH`` is now 32: a corrected beat takes eight Chien cycles instead of four. All three widths stay above the plan's 23,000 cells, because the write buffer (about 12,000 cells against 4,000 planned: 64 CAM tags with two search ports, forward, staging and restore registers) and the decoder's corrected-line buffer are larger than estimated. The partition's outline follows the measured cells, not the estimate (see the partition's floorplan runs).

Not run: placement at widths 64 and 128.
