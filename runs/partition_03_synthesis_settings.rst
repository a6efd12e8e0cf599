Partition run 3: stock adder map and ABC pass
=============================================

The flow synthesizes with an empty ``ADDER_MAP_FILE`` and ``SYNTH_ARGS = -noabc``. This run checked that choice on the same RTL copy, core and placement settings as run 2, with the platform's adder map (``cells_adders_L.v``) and Yosys's own ABC pass put back (``FLOW_VARIANT = stock_synth``).

Results
-------

The stock settings give 1.5% fewer cells and 1% less area, and lose 46 ps on the worst path, which is the same path in both runs (the read request's address compare into the scheduler's hit flags)::

    stock:  REPORT cells 33360, cell area 5722 um2, macro area 3112 um2
            REPORT timing slow worst setup slack 82.8 ps, worst hold slack 11.5 ps
    ours:   REPORT cells 33855, cell area 5779 um2, macro area 3112 um2
            REPORT timing slow worst setup slack 128.8 ps, worst hold slack 11.7 ps

==================== ============== =============
figure               stock settings flow settings
==================== ============== =============
synthesized cells    33,064         33,573
placed cells         33,360         33,855
cell area            5,722 um2      5,779 um2
utilization          51.9%          52.2%
worst setup, slow    +82.8 ps       +128.8 ps
SLVT share           17.6%          18.0%
==================== ============== =============

We keep the flow's settings: 46 ps on the critical path is worth 57 um2. The stock run also loses the flop names of part of the bank scheduler (``_9628_``), which makes reports and equivalence harder to read. Only placement was compared. Timing after the clock tree and routing was not.
