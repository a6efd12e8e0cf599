Top run 3: merge region and port-buffer band
============================================

The third run placed the top with the fixes of run 2: a band of 20 rows under the partitions, the return merge held in a 60 um region at the strip centre, detailed placement without ``improve_placement``, in a die of 722.142 x 162.54 um.

Results
-------

::

    Region return_merge: 930 cells at the strip centre
    REPORT cells 23585, cell area 3003 um2, macro area 72430 um2
    REPORT timing slow setup WNS -154.2 ps TNS -16689.2 ps over 196 endpoints, hold WNS 0.0 ps
    REPORT path    64  -154.2 u_ingress_queue/a_slot[*]$_DFF_P_/QN -> u_ingress_queue/g_queue[*].g_slot[*].held$_SDFFE_PP0P_/D
    REPORT path     5  -147.2 evt_uncorrectable_centre[*]$_DFF_P_/QN -> u_regs/log_set[*]$_SDFFE_PP0P_/D
    REPORT path     6  -112.2 g_top_reset[*].delayed$_DFF_P_/QN -> u_ingress_queue/u_beat0_sram/u_macro/addr_in[*]
    Total          6774574       1388258           20.49%             7 /  3 / 894

The merge paths no longer fail, and the ``mram<p>`` port buffers stand under their partitions. The remaining overflow, 894 gcells, lies over the east ingress SRAM, where the west SRAM's wires cross it on M5 and M6.

With ORFS's post-placement ``repair_timing`` as a trial (``do-3_6_place_repair_timing``, not part of the flow, which repairs after the clock tree) the slow corner met timing with nothing to spare::

    REPORT timing slow worst setup slack 0.5 ps, worst hold slack 11.9 ps
    REPORT path    64     0.5 u_ingress_queue/a_slot[*]$_DFF_P_/QN -> u_ingress_queue/g_queue[*].g_slot[*].held$_SDFFE_PP0P_/D
    REPORT path     5     1.4 evt_uncorrectable_centre[*]$_DFF_P_/QN -> u_regs/log_set[*]$_SDFFE_PP0P_/D

Paths for the RTL
-----------------

Two paths have no margin left for the clock tree, and the flow cannot shorten them further:

- ``u_ingress_queue/a_slot`` to ``u_ingress_queue/g_queue[*].g_slot[*].held`` (and to the router's read-queue credits and the scrubber's offer): 25 levels, 890 ps of 913. The slot pointer selects a queued line through six levels of AND-OR, the line is compared with the router's waiting read, and the result is reduced and fanned out to 64 hold flags. The logic alone takes about 700 ps at the slow corner.
- ``evt_uncorrectable_centre`` to ``u_regs/log_set``, ``log_way`` and ``log_scrub``: the events are registered at the strip centre and the error log sits in the register block beside the west pins, about 300 um away, with its capture logic in the same cycle.

================================== ============ ============ ===================
figure                             run 2        run 3        run 3, trial repair
================================== ============ ============ ===================
setup WNS, slow                    -358.0 ps    -154.2 ps    +0.5 ps
setup TNS, slow                    -64,761 ps   -16,689 ps   0
hold WNS, fast (ideal clocks)      -2.4 ps      -8.4 ps      -0.1 ps
global-route overflow              93,016       894          not routed
SLVT share                         14.8%        13.9%        15.0%
================================== ============ ============ ===================

Grid fault
----------

The flow gate on this run's global placement failed on the supplies::

    [WARNING PSM-0038] Unconnected shape on net VDD at (636.448um, 7.233um) - (636.992um, 104.721um), layer: M7.
    [WARNING PSM-0039] Unconnected instance u_partition0/VDD at location (88.638um, 55.977um).
    GATE FAIL supply net VDD fails check_power_grid: PSM-0069

The macro grid of each partition had M7 straps of its own. pdngen then cut the core grid's M7 straps at the partitions, and the straps over each partition, with its M6 pins, formed an island. The partition grid now only adds the M6 to M7 vias, the core grid's straps cross the partitions, and ``check_power_grid`` finds every shape connected. The run was repeated with the corrected grid: the gate passed, ``signoff run --early`` passed its constraint and tap checks in both modes, and placement and timing came out the same to the cell (23,585 cells, -154.2 ps).

Not checked: the top's clock tree, power grid above M7, routing and sign-off. The partitions are seen through views of a placed partition with ideal clocks.
