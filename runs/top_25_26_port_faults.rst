Top runs 25 and 26: the faults at the ports mended
==================================================

Five faults of the RTL at commit 72be270 were seen at the block's ports: the read channel starved while the patrol ran at ``SCRUB_INTERVAL`` 0 to 2, a write or a scrub read passed over without bound by later requests of its bank, a restore lost to an earlier read's restore of the same line, and writes declined at the sustained load. The mends are in commits e36be52 to f3ce3b7 and in the design review's rows P1 to P5. Runs 25 and 26 lay out the mended RTL from a fresh clone with an empty build folder, by ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=6`` at 12 flow threads, on a machine of 15 cores and 47 GB.

Bench cases
-----------

Each fault has a case in the bench that fails on the RTL before its mend. The figures come from ``signoff run signoff/shale_ldc.toml --only design,bench`` on each commit; the "before" column of the deadlock and the read stream comes from the bench of commit f3ce3b7 built on the write buffer of commit e36be52.

=================================== ============ ================================================ ==========================================
case                                run          before                                           commit f3ce3b7
=================================== ============ ================================================ ==========================================
reads beside the patrol (P1)        scrub        a read not taken within 300 cycles; 0.0000       taken within 15 cycles, answered within
                                                 read beats a cycle at SCRUB_INTERVAL 1           183; 0.168 to 0.195 read beats a cycle
scrub reads in patrol order (P3)    scrub        3,313 over 600 cycles behind a later position,   0 over 600
                                                 the worst by 1,774 cycles
one-bank write stream (P2)          pressure     a write in MRAM 6,370 cycles after acceptance,   longest 1,207 cycles; restores 942
                                                 limit 2,500
read behind a pending restore (P4)  errors       corrected read never written back                restored
kept write beats, worst of three    workload     0.9318, 639 lines declined                       1.0000, 0 declined; reads 0.9996 beats
windows (P5)                                                                                      a cycle, clean-read latency 6.00
restore reserve behind the entry    errors       partition stopped: read and write not done       done
in turn                                          4,000 cycles on
write under 1,500 reads of its line ordering     in MRAM 25,504 cycles after acceptance,          within the limit
                                                 limit 2,500
=================================== ============ ================================================ ==========================================

The last two cases come from a review of the mended rules, which worked cases through the new drain pick on the bench. With the entry in turn blocked by an older missed read of its line and its bank ready, the drain of commit e36be52 offered only that entry, and ten corrected reads ahead of the blocking read filled the restore reserve behind it: the restores then held every corrected-line buffer line, which the blocking read needed. The pointer now moves past an entry in turn that is blocked this way. Pinned entries were never drained, so reads that kept hitting a write held it back from MRAM; they now drain. With pinned entries draining, the buffer-stream case of the pressure run saw no restore during its 150-write bursts, so its bursts are now 300 writes (10 to 12 restores during each burst).

The twelve bench runs take 34.1 s together, one after another on the loaded machine. The mutants check passes its bars with three survivors (``signoff run signoff/shale_ldc.toml --only mutants,coverage`` at commit f3ce3b7): the rotating restore pick's mask, the forward pointer's update, and the reset value of the drain's pass count. Coverage passes.

Run 25
------

Run 25 started at commit 29fc148, before the review, and was stopped in the partition's detailed route once the deadlock was found. Its partition had synthesized to 8,264.6 um2 and met setup at +24.3 ps after its tree, with 3,985 hold buffers.

Run 26
------

Run 26 started at commit f3ce3b7 at 05:57 and built the partition through its views by 07:45: synthesis to 34,052 cells, setup +14.6 ps at SS on the global routes, 3,793 hold buffers after the tree, and a detailed route that took 75 minutes to reach 0 violations (17,461 after its first pass, then 2,664, 1,826, 41, 3 and 0). The partition's ``signoff`` ran beside the top's build::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 7 pins over; worst u_write_buffer/_17445_/B 0.3245 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.002489 ns (at least 0), scan_in[0] to u_bank_scheduler/rq_line[90]$_DFF_P_/SI; 1 of 16479 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.72778 % (at most 0.5), 4.58 mV at clkload18 (135.486, 54.81)
            fail drop/VSS: 0.74492 % (at most 0.5), 4.69 mV at clkbuf_5_29_0_clk_regs (135.108, 55.08)
    SIGNOFF FAIL ldc_partition (not signed off): 24 passed; failed: ir, slack, electrical

Setup passed at +0.4 ps at SS. The over-slew pins are loads of one net, driven by a ``BUFx10`` with 36 loads. The partition's last repairs had only swapped cells for setup, so commit 0bcbb9f adds two steps that change no wire: the data cells of a path that misses hold at FF take their slower twin, and the driver of a net over the slew limit less 10 ps takes its SLVT twin. They ran on a copy of the same routed partition (``make partition-views``, stages up to date through the route), with the views and ``signoff`` again. One cell on the hold path and the driver were swapped, and sign-off then read hold -0.5 ps on the same endpoint and 322.6 ps at 4 pins. Both need a change of the routed partition (a hold buffer, the net split), which was not made. The second sign-off read ``SIGNOFF FAIL ldc_partition (not signed off): 24 passed; failed: ir, slack, electrical``, with setup +0.4 ps at SS and hold +20.7 ps at SS and +5.1 ps at TT.

The IR drop is twice the 0.35% of the earlier RTL's partition, at 26.5 mW against 26.1 mW, with its worst nodes at clock buffers. The grid and the floorplan are unchanged. The cause was not looked into in this session.

The top's base was placed (74,789 um2 of cells, 62% of its core; timing-driven placement read -850 ps of setup at its estimate) and was stopped in its tree, so that the CI run of the landing commit would have the machine. No top figure of this RTL exists.

Not run on this RTL: the top, flat timing, the own checks on final netlists (scan shift, reset, latency, IR sum) and the final-floorplan check.
