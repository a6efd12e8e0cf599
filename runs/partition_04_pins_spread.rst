Partition run 4: pins spread over the whole edge
================================================

Run 2 spaced the pins of each edge by a whole number of M5 tracks, rounded down. On the north edge 591 pins then took 5 tracks each and ended 27 um short of the east corner, which put ``clk`` at 75 um of the 171.6 um edge instead of near its centre. The pin script now spaces the pins by the exact share of the edge and puts each on its nearest track (5 or 6 tracks apart). The run repeated floorplan and placement on the same RTL copy and core, and wrote the views for the top.

Results
-------

::

    clk 89.52 100.78 M5
    REPORT utilization 52.1 %
    REPORT timing slow worst setup slack 156.3 ps, worst hold slack 11.6 ps
    Total          1881347        609854           32.42%             0 /  0 /  0
    CHECK scan chains 1931 1931 1931 1931 of 7724 scan flops
    CHECK PASS
    GATE PASS

``signoff run --early`` on the global placement, with a configuration that sets the partition's port budgets and driver, passed lock, placement (taps), exceptions, constrained and sdc in func and shift modes.

======================== ============ ============
figure                   run 2        run 4
======================== ============ ============
north pins span          1.1-142.9 um 1.2-170.4 um
``clk`` pin              75.0 um      89.5 um
utilization              52.2%        52.1%
worst setup, slow        +128.8 ps    +156.3 ps
trial route usage        31.6%        32.4%
global-route overflow    0            0
======================== ============ ============

The worst path is still the read request's address compare into the scheduler (``rd_line_q`` to ``u_bank_scheduler/rq_hit``). Not checked: clock tree, hold after the tree, routing and sign-off timing.
