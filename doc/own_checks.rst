Own checks
==========

Shale-LDC is signed off by the ``signoff`` command at every level. A few properties that the command does not judge are held by short scripts of our own, described here.

Scan, reset and read-latency checks of the netlists
---------------------------------------------------

Three checks read the final netlists of both levels, ``build/flow/results/asap7/ldc_partition/eco/6_final.v`` (the partition's SLVT swap stage) and ``build/flow/results/asap7/shale_ldc/eco/6_final.v`` (the top's repair stage). In the top's netlist the four partitions are instances of ``ldc_partition``, and that module is taken from the partition's netlist, so every check sees the block as it is built. Each check prints a single PASS or FAIL line with its figures, and exits non-zero on a miss or when it cannot run. The cell models are written into the build folder at run time. Yosys turns the ASAP7 typical Liberty files into Verilog for the logic cells, the clock gates use ``tb/models/ICGx1_ASAP7_75t_R.v`` (renamed for each drive strength), and the SRAMs use ``tb/models/fakeram7_64x256.v``.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - make target
     - checks
     - tool
     - run time
   * - ``scan-shift``
     - every chain of both levels shifts a sequence through, and every scan flop is on exactly one chain
     - Verilator
     - 3 to 3.5 min
   * - ``reset-xsim``
     - no control output of the top is X or Z late in reset or after it
     - Icarus
     - 1.5 to 2.5 min
   * - ``read-latency``
     - a clean read beat takes at most seven register stages from ``mram<p>_rdata`` to ``tp_rsp_data``
     - Python
     - 15 s

``scripts/own_checks.mk`` holds the targets. The netlists are ``OWN_PARTITION_NETLIST`` and ``OWN_TOP_NETLIST``, and the work folders go under ``OWN_CHECKS_BUILD`` (``build/own-checks``). The run times were measured with the machine shared, and at most three cores are used.

Scan shift
~~~~~~~~~~

``scripts/scan_shift/scan_shift.py`` first traces the chains in the netlist. From each ``scan_in`` pin it follows the net through buffers, inverters, lockup latches and partition ports to the next scan input (``SI``), and on from that flop's ``QN``, until it reaches a ``scan_out`` pin. The trace fails when a net leads to no scan input or to more than one, when chain *i* ends anywhere but ``scan_out[i]``, when a flop is reached twice, or when a scan flop (any cell with an ``SI`` pin) is on no chain. It gives each chain's length and polarity. ASAP7 scan flops have only ``QN``, so a chain of odd length inverts.

Both levels are then shifted in one Verilator simulation, the partition alone with its 4 chains and the top with its 20. ``scan_en`` and ``test_mode`` are high, the resets inactive and every other input low, and the clock runs at 100 MHz. ``ctrl_clk_en`` is held low as well, so the control clock only runs if its gate opens through its test input. Every cycle a new pseudo-random bit enters every chain, and each ``scan_out`` must return the bit that entered its chain exactly as many cycles earlier as the chain is long, inverted where the chain inverts. The comparison runs for 512 cycles past the longest chain. Verilator builds ``ldc_partition`` once, as a hierarchical block, for both levels. Built flat, the top alone took over four minutes.

Four-state reset
~~~~~~~~~~~~~~~~

``scripts/reset_xsim/reset_xsim.py`` simulates the top with its partitions and SRAM models in Icarus, with ``scripts/reset_xsim/reset_xsim_tb.v`` as the testbench. Every input is driven to a known value (valids and data low, ``axil_bready`` and ``axil_rready`` high, functional mode), and ``ctrl_clk_en`` toggles as the interface specification describes. ``rst_n`` and ``ctrl_rst_n`` are held low for 16 cycles with the clocks running and then released together, and the simulation runs 40 more cycles. Flops and SRAMs start unknown.

The control outputs are every output port that is not a data, address, ID or scan bus. They are checked at every cycle from the eighth cycle of reset to its end, and from ten cycles after the release to the end. By then each domain has entered, or left, reset as the interface specification gives.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - group
     - ports
   * - tag pipeline
     - ``tp_wr_ready``, ``tp_wrsp_valid``, ``tp_wrsp_declined``, ``tp_credit``, ``tp_rd_ready``, ``tp_rsp_valid``, ``tp_rsp_beat``, ``tp_rsp_error``
   * - MRAM
     - ``mram<p>_cmd_valid`` and ``mram<p>_cmd_write`` of each bank group
   * - control port
     - ``ctrl_irq``, ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_bresp``, ``axil_arready``, ``axil_rvalid``, ``axil_rresp``

Read latency
~~~~~~~~~~~~

``scripts/read_latency.py`` builds the gate-level graph of the whole block, with each partition's netlist in place of its instance, and counts the fewest register stages from ``mram<p>_rdata[18 + k]`` to ``tp_rsp_data[k]`` for every data bit *k* of every partition (data bit *k* sits at codeword position 18 + *k*, as the ECC document gives). Every flop's data input to its output is one stage, and so is an SRAM from its inputs to its read data. Clock, scan-enable, scan-input and asynchronous reset pins start no path, clock gates pass no data, and a latch counts as transparent. The worst of the 1,024 counts must be at most the specification's seven, which include the registered ports. The same count from ``mram_rdata`` to ``ret_data`` of the partition alone is printed with it.

Results on the placed netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final netlists did not exist yet when these checks were written. They were run on netlists written by ``write_verilog`` from each level's ``3_place.odb``, which has scan stitched but no clock tree, hold buffers or routing.

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - check
     - result
     - figures
   * - scan shift
     - PASS
     - Partition with 4 chains of 1,941 and 1,942 flops (7,766 flops), 2 of them inverting, 2,050 bits compared. Top with 20 chains, 16 through the partitions and 4 of its own of 837 and 838 flops (34,414 flops in all), 10 inverting, 14,666 bits compared. No mismatch.
   * - reset
     - FAIL
     - 912 port samples, 38 unknown. ``tp_wrsp_declined`` is X in reset and after it until the first write, because its register has no reset. Every other control output is known.
   * - read latency
     - PASS
     - 6 stages for every one of the 1,024 data bits, 3 of them in the partition, as in the plan's clean-read table.

``tp_wrsp_declined`` is a payload bit of the write response, read only with ``tp_wrsp_valid``. It still counts as a control output here, because it is neither data, address, ID nor scan. Either its register gets a reset, or the bit is gated with the valid.

Results on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the final netlists of top run 36 (``make -k scan-shift reset-xsim read-latency``)::

    SCAN SHIFT PASS: partition 4 chains of 1981 to 1982 flops (3 inverting, 7925 flops), 2051 bits compared; top 20 chains of 837 to 1982 flops (13 inverting, 35051 flops), 14829 bits compared; 207 s
    RESET XSIM PASS: 912 port samples in and after reset, 0 unknown, 65 s
    READ LATENCY PASS: 6 to 6 register stages from mram<p>_rdata to tp_rsp_data over 1024 data bits of 4 partitions (limit 7), 0 over, 0 unreached; partition alone 3 to 3 stages; 17 s

The layout checks on the final databases of top run 36 and their ``signoff`` runs (``make final-floorplan``, ``make -k -j 3 ir-sum flat-timing``)::

    final floorplan PASS: partition utilization 53.4 %, channels 10.02 9.97 10.02 um, SLVT 21.2 % partition, 8.7 % top, 19.1 % whole block, 4155 pins (4 s)
    IR sum PASS: worst net 0.30 + 1.36 = 1.66 % (limit 2.5 %) (1 s)
    flat timing slow PASS: setup WNS 8.4 ps TNS 0.0 ps, hold WNS 27.1 ps TNS 0.0 ps, across partition edges setup 8.4 ps hold 35.2 ps, propagated clocks (174 s)
    flat timing fast PASS: setup WNS 251.3 ps TNS 0.0 ps, hold WNS 8.0 ps TNS 0.0 ps, across partition edges setup 251.3 ps hold 15.6 ps, propagated clocks (180 s)

Flat timing reads setup at SS 0.6 ps below the top's sign-off through the partition's views (+9.0 ps), and hold at FF 2.3 ps below it (+10.3 ps). The flat check counts a driver without parasitics only if it reaches an endpoint other than itself, since the outputs of the clock tree's dummy loads (``clkload*``) stand on no net and the timer lists them as unannotated.

Self-test
~~~~~~~~~

``make own-checks-selftest`` runs every check on bad inputs and expects each to fail for the reason that the case names. Each case in ``tests/cases/CHECK/`` is a sed script that edits a copy of one netlist, and its header names the netlist and a text that the failing run must print. An edit that changes nothing fails the self-test. On the placed netlists all seven cases failed as expected, in 10 minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - case
     - edit
     - seen
   * - ``scan_shift/cut_link``
     - ``SI`` of the flop ``mram_rdata_q[100]`` tied low
     - chain 2 broken and 333 flops on no chain, in the trace
   * - ``scan_shift/crossed_chains``
     - two scan inputs of ``u_partition1`` swapped
     - chains 6 and 7 end at each other's ``scan_out``, in the trace
   * - ``scan_shift/held_enable``
     - ``SE`` of the flop ``mram_rdata_q[100]`` tied low
     - wrong sequence on chain 2 of the partition and on its four copies in the top, in the shift
   * - ``reset_xsim/core_sync_cut``
     - both core reset synchronizer flops lose ``RESETN``
     - 14 control outputs unknown, against 1 on the unchanged netlists
   * - ``reset_xsim/partition_reset_cut``
     - ``rst`` of ``u_partition2`` tied inactive
     - ``mram2_cmd_valid``, ``mram2_cmd_write``, ``tp_rsp_valid``, ``tp_rsp_beat`` and ``tp_rsp_error`` unknown as well
   * - ``read_latency/extra_stages``
     - two flops put in front of ``tp_rsp_data[5]``
     - 8 stages for bit 5 of each partition
   * - limit of 5 (no file)
     - the unchanged netlists checked against a limit of 5
     - 6 stages, over the limit

Limits of these checks
~~~~~~~~~~~~~~~~~~~~~~

- Both simulations have no delays. Shift timing and hold are left to static timing in the shift mode.
- The shift runs in Verilator, which has no X. Flops start from random values, and the first comparison of each chain comes only after it has been filled from its ``scan_in``.
- The trace passes only buffers, inverters and lockup latches in a chain link. Any other cell there is reported as a break.
- The reset simulation covers one case, both resets together, and neither reset alone. The Liberty models can be more pessimistic about X than the cells, and a false X would show as a failure, never as a pass.
- The latency check counts register stages on the netlist graph. It does not know which paths a clean beat takes, so the count is the fewest over any path, and a slower clean path would go unseen.

Final layout checks
-------------------

Three more checks read the final databases and the ``signoff`` runs of both levels. ``scripts/layout_checks.mk`` holds their targets (``final-floorplan``, ``ir-sum``, ``flat-timing``, and ``layout-checks`` for all three), and ``scripts/run_check.sh`` runs each one with a time limit. A check that stops, times out or prints no verdict counts as a FAIL.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - make target
     - checks
     - reads
   * - ``final-floorplan``
     - partition utilization within 2 points of 52%, channels between partitions of at most 12 um, SLVT at most 35% of the standard cells at each level, and every pin on its side
     - both final databases
   * - ``ir-sum``
     - the partition's static drop plus the top's drop is at most 2.5% on each rail
     - both levels' ``report.json``
   * - ``flat-timing``
     - setup and hold of the top with its four partitions as netlists, with each level's extracted parasitics, one corner a session, and apart from that the worst slack of the paths that cross a partition's boundary
     - both levels' ``layout/final.v`` and ``parasitics/CORNER.spef``

``scripts/check_final.tcl`` counts utilization as ``scripts/check_floorplan.tcl`` does (standard cells without taps, fill and decap, and the SRAMs, over the core). The SLVT share counts the cells whose master ends in ``_SL`` over every standard cell but taps, fill and decap. Pin sides follow the plan: at the partition, ``mram_*`` on the south edge and every other signal pin on the north edge; at the top, the tag-pipeline channels on the north edge with the responses in its east third and ``clk`` within 10 um of its centre, control, reset and scan pins on the west edge, and each ``mram<p>`` pin under ``u_partition<p>``. A port that no rule names fails.

``scripts/ir_sum.tcl`` takes each net's drop where the report gives one, and otherwise the level's worst net for every rail, which can only err towards a FAIL. It reads an ``ir`` check that passed, failed or is open (failed and on the pending list), and takes a figure given as a number or as the ``value`` of a check's own figure; on the first reports of the routed top it had taken neither and stopped with no figures.

Sign-off's netlists are flat, so a cell or net of a kept module has a slash in its name, and sign-off's SPEF divides with ``|`` and leaves that slash bare. Read that way against a netlist read with ``/``, nearly every net went unannotated (138,898 loaded drivers). The ``flat-timing`` target therefore times copies of both SPEFs whose divider is ``/`` and whose flat names escape the slash, made with ``sed`` in ``scripts/layout_checks.mk``; the names that still came out without parasitics on the routed top were outputs on no net (above).

``scripts/flat_timing.tcl`` links the top's final netlist to the partition's, so that every copy is timed as gates, and reads each copy's SPEF with ``read_spef -path``. It loads the kit's Liberty for one corner (the slow and fast lists with the SRAM's typical view) and the top's constraints in functional mode with propagated clocks.

The self-test (``make layout-checks-selftest``) feeds each check bad inputs that must fail: a copy of both databases with an SRAM-sized block added to the partition, partition 3 moved east, SLVT cells swapped in and pins moved to the wrong edges (``tests/cases/final_floorplan_faults.tcl``), sign-off reports whose drops add up to more than 2.5%, lack an ``ir`` result or come from the wrong level (``tests/cases/ir_sum/``), a hold uncertainty that no path meets (``tests/cases/flat_timing_hold.sdc``), and a partition SPEF cut after its first net. Each failed with the expected miss. The floorplan and flat-timing self-tests need built databases, so they run outside CI.
