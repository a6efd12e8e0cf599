Top run 4: current RTL through placement
========================================

This run placed ``shale_ldc`` from the checked-in RTL with ``make partition-abstract top-place top-report top-gate top-early``, with the views of partition run 5 (LEF and one Liberty a corner, from the placed partition with ideal clocks), in the die of run 3 (722.142 x 162.54 um). It is the first top run with the two RTL changes that run 3 called for: the departing write's line registered at the drain start, and a second event register beside the register block.

Results
-------

::

    REPORT core 721.062 x 161.460 um, 116423 um2
    REPORT cells 20492, cell area 2862 um2, macro area 72430 um2
    REPORT utilization 64.7 %
    REPORT vt L 10685 (52.1 %)
    REPORT vt R 8264 (40.3 %)
    REPORT vt SL 1543 (7.5 %)
    REPORT kind SDFH 3350
    REPORT module shale_ldc 13283
    REPORT module ldc_ingress_queue 7043
    REPORT module ldc_regs 1448
    REPORT module ldc_return_merge 4485
    REPORT timing slow setup WNS -34.1 ps TNS -65.7 ps over 5 endpoints, hold WNS 0.0 ps
    REPORT timing fast worst setup slack 311.8 ps, worst hold slack -4.2 ps
    REPORT path     1   -34.1 g_top_reset[*].delayed$_DFF_P_/QN -> u_ingress_queue/wrsp_valid$_SDFF_PP0_/D
    REPORT path     6   -22.2 evt_uncorrectable_west[*]$_DFF_P_/QN -> u_regs/log_set[*]$_SDFFE_PP0P_/D
    REPORT path     2    -1.5 evt_line_west[*]$_DFF_P_/QN -> u_regs/log_set[*]$_SDFFE_PP0P_/D
    Total          6774892       1450261           21.41%            11 /  3 / 2301
    GATE PASS

``signoff run signoff/shale_ldc.toml --early`` on the global placement passed lock, placement (taps), exceptions, constrained and sdc in both modes.

The two paths of run 3 are gone: the ingress hold path now has 52.8 ps to spare and the error log's worst path is -22.2 ps. Setup at the slow corner is -34.1 ps on 5 endpoints, inside the 47 ps (5% of the period) allowed at this stage, before post-placement repair. The worst path is the top's reset pipeline into the write-response register, a fanout that the tree-stage repair buffers.

================================ ============== ==============
figure                           run 3          run 4
================================ ============== ==============
setup WNS, slow                  -154.2 ps      -34.1 ps
setup TNS, slow                  -16,689 ps     -65.7 ps
hold WNS, fast (ideal clocks)    -8.4 ps        -4.2 ps
trial global-route overflow      894            2,301
cells (top's own)                23,585         20,492
================================ ============== ==============

Open: the trial global route overflows in 2,301 gcells, mostly on M6 (1,086) and M2 (528) in the top region west of the centre and over the east ingress SRAM; routing needs none, so the top region's layer use and the ingress SRAMs' pin side are the next floorplan work, together with the trial route that carries the ECO revision's response leg (review R6). All top figures rest on views of a placed, unrouted partition with ideal clocks and are estimates. The picture in ``doc/images/shale_ldc_placed.png`` is this run's detailed placement: partitions and SRAMs dark blue, ingress queue yellow, register block red, request router blue, return merge orange.
