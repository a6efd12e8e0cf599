Top run 1: first placement of shale_ldc
=======================================

The first run of the top placed ``shale_ldc`` on the views of partition run 2 (171.612 x 100.98 um, ideal clocks, estimated parasitics): four partitions along the south edge with 10 um channels, a 3.24 um band of rows under them, the ingress SRAMs at the west end of the top region with a 10 um band between them, in a die of 722.142 x 160.38 um. The top's own logic synthesized to 16,117 cells, of which 3,257 flops became scan flops in four chains of 814 or 815. The four flops of the two reset synchronizers have an asynchronous reset and stayed out.

Results
-------

::

    REPORT cells 21632, cell area 2785 um2, macro area 72430 um2
    REPORT timing slow setup WNS -120.9 ps TNS -11067.1 ps over 115 endpoints, hold WNS -8475.6 ps
    M6              762315        201838           26.48%             2 /  0 / 780
    Total          6534242       1242170           19.01%             8 /  2 / 2146

Hold. The worst hold path ran from ``scan_in[16]`` to a scan input in ``u_regs``, clocked by ``ctrl_clk``, with its check 8,487 ps late. The flow-mode multicycle on the scan pins used ``-setup 10``, which counts the capturing clock (``ctrl_clk``, 1,886 ps), and ``-hold 9``, which counts the launching one (``clk``). The paths from the scan pins now count ``clk`` on both (``-start``), and those to ``scan_out`` the capturing clock on both (``-end``). The worst hold slack was then -3.3 ps, at an ingress SRAM's data input, before the clock tree.

Setup. The worst path ran from the ingress queue's slot register ``u_ingress_queue/a_slot`` through 25 levels of logic (the same-line compare against the queued lines) to the hold flags ``u_ingress_queue/g_queue[*].g_slot[*].held``. Its length is in the RTL.

Congestion. The trial global route overflowed by 2,146 gcells, over and beside the east ingress SRAM: the west SRAM's 521 pins face the back of the east one and their wires can pass it only on M5 and M6. The SRAMs now stand 20 um apart, the 10 um band and rows for the logic at the west SRAM's pins.

================================= ============ ============
figure                            run 1        after the fix
================================= ============ ============
worst hold, fast (placed, ideal)  -8,483.9 ps  -3.3 ps
================================= ============ ============

Not checked: the top's clock tree, routing and sign-off. The partition views have no clock tree yet.
