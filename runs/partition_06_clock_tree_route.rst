Partition run 6: clock tree, routing and the first sign-off
===========================================================

This run took ``ldc_partition`` from the RTL of commit 30eb0a6 through the clock tree, routing, fill and GDS (``make partition-final``, 8 threads), wrote its views from the routed database (``make partition-abstract-final``), and ran the whole ``signoff`` command on it (``signoff run signoff/ldc_partition.toml -j 6``, 18 minutes).

Clock tree and hold
-------------------

The first tree stopped in hold repair::

    [INFO RSZ-0046] Found 4741 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7107 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

3,552 of the violating endpoints were scan inputs. The chains had been stitched by location alone, and the decoder's rows lie on top of each other, so a chain ran from ``g_row[4].data[11]`` to ``g_row[1].data[11]``, across two clock gates. The fast corner's clock reached the first at 150 ps and the second at 182 ps, and a link with no logic in it cannot absorb that. 569 more were port inputs, whose minimum delay of 0 ps against the registers' mean arrival is short for the later half of the registers.

``flow/tcl/scan_stitch.tcl`` now groups the flops by the clock gate above them before ordering them by location, and the hook lets repair use up to 40% buffers. The same partition then needed 1,089 endpoints repaired and 2,911 buffers, and setup had no violation after the tree.

Routing
-------

Global routing had no overflow (36% of the resources used) and its repair added 15 slew buffers and 111 hold buffers. Detailed routing ended with no violation after 64 minutes, most of it spent in the first three passes (17,576, 2,521 and 1,784 violations). 36,884 cells were placed at the end.

The registers' insertion delay on the routed partition (``scripts/clock_report.tcl`` with the extracted SPEF)::

    CLOCK clk        fast  registers   7768 insertion min  155.5 mean  178.9 max  205.5 ps, skew  50.0 ps
    CLOCK clk        slow  registers   7768 insertion min  270.0 mean  307.1 max  354.9 ps, skew  84.9 ps
    CLOCK macro u_write_buffer/sram\[0\].u_sram/u_macro (fakeram7_64x256) clk arrival slow 332.2, fast 198.9 ps
    CLOCK macro u_write_buffer/sram\[1\].u_sram/u_macro (fakeram7_64x256) clk arrival slow 330.1, fast 195.2 ps

Sign-off
--------

::

    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 38 pins over; worst u_decoder.g_row[3].data[66]$_DFF_P_/SI 0.3938 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]
    FAIL  slack        30 of 36 items passed
            fail hold/func/FF: -0.004944 ns (at least 0), wr_last to wr_last_q$_DFF_P_/D; 1 of 16161 endpoints miss
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 1.1275 % (at most 0.5), 7.1 mV at ret_data[226]$_DFF_P_ (158.841, 51.57)
    FAIL  gatesim      2 of 24 items passed
    ERROR record       0 of 1 items passed
    figures: ... setup_slack_ns=0.001051 hold_slack_ns=-0.004944 power_mw=26.171 cell_area_um2=6096 wire_length_um=3.9387e+05

Every other check passed: lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, drc, lvs, corners, parasitics, clocks, sdc, constrained and exceptions. Setup is met at every corner in both modes, with 1 ps to spare at the slow corner.

The slew misses are long scan links at the boundaries between clock branches, driven by a scan flop's own output, and nets in the write buffer that the extracted parasitics make slower than global routing's estimate. ``scan_in[3]`` had no buffer because the RTL leaves the scan inputs unread and ORFS buffers ports before the chains are stitched. These three, and the one hold miss, are the work of the repair stage on the routed database (``flow/tcl/eco_repair.tcl``, ``make partition-eco``), whose result replaces this run's database in ``signoff/ldc_partition.toml``.

The VDD drop of 1.13% is concentrated just south of the two SRAMs (4.4 mV at the west one, 7.1 mV at the east one), while VSS stays under 2.4 mV everywhere, so the cause is local to the VDD connection around the SRAMs' grid. It is open.

gatesim fails from random and all-ones starts on both netlists. The RTL bench fails in the same way when built and run with the same random start (``+verilator+rand+reset+1``), so the cause lies in the RTL or the bench, not in the netlists. It is open.

``record`` needs a row in ``runs/signoff.csv``, written by a run with ``--record``.
