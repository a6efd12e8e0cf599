Partition run 7: rebuilt partition, SLVT swap, SIGNOFF PASS
===========================================================

This run rebuilt ``ldc_partition`` from its floorplan with the fixes that run 6 called for (the core grid 1 um off the SRAMs, 20% slew and load margins, an 8 ps hold margin and buffered scan inputs), on the RTL of commit 6eba026 and the flow of commit 7474565, with ``make partition-views`` (8 threads, about 100 minutes to GDS with the machine shared), then ran ``signoff run signoff/ldc_partition.toml -j 6 --record``.

The first sign-off of the rebuilt partition passed every check but one::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.012939 ns (at least 0), wr_valid_q$_DFF_P_/QN to u_write_buffer/line_store[23].u_line_gate.u_icg/ENA; 1 of 16161 endpoints miss

The path runs from the registered write valid through two high-fanout inverters (46 and 31 loads) and the entry selection into a line's clock-gate enable. ``flow/tcl/eco_vt_swap.tcl`` (``make partition-vt-eco``) gave the seven RVT and LVT cells on it their SLVT twins on the routed database. The twins share footprint and pins, so no wire moved, and ORFS's final report and GDS were made again in the variant ``eco``::

    ECO: 7 cells take their SLVT twin
    worst slack max 16.5
    worst slack min 4.2

The views for the top were then written from that database, and the whole sign-off gave::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS ldc_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================== ============ ============
figure                      run 6        run 7
=========================== ============ ============
setup WNS, SS               +1.1 ps      +16.5 ps
setup WNS, FF               n/a          +321.6 ps
hold WNS, FF                -4.9 ps      +4.4 ps
slew misses                 38 pins      0
static drop, VDD            1.13%        0.35%
placed cells                36,884       37,449
utilization (sign-off)      n/a          54.6%
power (workload, SS)        26.2 mW      26.3 mW
DRC, LVS                    0, clean     0, clean
=========================== ============ ============

Clock: insertion 295 ps at SS (173 ps at FF) at the registers' mean, skew 93 ps, port skew 23 ps, clock slew 39 ps. Routing: 395 mm of wire, 478,496 vias, no router violation. Power at SS on the workload: 26.3 mW, of which 12.1 mW the two SRAMs' 3 mW each plus their Liberty power, 3.6 mW clock, 1.1 mW leakage.

On the final database 5,449 of 37,449 cells are SLVT (14.6%), and standard cells without taps and fill, with the SRAMs, cover 54.3% of the core (counted by a query with the definitions of ``scripts/check_final.tcl``). Not met: that utilization is over the specification's 52% by more than the 2 points allowed (51.0% after placement), since the tree's hold repair added about 3,000 buffers. The own scripts that need the top's final netlist (scan shift through all 20 chains, the four-state reset simulation, read latency, flat timing and the IR sum) have not run on final netlists, since the top has no routed database yet.
