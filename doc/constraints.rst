Shale-LDC constraints
=====================

Each level has one constraint file: ``flow/shale_ldc.sdc`` for the top and ``flow/ldc_partition.sdc`` for the hardened partition. They are Tcl, in ps and fF (the units of the ASAP7 libraries), and both the flow and sign-off read them unchanged. Every name in them is a port, a leaf pin or a library cell, because sign-off reads the layout flat. The one inner pin, the output of the control clock gate, is found by a query on the netlist rather than by its instance name.

Modes
-----

Sign-off sets ``SIGNOFF_MODE`` to ``func`` or ``shift`` before it reads a file. The flow sets nothing, and the files then take a third mode of their own, ``flow``. In it the scan pins are left free, so that the shift paths are timed beside the functional ones and get their hold repair in the same passes.

======= ================== ========= =========== ========== ==============================
mode    set by             scan_en   test_mode   ``clk``    ``ctrl_clk``
======= ================== ========= =========== ========== ==============================
func    sign-off           0         0           943 ps     1,886 ps, every second clk pulse
shift   sign-off           1         1           10,000 ps  equal to ``clk``
flow    the flow (default) free      free        943 ps     1,886 ps, every second clk pulse
======= ================== ========= =========== ========== ==============================

The partition has no ``test_mode`` pin and no control clock, so only ``scan_en`` and the period of ``clk`` change with the mode there.

Clocks
------

``clk`` is created on its port at 943 ps. ``ctrl_clk`` is a generated clock on the output of the clock gate that ``ctrl_clk_en`` enables. The file finds that gate as the one ICG cell in the fan-out of ``ctrl_clk_en`` and stops with an error if it finds none or several. In func and flow modes the gate passes the clk pulse that ends every second cycle, so the generated clock takes clk edges 1, 2 and 5: it rises at 0, falls at 471.5 ps and rises again at 1,886 ps. In shift mode ``scan_en`` holds the gate open and ``ctrl_clk`` is ``clk`` divided by one.

Every clock has 30 ps of setup and 8 ps of hold uncertainty. On-chip variation is a derate of 5% early and late on every cell and net. The SRAM (``fakeram7_64x256``) has only a typical Liberty view, so its cells take 10% each way instead.

Ports
-----

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded with 4 fF. Port delays count from the mean clock arrival at the registers: the files take their ``-clock`` and ``-reference_pin`` from ``at_mean_arrival`` (``/opt/signoff/sdc.tcl``), which gives the clock alone before the tree is built and the register nearest the mean after it. Minimum delays are 0 throughout.

Top
~~~

The top applies the budgets of the interface specification (section Timing at the ports) unchanged: ``tp_*`` against ``clk``, ``mram*`` outputs and inputs against ``clk``, the AXI4-Lite ports and ``ctrl_irq`` against ``ctrl_clk``, and ``ctrl_clk_en`` against ``clk``. The scan and test pins (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``) come from the chip's test controller on the west edge and take the tag-pipeline figure of 380 ps in every mode.

``rst_n`` and ``ctrl_rst_n`` assert asynchronously and have no input delay. A maximum delay of one core period (943 ps), with clock latency ignored, bounds every path from them, and their hold checks are removed. In func mode they reach only the asynchronous pins of their synchronizers. In shift mode the test bypass also carries them to the first reset stage.

Partition
~~~~~~~~~

The partition's budgets come from what its ports connect to at the top. Every port is registered on both sides of the boundary, so each budget is the part of a cycle that the wire between the two registers takes.

North ports. Every north port is fed by, or feeds, a top register one cycle of buffered wire away: the write-bus and read-request registers and the slot allocator sit at the strip centre, about 250 um from ``u_partition0`` and up to 320 um from the partitions at the ends, and the merge register takes the return data there. We measured such a path at the slow corner with the flow's wire model and the 5% derate: an LVT flop driving 320 um of M4 through four ``BUFx8_ASAP7_75t_L`` repeaters arrives 330 ps after its clock edge (303 ps on M6, and 385 ps with ``BUFx4_ASAP7_75t_L``). We give the outside 400 ps, which leaves 70 ps for the skew between the top's registers and the partition's own tree. Inside, the partition then has 943 - 30 - 400 = 513 ps from a pin to its boundary register, or from that register to the pin.

South ports. The ``mram_*`` pins face the top's ``mram<p>`` pins across the few microns between the partition's south edge and the die edge, so they carry the top's MRAM budgets plus 15 ps for the top's port buffer and that wire. Their earliest arrival is 0 ps, except that read data must hold from 20 ps ahead of the partition's mean clock. The read data goes straight from the top's port buffers to the partition's input registers, so its hold at the top depends only on the top's clock at the partition and at its port registers, which moves each time the top's tree is routed again. In top run 24 the top had met these paths by 20 ps on one routing of its tree and missed them by 5.3 ps at FF after the next, so the partition now takes 20 ps of that hold into its own delay.

================================== ========= ======= ==========================================
ports                              direction outside reason
================================== ========= ======= ==========================================
``wr_*``, ``rd_*`` requests,       in        400 ps  top register up to 320 um away
``slot_grant*``, ``rst``,
``scan_en``, ``scan_in``
``wb_credit``, ``rd_credit``,      out       400 ps  top register up to 320 um away
``slot_req*``, ``ret_*``,
``evt_*``, ``scan_out``
``mram_rdata``, ``mram_rvalid``    in        485 ps  top's 470 ps, port buffer and wire
``mram_cmd_*``, ``mram_wdata``     out       345 ps  top's 330 ps, port buffer and wire
================================== ========= ======= ==========================================

The partition's timing views for the top are written from the same file, with every input's driving cell left out, at several input and clock slews that are merged into slew-indexed tables. The flow document describes how, in its section on the top.

Exceptions
----------

Every exception stands in the files with its reason in a comment beside it.

================================================ ============ ====================================================
exception                                        mode         reason
================================================ ============ ====================================================
``set_case_analysis 0`` on ``scan_en``,          func         no flop shifts, clock gates follow their enables,
``test_mode``                                                 the reset synchronizers are in use
``set_case_analysis 1`` on ``scan_en``,          shift        every flop shifts, every gate is open, the resets
``test_mode``                                                 come from their pins
``create_generated_clock`` on the control gate   all (top)    the control clock is made inside the block
``set_max_delay 943 -ignore_clock_latency``      all (top)    ``rst_n`` and ``ctrl_rst_n`` are asynchronous
and ``set_false_path -hold`` from the resets
``set_multicycle_path -setup 10 -hold 9`` from   flow; at the shift runs at 10 ns and ``scan_en`` and
``scan_en``, at the top also from ``test_mode``  top also     ``test_mode`` change at tester speed; at the top,
and ``scan_in`` and to ``scan_out``              func         chains 0 to 15 cross the strip unregistered, and
                                                              in functional mode no flop captures ``scan_in``
                                                              and ``scan_out`` serves only the tester's shift
================================================ ============ ====================================================

In the partition the multicycle paths exist only in the flow's own mode, which sign-off never reads. At the top they stand in functional mode too: there the paths from the west-edge ``scan_in`` pins to the partitions' chains missed the 943 ps cycle by up to 539 ps at SS (on the tree of top run 11), though in that mode ``scan_en`` holds every scan flop's select at 0, in the partitions as well, so that no flop captures what ``scan_in`` carries. The bench drives ``scan_in`` at random in every functional run and checks every response against the reference model, on RTL and on the netlists that ``gatesim`` simulates, where the chains are stitched. They keep the flow from buffering the long, unregistered scan wires of the partitions' chains, and the ``scan_en`` tree of 7,700 flops in each partition, for a 943 ps cycle that they never run at, while hold on those paths is still repaired. At the top the scan pins are launched by ``clk`` and captured in both clock domains, so the paths from them count the cycles of the launching clock (``-start``) and the paths to ``scan_out`` those of the capturing one (``-end``). Mixing the two, as a plain ``-setup 10`` with ``-hold 9`` does for a ``ctrl_clk`` capture, moved the hold check 8,487 ps late.
