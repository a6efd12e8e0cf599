Error correction
================

Every 256-bit beat that the partition writes to MRAM is stored as a 275-bit
codeword of a shortened binary BCH code. The code corrects any two bit errors
and, with its overall parity bit, detects any three. The encoder
(``ldc_bch_encoder``) sits on the write path and the decoder
(``ldc_bch_decoder``, with its slow path in ``ldc_bch_locator``) on the read
path. A clean beat leaves the decoder after one stage, and a beat with errors
is corrected in a small buffer while the clean traffic goes on.

The code
--------

The field is GF(2^9) with the primitive polynomial p(x) = x^9 + x^4 + 1, and
alpha is a root of p(x). The generator is the product of the minimal
polynomials of alpha and alpha^3:

==========  =====================================================  =======
Polynomial  Terms                                                  Hex
==========  =====================================================  =======
m1(x)       x^9 + x^4 + 1                                          0x211
m3(x)       x^9 + x^6 + x^4 + x^3 + 1                              0x259
g(x)        x^18 + x^15 + x^12 + x^10 + x^8 + x^7 + x^6 + x^3 + 1  0x495C9
==========  =====================================================  =======

Bit i of a hex value is the coefficient of x^i. The full code has length 511,
and we use its first 274 positions. The codeword bits are laid out as follows,
with bit i the coefficient of x^i:

================  ===========================================================
Bits              Content
================  ===========================================================
codeword[17:0]    check bits, the remainder of d(x) * x^18 divided by g(x)
codeword[273:18]  data[255:0], so data bit k is at position 18 + k
codeword[274]     overall parity, the XOR of codeword[273:0]
================  ===========================================================

Here d(x) has data bit k as the coefficient of x^k. For example, the all-zero
beat encodes to the all-zero codeword. A beat with only data bit 0 set has the
check bits of x^18 mod g(x), which are the low 18 bits of g(x) (0x095C9),
and its overall parity is 1 because that value has an even number of ones.

Encoder
-------

The encoder is one stage of combinational logic between the write-path
registers. Each of the 19 outputs (18 check bits and the parity bit) is the
XOR of the data bits selected by a constant mask. The masks are computed in a
constant function from g(x), so synthesis builds 19 balanced XOR trees and
there is no bit-serial chain.

========  =========  =====  ============================
Port      Direction  Width  Description
========  =========  =====  ============================
data      input      256    beat to be written
codeword  output     275    layout as in the table above
========  =========  =====  ============================

Decoder
-------

The decoder receives each beat from the partition's MRAM input register. In
the same cycle it computes the syndromes S1 = r(alpha) and S3 = r(alpha^3)
over codeword[273:0], and the parity P of all 275 bits. These are again
constant-mask XOR trees. At the next edge the beat and its syndromes enter the
stage 2 registers, which drive the fast path. In that edge the data bits are
also written into row 2 * ``in_line`` + ``in_beat`` of the corrected-line
buffer, whether the beat is clean or not, and the corrected positions of the
row are cleared.

A beat is clean when S1, S3 and P are all zero. The partition uses a clean
beat straight from ``fast_data``. A beat that is not clean is pushed into an
eight-entry queue with its line, beat, S1, S3 and P. The locator takes one
entry at a time and finds the data bits in error, but it never changes the
stored beat. For a correctable beat it writes up to two bit positions (0 to
255 within the data) into the row, and the read port flips those bits on the
way out. When the locator is done it pulses ``done_valid``, and from that
cycle on the read port returns the corrected beat. An uncorrectable beat gets
no positions, so it reads back as received.

The buffer holds four lines of two beats (eight rows of 256 flip-flops). Each
row has its own clock gate (``ldc_clock_gate``, with ``scan_en`` on its test
input), which opens only for a new beat, so the row's flip-flops need no
multiplexer in front. The corrected positions of a row sit behind a second
clock gate, which opens for a new beat and for a commit from the locator.
Each position is stored as a valid bit and two one-hot halves of 16 bits, one
for bits 7:4 of the position and one for bits 3:0. For example, a beat with
errors in data bits 2 and 200 gets position 2 (upper half 0, lower half 2) and
position 200 (upper half 12, lower half 8).

The read port selects a row with AND-OR multiplexers on a one-hot row select.
Data bit k is flipped when a valid position of the row has upper half k / 16
and lower half k mod 16. The port is therefore a multiplexer, an AND-OR of the
two positions and an XOR, and its timing is given under Synthesis below.

A new beat takes priority over a commit to the same row. The partition must
never let that happen, because it must not reuse a line while the line is
still being corrected or read. Eight queue entries are enough, since there
are only eight rows.

======================  =========  ======  =================================================
Port                    Direction  Width   Description
======================  =========  ======  =================================================
clk                     input      1       core clock
rst                     input      1       synchronous reset, active high
scan_en                 input      1       test enable of the buffer clock gates
in_valid                input      1       beat from the MRAM input register (stage 1)
in_beat                 input      1       beat of the line
in_line                 input      2       buffer line that the read owns
in_codeword             input      275     received codeword
fast_valid              output     1       ``in_valid`` one cycle later (stage 2)
fast_beat, fast_line    output     1, 2    beat and line of the stage 2 beat
fast_data               output     256     received data bits, uncorrected
fast_clean              output     1       S1 = 0, S3 = 0 and P = 0
done_valid              output     1       one pulse for every beat that was not clean
done_line, done_beat    output     2, 1    row that is finished
done_uncorrectable      output     1       0 when the row now reads corrected, 1 when it reads as received
read_line, read_beat    input      2, 1    row to read
read_data               output     256     combinational read of the row, corrected positions flipped
======================  =========  ======  =================================================

``fast_beat``, ``fast_line``, ``fast_data`` and ``fast_clean`` are valid only
while ``fast_valid`` is asserted. The done outputs other than ``done_valid``
are valid only during its pulse. Done pulses come in the order in which the
beats entered the queue. ``read_data`` of a row holds the received beat from
the cycle of ``fast_valid``, and the final beat (corrected, or as received if
uncorrectable) from the cycle of its done pulse, until the row is written
again. Between the two it is not defined.

Decoding rules
--------------

The locator works with S1, P and the term D = S3 + S1^3. In the table below,
"> 0" stands for a nonzero field element. If the errors are at
positions i and j, then X1 = alpha^i and X2 = alpha^j are the roots of

    S1 * X^2 + S1^2 * X + D = 0

since D = S1 * X1 * X2 for two errors. A single error at j gives D = 0, and
the polynomial becomes S1 * X * (X + S1), whose only nonzero root is
X = S1 = alpha^j. The form needs no division, so we never have to invert S1.

====  ====  ===  =========================================  ==============================================
S1    D     P    Cause                                      Result
====  ====  ===  =========================================  ==============================================
0     0     0    no error                                   clean, fast path only
0     0     1    error in the parity bit only               corrected, data unchanged
0     > 0   any  three or more errors                       uncorrectable
> 0   0     1    one error at j, alpha^j = S1               corrected if 0 <= j <= 273
> 0   0     0    one error at j and one in the parity bit   corrected if 0 <= j <= 273
> 0   > 0   0    two errors                                 corrected if exactly two roots lie in 0 to 273
> 0   > 0   1    three errors                               uncorrectable
====  ====  ===  =========================================  ==============================================

An error at j is corrected by flipping data bit j - 18 when j >= 18. Errors at
j < 18 are in the check bits, so the data is already right. Note the row with
S1 nonzero, D = 0 and P = 0. A plain DEC-TED table often marks it
uncorrectable, but a data error together with a parity-bit error gives exactly
this signature. We correct it, so that every 2-bit error in the 275 bits is
corrected. Three errors always give P = 1 and one of the uncorrectable rows,
so a 3-bit error is never miscorrected. Four or more errors can look like a
correctable pattern, as with any code of distance 6.

Slow path
---------

The Chien search evaluates the polynomial at X = alpha^i for every position i
from 0 to 273. There are ``LOCATOR_WIDTH`` data lanes, and window w covers
positions 18 + w * ``LOCATOR_WIDTH`` to 18 + (w + 1) * ``LOCATOR_WIDTH`` - 1.
Two 9-bit registers hold S1 * alpha^(2i) and S1^2 * alpha^i for the first
position of the window. Each lane multiplies them by a constant and adds D.
Between windows the registers are multiplied by alpha^(2 * LOCATOR_WIDTH) and
alpha^LOCATOR_WIDTH. Eighteen more lanes search the check-bit positions 0 to
17 together with window 0, so that roots there are counted as well.

The roots of a window are registered, and a cycle later they are counted and
turned into positions. The polynomial has degree two, so it has at most two
roots. The count of a window is therefore given by any-root and the parity of
the roots. A priority tree gives the lowest data lane with a root, and when
there are two, the XOR of the lane numbers of both roots, XORed with the
lowest, gives the other. The locator keeps the data positions it finds in two
registers. Roots in the check bits are counted but give no position, because
the data is already right.

After the last window the count is compared with the number the table asks
for (one when D = 0, two otherwise). In that cycle the row's positions are
loaded, the last window's roots included, and their valid bits are set only
if the beat is correctable. If some roots were found but not the right
number, one root lies outside the shortened code. This can only happen with
four or more errors. The beat is reported uncorrectable, and since no valid
position was committed, the row reads back as received. Check-bit roots come
only with window 0, which is never the last window, so the decision adds only
the data lanes of the last window to the running count. This keeps the
decision path short.

The schedule of one beat at ``LOCATOR_WIDTH`` = 64 (four windows) is shown
below, with cycle 0 the cycle in which ``fast_valid`` is asserted.

=====  ==========================================================================
Cycle  Work
=====  ==========================================================================
-1     ``in_valid``, syndromes computed, beat written to stage 2 and the buffer
0      ``fast_valid``, ``fast_clean`` = 0, entry pushed into the queue
1      entry taken, S1^3 and D computed, Chien start values loaded
2      window 0 and the check bits searched
3      window 1 searched, roots of window 0 counted and encoded
4      window 2 searched, roots of window 1 counted and encoded
5      window 3 searched, roots of window 2 counted and encoded
6      roots of window 3 counted and encoded, decision, positions committed
7      ``done_valid``, the read port returns the result
=====  ==========================================================================

Every beat that is not clean is done N + 3 cycles after ``fast_valid``,
where N = 256 / ``LOCATOR_WIDTH``, whether it is correctable or not. The
locator takes the next queue entry in the decision cycle (cycle 6 above), so
a queued beat occupies it for N + 1 cycles.

=============  =======  ========================  ======================
LOCATOR_WIDTH  Windows  fast_valid to done_valid  Cycles per queued beat
=============  =======  ========================  ======================
32             8        11                        9
64             4        7                         5
128            2        5                         3
=============  =======  ========================  ======================

Reset
-----

``rst`` clears ``fast_valid``, the queue, the locator state and
``done_valid``. The buffer, the corrected positions, the stage 2 payload and
the queue entries are not reset. A beat whose correction is cut short by the
reset gets no done pulse and no positions, so its row reads back as received.
This holds even if the reset comes in the decision cycle, because the commit
is gated by ``rst``. A row that has not been written since power-up reads as
undefined. A beat can be sent in the first cycle after the reset.

Registers
---------

=======================  ======  ===========================================================
Register                 Bits    Content
=======================  ======  ===========================================================
stage 2 valid            1       reset
stage 2 payload          278     line, beat, data, S1, S3 and P, loaded every cycle
corrected-line buffer    2048    eight rows, each on its own clock gate
corrected positions      528     eight rows of two positions (valid bit, two 16-bit halves), each row on its own clock gate
queue entries            176     eight entries of line, beat, P, S3 and S1
queue pointers, count    10      reset
locator state            2       IDLE, SEARCH or DRAIN, reset
beat under correction    14      row, P, S1 = 0 and D
Chien registers          21      two 9-bit terms and the window number
applied roots            W + 22  roots of the last window searched (W + 18), its window and count enable
root count               2
positions found          18      two 8-bit positions with valid bits
done outputs             5       ``done_valid`` reset
=======================  ======  ===========================================================

Synthesis
---------

These figures come from unplaced synthesis of each module alone with Yosys
(``read_slang``, ``synth -flatten``) and ABC with the speed script of the ORFS
flow. The cells are ASAP7 RVT at the SS corner, and the don't-use list is the
one from the ORFS platform. Timing is from OpenSTA with an ideal clock of
943 ps, 30 ps setup uncertainty, no wire parasitics and zero input and output
delays. Placed results will be worse, so the slacks are estimates only.

=============  =============  ======  ==========  ==========  ========================
Module         LOCATOR_WIDTH  Cells   Area (um2)  Flip-flops  Worst reg-to-reg slack
=============  =============  ======  ==========  ==========  ========================
encoder        n/a            1,106   182.0       0           358.8 ps input to output
decoder        32             9,961   2,019.9     3,158       245 ps
decoder        64             10,888  2,164.8     3,189       224 ps
decoder        128            12,823  2,454.0     3,252       164 ps
=============  =============  ======  ==========  ==========  ========================

The decoder also has 16 clock gates. The locator alone is 2,116, 3,123 and
5,126 cells at widths 32, 64 and 128. The buffer rows need no logic in front
of their flip-flops, so most of the rest is the buffer itself, the read port
and the syndrome trees. At widths 64 and 128 the slowest register-to-register
path starts at the applied roots and ends at the position registers of the
rows. At 64 it runs through the root count and the decision into a valid bit,
and at 128 through the priority tree and the one-hot decode of a committed
position. At width 32 it starts at the queue read pointer and runs through
the head multiplexer and the S1^3 product into D. The clock-gate enables have
675 ps of slack.

The read port is the same at every width. From ``read_line`` and
``read_beat`` to ``read_data`` it takes 406 ps through nine cells: the select
decode, the AND-OR multiplexer of the positions, a buffer, the valid and
upper-half AND, a buffer, the AND-OR of the two positions and the XOR. The
data bits pass the same multiplexer and XOR and are a little faster. From the
buffer and position registers to ``read_data`` it takes 433 ps, clock to
output included. The partition registers ``read_data`` in its return register
or in the write data of a write-buffer SRAM, so about 500 ps of the cycle
(after the 30 ps of uncertainty) remain for its select logic in front of the
port, its multiplexer behind it, setup and wires.

Verification
------------

The unit testbench in ``tests/unit/bch`` holds its own model of the code. It
builds g(x) from the roots alpha^e of the two cyclotomic cosets, encodes by
long division, and decodes by searching all patterns of up to two errors over
the 275 bits. ``make -C tests/unit/bch test`` runs it with Verilator at all
three widths, in under a second of simulation each. ``test-icarus`` runs the
same bench with Icarus, which takes about a minute and a half a width. The
bench checks the encoder against the model on 2,258 data words. It then sends
the decoder clean beats, every single-bit error of three codewords, every
pair of errors in the check and parity bits, random 2-bit, 3-bit and 4-bit
errors, every pair of adjacent data bits and every pair one window apart,
eight beats with errors in consecutive cycles, mixed traffic, a reset in
mid-traffic and a reset in the decision cycle of a correctable beat.

For every beat it checks the fast outputs, the buffer row after the write,
the done pulse and its flag, and the row at the read port in the cycle of the
done pulse, which is the first cycle in which the partition may read it. In
every cycle it also reads every row whose contents are defined (a clean beat,
a finished beat, or one cut short by a reset) and compares it with the model.
The driver holds a finished row for 0 to 7 cycles before reusing it, as the
partition would while it reads the line, so most rows are also read for a
few cycles after their done pulse. Beats sent to an idle decoder must take exactly
the latency in the table above, at least one of them must be uncorrectable
with roots found, and the eight queued beats must be done every N + 1 cycles.
``make -C tests/unit/bch synth sta`` repeats the synthesis and timing above.
