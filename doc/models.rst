Protocol models
===============

The ordering rules of Shale-LDC are checked by two small Murphi models before and beside the RTL. ``model/ldc_messages.m`` has the messages between the tag pipeline, the ingress queue, the request router, one partition's write buffer and one MRAM bank, each step taken whole and in any order. ``model/ldc_pipeline.m`` has one partition cycle by cycle, with every table that the plan gives it, fed by the top's write bus and router at their real path lengths. Both are checked exhaustively by rumur at the smallest sizes at which requests collide, the pipeline model with a budget of requests for each run. ``make model`` runs them, and ``make -C model broken`` breaks one rule at a time and shows that a check catches it.

Both models check the same properties:

======================== ===================================================================
property                 check
======================== ===================================================================
ownership                The tag pipeline's ingress credits, the top's write-buffer and
                         read-queue credits and the restore reserve are conserved at every
                         step and never returned beyond their count. A write with no free
                         entry, a read with no free read-queue entry and a restore outside
                         the reserve are errors.
data                     Every returned beat holds the latest write to its line accepted
                         before the read and not declined. A forward never reads a freed
                         entry or another line's entry.
order                    When everything has drained, MRAM holds the latest accepted write of
                         every line. A restore never replaces or overwrites a later write.
restores                 When everything has drained, every line that a read found with a
                         corrected beat has had a write command since that read.
deadlock                 From every reachable state the partition drains with no new
                         request.
======================== ===================================================================

Restores are tracked with one flag per line. A corrected beat sets its line's flag and a write command of the line clears it, so a flag still set once the partition has drained is a corrected read that was never written back (interface specification, ordering rule 5). The rule's exception for a write accepted after the read needs no tracking of its own, because such a write is drained only after every older missed read of its line has read MRAM, and its write command then clears the flag. Uncorrectable beats are not modelled, so the other exception does not arise.

Data are tracked with one marked write. Every write carries 0 except one, chosen freely, that carries 1, so a read that returns the wrong write's data fails in the run where either of the two writes is the marked one. The design never looks at data, so this loses nothing.

Deadlock is checked through a quiet copy of every state. A rule turns the tag pipeline (and the scrubber) quiet at any time, after which they send nothing. Quiet steps only move requests on, retire them or count timers down, so they never loop, and a quiet state that cannot drain ends in a state that no step changes. The verifier is built to report such a state, and a drained quiet state may resume. This checks "from every reachable state the partition can drain" without rumur's liveness pass, which took about four minutes for the message model alone.

Message model
-------------

``ldc_messages.m`` has these parts, each a few records:

- the tag pipeline, with its ingress credits and a write open between its beats;
- the ingress queue: the header of a write between beat 0 and beat 1, the queue, the decline at beat 0 and the top's write-buffer credits;
- the write bus, one line at a time, and the router, with its read register, read-queue credits and one read on its way to the partition;
- the write buffer: entries with valid, line, data, newest, restore, staged, written and pin count, and one staging register;
- the read queue, with hit, issued, superseded and covered, and the corrected-line buffer;
- one MRAM bank holding both lines.

Sizes: two lines, an ingress queue of 2 lines, a write buffer of 3 entries with 1 reserved for restores (the top holds 2 credits), a read queue of 2, a corrected-line buffer of 1 line, and a decline threshold of 3 of the 4 lines that can be held. Scrub reads can be sent at any time.

Holds are modelled by what they must achieve rather than by cycles. A read waits while a write accepted before it (from its beat 0) has not yet searched the CAM, and a write waits while a tag-pipeline read of its line accepted before it has not. The pipeline model checks that the router's delay line gives exactly this.

The message model leaves out the timing of every unit, the slots and the forward buffer (a forward is one step), and uncorrectable beats, which only drop a restore as a clean read does. Credits come back in the step they fall due. A late credit only makes the top more careful, so it can hide no overflow.

Pipeline model
--------------

``ldc_pipeline.m`` steps one cycle per rule. Inside the cycle every unit reads the registers as they stood at the start, as the hardware does, and the model carries:

- the write channel's input register, the ingress header, the queue, the drain of beat 0 and beat 1 from the two ingress SRAMs, and the three bus registers (SRAM output, west, centre) to the partition's input register;
- the router's read register, the scrubber's offered read and the turn between the two, the delay line of departed writes, the router's output register and the partition's input register;
- the write-buffer entries and their SRAM contents by beat, the even and odd SRAM ports with their priority (bus write, restore write, forward read, drain read), the forward engine and forward buffer, and the staging engine and register;
- the read queue (hit, forwarding, returning, missed, bound, issued, superseded, covered) with the arrival order of its missed reads, the corrected-line buffer line with the read it belongs to, the error locator, the line-slot and beat-slot requests, the bank reservation, the bank busy counter, the write-after-write rule and whether the bank's last command was a write;
- the restore copy, which writes the SRAM only in a cycle with no bus beat and enters the CAM once both beats are written.

Sizes are those of the message model, with a decline threshold of 2, and these times:

========================================== ========= ===========
item                                       model     plan
========================================== ========= ===========
write, queue to CAM                        4 cycles  4 cycles
read, router to CAM                        2 cycles  2 cycles
delay line of departed writes              2 stages  2 stages
read busy                                  2         4
write busy                                 3         12
grant to beat 0 at the syndrome stage      2         7
error locator, per beat                    1         4
line-slot requests outstanding             2         4
========================================== ========= ===========

The slot allocator is free: it may grant a pending request in any cycle, beat slots first, never in two consecutive cycles, which stands for the other three partitions' traffic.

The rules that share the router and the bank are those of the plan. A scrub read and a tag-pipeline read that can both leave the router go in turn. While a write is staged, no read is bound unless the bank's last command was a write, so the staged write and the bound reads take the bank in turn. The bind pick takes the oldest missed read, counted by arrival at the CAM. A restore that enters the CAM supersedes the reads of its line that have issued and marks the others covered. A covered read that issues before the restore's write command is superseded then, and that write command clears the mark, after which the read keeps its own restore.

With a read queue of 2, this last case cannot be reached. The restore's own read keeps one entry until the restore enters the CAM, and the one other missed read of the line is bound as soon as the corrected-line buffer line is free, before the restore can be staged, so it always issues ahead of the restore's write. One run therefore has a read queue of 3, in which a third read of the line arrives as the restore enters the CAM and is bound behind the second, after the restore's write.

The pipeline model cannot be run with unlimited requests in five minutes. Each run has a budget of writes and of reads (scrubs included): one write and three reads, two and two, and three and one, and one write and three reads again with a read queue of 3. Every counterexample below needs no more than four requests. Runs of two writes and three reads and of three writes and two reads passed on the previous revision of the model, at about four minutes each, and have not been run on this one. ``make -C model PIPELINE_BUDGETS="w2r3 w3r2"`` runs them.

The pipeline model also leaves out the rotating priorities. The forward and staging picks take the lowest index, and a write takes the lowest free entry, so neither pick follows arrival order, and the drain pointer with its entry in turn is not modelled. Only the bind pick keeps the RTL's order, oldest first. The registered bind candidate is left out too, since the model picks and binds in one cycle. The model checks the orders that these fixed picks give, not every order that the drain pointer can produce. As in the RTL, the staging pick also takes an entry that a read is pinned to, and the pin only delays the entry's release. Neither model checks that a request waits for a bounded time while later traffic goes on (interface specification, ordering rule 7): the deadlock check only asks that the partition drains once requests stop. The model also leaves out the allocation's preference for the SRAM with no copy pending (the lowest free entry is taken), uncorrectable beats, write responses, error events, resets and the return path past the partition. MRAM is read at the command and written with both beats at the command, which the bank busy time makes equivalent.

Results
-------

These are the results of ``make model`` on this revision, with rumur 2025.02.02 from Debian, verifiers built with ``cc -std=c11 -O2 -mcx16`` and run on 4 threads of the development machine. The machine was shared with other work (load averages of 5 to 11 on 15 cores), so the times are longer than on an idle machine. The whole of ``make model``, rumur and the C compiler included, took 7 minutes 11 seconds.

===================================================== ============ ============= ========== ======
run                                                   states       rules fired   time (s)   result
===================================================== ============ ============= ========== ======
``ldc_messages``                                      9,791,236    52,517,155    133        pass
``ldc_pipeline``, 1 write, 3 reads                    1,283,362    3,367,566     23         pass
``ldc_pipeline``, 2 writes, 2 reads                   2,934,046    7,456,320     50         pass
``ldc_pipeline``, 3 writes, 1 read                    1,185,410    3,035,162     22         pass
``ldc_pipeline``, 1 write, 3 reads, read queue of 3   1,770,618    4,455,598     32         pass
===================================================== ============ ============= ========== ======

The covered mark and the restore flags take the message model from 6,789,240 states to 9,791,236, and the pipeline runs grow by 8% to 20% with the router's turn, the bank's last command and the arrival order. Staging pinned entries as well changes the pipeline runs by less than 0.2%. An entry staged while a read is pinned to it is reached only with two reads or more, so the run of 3 writes and 1 read is unchanged.

Every run also reaches the named cases (rumur ``cover``), among them a read after a declined write of its line, a read and a write's beat 0 to one line taken in the same cycle, a write held behind a read, a read held only by the delay line, a restore in the buffer while an older read of its line waits, a read pinned to a staged entry, an entry staged while a read is pinned to it, a restore copy held off by bus beats, a covered read issued before the restore's write, a read bound while a write is staged, and a read leaving the router on its turn while a scrub waits.

The old restore rule, under which a restore that enters the CAM supersedes every missed read of its line, finds no error in the pipeline runs of 1 write and 3 reads and of 2 and 2 with a read queue of 2, for the reason given above. It fails the new check in the message model and in the pipeline model with a read queue of 3 (variant restore-supersedes-unread below). With the covered mark, the run with a read queue of 3 passes, and a check added to one run of it showed that it reaches a covered read whose mark is cleared by the restore's write before the read issues.

Decisions
---------

Where the plan was silent or could be read two ways, the models take the reading below. The first three are needed: the other reading fails.

1. A read is held behind a write from the write's beat 0, while its beat 1 is still to come. A line joins the ingress queue only with beat 1, so a hold on queued lines alone lets the read pass (case C15).
2. An entry whose write command issues while a read is pinned to it is freed when the forward has read it, not at the command. Freed at the command, it can be taken by another write before the forward reads it (case C5).
3. A restore keeps its read-queue entry and corrected-line buffer line until its entry is in the CAM, and a write's beat 0 of its line before then drops it. A restore handed over when its copy starts is missed by a write that reaches the CAM during the copy, and then replaces that write (case C7).
4. An entry counts as staged from its first drain read. Marked after the second, a write retiring it in between frees it under the drain (case C4).
5. A retired entry that is pinned or staged is freed once it is unpinned and, if staged, written. A restore entry that a write retires while a read is pinned to it stays, and its copy goes on, until the forward has read it.
6. A restore that enters the CAM asserts that its line has no newest entry. It sets superseded on the other reads of its line that have issued and covered on those that missed and have not issued. Superseding every missed read, as an earlier plan did, drops the restore of a read that reads MRAM after the restore's write and finds a new corrected beat (case C17).
7. The delay line of departed writes is exactly the difference of the two path lengths. A read and a write of one line never search the CAM in the same cycle, which the model treats as an error.
8. A write's beat 0 that meets a read of its line leaving the router in that same cycle is not held.
9. A read is bound after the cycle's command is chosen, and only if its bank will be idle in the next cycle.
10. A declined line's ingress credit is returned at beat 0. Writes are not held behind scrub reads.

The drain rule for a write with idle cycles between its beats, now in the plan, was also found by the pipeline model: started in the gap, the drain's beat-1 read meets the late beat 1's write on the same ingress SRAM (case C16).

Broken rules
------------

``make -C model broken`` flips one rule of a model at a time (a constant near the top of each file, changed by ``sed`` in ``model/broken.sh``) and requires the run to fail with the stated error. Pipeline variants run with the smallest budget that shows the failure. All 27 fail as required.

Two pipeline variants need more than they used to. With the oldest-first bind pick, restore-not-exempt no longer deadlocks at 1 write and 3 reads with a read queue of 2 (1,323,314 states, no error). The deadlock of case C10 needs a read of the line that misses while the line's restore enters the buffer, behind an older read of another line, and with a read queue of 2 the restore's own read still holds the second entry then. The variant therefore runs with a read queue of 3, no writes and three reads, as restore-supersedes-unread does, and deadlocks within 1,600 states. Since pinned entries are staged, retire-frees-pinned no longer fails at 2 writes and 2 reads: that run ends with the same 2,934,046 states as the unbroken model, so a write never retires an entry that is pinned and not yet staged. At 2 writes and 3 reads it fails after 4 to 7 million states, depending on how the verifier's threads share the work, where a write retires a restore entry that a read is pinned to. The cycles given under case C3 are those of the earlier model.

The verifier's threads can also reach a different error first. The message model's drain-past-missed-read usually returns a later write's data, but one run of five failed the restore check first, because a read that misses and then reads the later write from MRAM can find a corrected beat whose restore that write drops. ``broken.sh`` accepts either error for it.

============================ ======== ====================================================== =========================================== =====
variant                      model    rule broken                                            failure                                     case
============================ ======== ====================================================== =========================================== =====
write-hold                   messages write not held behind an earlier read (R2)             read returns later write's data             C1
drain-past-missed-read       messages write drains ahead of an older missed read (R2)        read returns later write's data             C2
retire-frees-pinned          both     retired entry freed while pinned (R3)                  forward from a freed entry                  C3
retire-frees-staged          messages retired entry freed while staged (R3)                  staged entry freed before its command       C4
staged-after-second-read     pipeline entry marked staged after its second drain read (R3)   drain read from a freed entry               C4
free-pinned-at-command       both     entry freed at its command while pinned                forward from a freed entry                  C5
supersede-after-issue        messages superseded set only by writes after the read issued    restore would replace a later write         C6
                                      (R4)
restore-handed-at-start      pipeline restore's read-queue entry freed when its copy starts  restore would replace a later write         C7
restore-supersedes-unread    both     restore in the CAM supersedes every missed read of its  corrected line not written back             C17
                                      line
retire-keeps-credit          messages retired entry's credit not returned (R5)               write-buffer credits not conserved          C8
decline-keeps-credit         messages declined line's credit not returned                    ingress credits not conserved               C8
scrub-hit-keeps-credit       messages skipped scrub's credit not returned                    read-queue credits not conserved            C8
no-restore-reserve           messages top holds credits for all 3 entries (R5)               write buffer overflow                       C9
restore-not-exempt           both     restores wait behind older missed reads (D1)           deadlock                                    C10
merge-into-restore           messages write merges into an unstaged restore entry (D1)       restore written with a later write's data   C11
declined-write-kept          messages declined line is still queued (D3)                     drained MRAM is not the latest write        C12
read-hold-bus                messages read hold ends when the write leaves the queue (D4)    read returns earlier data                   C13
short-hold-delay             pipeline delay line one stage short (D4)                        read and write of one line at the CAM       C13
                                                                                             together
same-cycle-write-first       both     same-cycle write not held behind the read (D5)         read returns the same-cycle write's data    C14
read-hold-header             both     read hold ignores a write waiting for its beat 1       read returns earlier data                   C15
drain-during-beat-gap        pipeline drain starts while a beat 1 is owed                    ingress SRAM read and written in one cycle  C16
============================ ======== ====================================================== =========================================== =====

Testbench cases
---------------

Each counterexample becomes a case of the top-level testbench. The model's cycle numbers are given where they matter. The RTL's own latencies differ, so a case sweeps the offset that the model names over a range around it. Every case ends with the block idle and then reads every line it touched, which must return the latest accepted write, and checks that all credits are home (16 for the tag pipeline, and ``OCCUPANCY`` at 0). "Line L" is one line of partition 0, and "old data" is what L held before the case.

C1
   Fill partition 0's read queue so that reads of it wait in the router: send reads of other lines in L's bank as fast as ``tp_rd_ready`` allows (each keeps the bank busy for 4 cycles, so they arrive faster than they complete) until ``tp_rd_ready`` stays low. Then accept a read of L and, in the same cycle or the next, beat 0 of a fill of L. The read returns the old data.
C2
   Read L, then write L in the next cycle, while writes to other lines of L's bank keep the bank busy, so that the read of L is still waiting when the write reaches the buffer. The read returns the old data, and L ends with the write's data.
C3
   Write W1 to L. Read L twice, the second read in the same cycle as beat 0 of a second write W2 to L (model: W1 in cycles 1 and 2, first read in cycle 6, second read with W2's beat 0 in cycle 8, W2's beat 1 in cycle 9). Delay the first read's return slot with reads of partitions 1 to 3 sent just before (model: first line slot in cycle 13), then write other lines of the partition. Both reads return W1's data.
C4
   Write W1 to L, then W2 to L after one idle cycle (model: W1 in cycles 1 and 2, W2 in cycles 4 and 5). Sweep the gap from 0 to 6 cycles. L ends with W2's data on both beats.
C5
   Write W to L into idle queues, then read L some cycles after W's beat 1 (model: 7 cycles), sweeping 0 to 16 cycles so that the read meets W staged and just issued. Follow with writes to four other lines of the partition. The read returns W's data.
C6
   Inject a 1-bit error into L's beat 0. Accept a read of L and, in the same cycle, beat 0 of a write W to L, while writes to other lines of L's bank keep the bank busy, so that the read issues after W reaches the buffer. The read returns the corrected old data and is counted as corrected. L ends with W's data. Repeat with a scrub read of L in place of the read.
C7
   Inject a 1-bit error into L's beat 0 and let the scrubber read L. Write W to L so that it reaches the partition while the restore is being copied, sweeping W's beat 0 from 0 to 12 cycles after the scrub read is accepted (model: 5 cycles, with the scrub's beat corrected two cycles later). L ends with W's data.
C8
   Send 200 writes to one line of partition 0 back to back, then 200 writes spread over its lines at a ``DECLINE_THRESHOLD`` of 8, with scrubs enabled at an interval of 1 over lines that the buffer holds. When idle, ``tp_credit`` has returned every credit, ``OCCUPANCY0`` is 0 and a further 60 writes to partition 0 are taken without a decline.
C9
   Set ``DECLINE_THRESHOLD`` to its maximum. Keep partition 0's write buffer full with writes to lines of one bank while reads of four other lines, each with an injected 1-bit error, cause restores. No write is lost, reads of partitions 1 to 3 keep completing, and every credit is home when idle.
C10
   Inject a 1-bit error into lines A to H of partition 0. Read A to H, then read A to D again before their first reads complete. Every read completes and A to H end corrected. In the model's size, with a read queue of 3, the same deadlock came from reads of A and B in cycles 1 and 3 and a second read of A in cycle 11, which missed as A's restore entered the buffer. The bind pick took B, the older read, which found a corrected beat and then waited for the restore reserve. A's restore held that reserve while it waited behind the second read of A, which could not be bound while B held the corrected-line buffer.
C11
   Inject a 1-bit error into L. Read L twice in consecutive transfers, then write W to L once the first read's restore is in the buffer (sweep 10 to 30 cycles after the first read). Both reads return the old data, and L ends with W's data.
C12
   Bring partition 0's occupancy to ``DECLINE_THRESHOLD``, send a fill of L that is declined, and read L in the cycle after its beat 1, before its response. The read returns the old data, the response is declined, and L keeps the old data.
C13
   With the ingress queue empty, write W to L and read L k cycles after W's beat 1, for k from 0 to 12 (model: k = 3 meets W at the CAM with a delay line one stage short). The read returns W's data for every k. Run it again with each legal setting of the bus stage parameters.
C14
   Fill partition 0's read queue as in C1, then accept a read of L and beat 0 of a write W to L in the same cycle (model: cycle 5 after a read and a scrub of L). The read returns the old data, and a read after W's response returns W's data.
C15
   Send beat 0 of a write W to L, a read of L in the next cycle, and W's beat 1 ten cycles later. The read returns W's data.
C16
   Write W1 to partition 0 with back-to-back beats, then W2 to partition 0 with beat 0 in the next cycle and one idle cycle before its beat 1 (model: cycles 1, 2, 3 and 5). Sweep the gap from 1 to 3 cycles. Both lines read back whole.
C17
   Inject a 1-bit error into L's beat 0 and read L (read A). Accept a second read B of L before A's restore enters the write buffer, and keep L's bank busy with reads of other lines so that B reads MRAM only after A's restore has been written. Inject a new 1-bit error into L's beat 0 before B reads it. B returns corrected data, and L must be written in MRAM after B's read (model: three scrubs of L in cycles 1, 3 and 10, A's restore in the CAM in cycle 13 and written in cycle 18, the third scrub reading MRAM in cycle 22 and finding a corrected beat in cycle 24). Repeat with scrub reads.

Running the models
------------------

``make model`` at the top, or ``make -C model``, generates each verifier with rumur, builds it and runs it, and fails on any error or unreached case. The logs are in ``build/model/``. rumur comes from the Debian package, which ``model/Makefile`` installs with ``apt-get`` when it is missing. ``make -C model broken`` runs the broken variants into ``build/model/broken/``. Neither runs in CI.
