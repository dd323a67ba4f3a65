==========================================
Mirabilite-ARE azimuth rate estimator
==========================================

The azimuth rate estimator (ARE) measures the azimuth chirp rate of the onboard SAR quicklook processor from the
data itself. The processor replays one block of range-compressed data per iteration, one azimuth line of 256
complex samples for each range bin. For every line the block dechirps with the current rate estimate, focuses two
128-sample subaperture looks, and correlates the intensities of the two looks in the frequency domain. After the
last line of the block it inverts the summed cross-spectrum, locates the sub-sample shift between the looks (the
drift) and corrects the rate. The run repeats this until the drift is under its threshold, the image contrast
stops rising, or the iteration limit is reached. The result leaves on a result port with an interrupt, and the
housekeeping controller sets up and reads the block over APB.

The block is one flat level, ``are``, on sky130hd at 80 MHz, with about 40,000 placed cells and eight SRAM macros.
The revision with the bright-target rule is the level ``are_eco``. The ports and registers are specified in
the interface document; this document gives the function, the arithmetic and the implementation plan.

Normal operation
================

Software writes the configuration registers and then sets ``CTRL.START``. The block raises ``in_ready`` and takes
``LINES`` lines of the block over the input stream, one line per range bin in the order the processor replays
them. Each line is processed as it arrives. After the last line of the iteration ``in_ready`` stays low while the
peak unit evaluates the iteration. If the run goes on, the rate estimate is corrected and the block takes the
same block of lines again, starting with line 0. When the run ends the block pulses ``res_valid`` with the result
on ``res_data``, updates the result registers and sets the interrupt status.

An example: with ``LINES`` = 64 and a rate error that converges after three iterations, the block takes
192 lines, spends about 800 cycles on each line and about 610 cycles on each peak evaluation, and returns the
result about 156,000 cycles (1.95 ms) after the start, given a stream that never waits.

Number formats
==============

All samples are two's complement. A complex word carries the real part (I) in bits 31 to 16 and the imaginary
part (Q) in bits 15 to 0.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Input sample, working-bank word
     - complex, 16 + 16 bits signed
   * - Rate (``RATE_INIT``, ``RESULT_RATE``, the current rate)
     - 32 bits signed, phase units of 2^-32 turn per sample squared
   * - Rate gain (``RATE_GAIN``)
     - 32 bits signed
   * - Drift (``RESULT_DRIFT``)
     - 16 bits signed, 8 fraction bits (samples of the 128-point look spectrum)
   * - Drift threshold (``DRIFT_THRESH``)
     - 16 bits unsigned, 8 fraction bits
   * - Intensity
     - 15 bits unsigned (0 to 32,767), held in a signed 16-bit field
   * - Cross-spectrum word
     - 32 bits signed
   * - Contrast sums S1, S2
     - 32 and 48 bits unsigned
   * - ``LINES``, ``MAX_ITER``, ``INT_SHIFT``
     - 1 to 64, 1 to 8, 0 to 31

The operators below are exact integer operations. ``>>>`` is an arithmetic shift right (rounding toward minus
infinity), ``sat16`` clamps to -32,768 .. 32,767, ``sat32`` clamps to the signed 32-bit range, and ``bitrev7``
reverses the seven bits of an index.

Trigonometric table
-------------------

One table serves the dechirp and the twiddles. For i = 0 .. 1023,
C[i] = floor(32767 cos(2 pi i / 1024) + 0.5) and S[i] = floor(32767 sin(2 pi i / 1024) + 0.5).
The RTL holds it as a generated constant table. The forward twiddle of index k (0 .. 63) is
W[k] = (C[8k], -S[8k]), and the inverse twiddle is (C[8k], +S[8k]).

Processing of one line
======================

Dechirp
-------

Sample n (0 .. 255) of a line has the centred index m = n - 128. With the current rate R, its phase is
phase = (R * m * m) mod 2^32, the table index is i = phase >> 22, and the dechirped sample is

    y_re = sat16((x_re * C[i] + x_im * S[i] + 2^14) >>> 15)
    y_im = sat16((x_im * C[i] - x_re * S[i] + 2^14) >>> 15)

Looks and the first radix-2 stage
---------------------------------

Look L (0 or 1) is the 128 samples x_L[r] = y[128 L + r]. Both looks are transformed by a 128-point
decimation-in-time FFT with bit-reversed input and natural-order output, in place, one array per look. Array
position q (0 .. 127) starts with x_L[bitrev7(q)].

The first stage (span 1) has the twiddle one and is done in the dechirp unit without a multiplier. For the
positions 2j and 2j + 1 (j = 0 .. 63), with a = x_L[bitrev7(2j)] and b = x_L[bitrev7(2j) + 64], each part is

    out[2j]     = sat16((a + b + 1) >>> 1)
    out[2j + 1] = sat16((a - b + 1) >>> 1)

Only the second can leave the range, at a = 32,767 and b = -32,768.

Butterfly
---------

Every later stage, of both look transforms, of the intensity transform and of the inverse transform, uses one
butterfly. A stage of span h (2, 4, .. 64 for the looks; 1, 2, .. 64 for the others) pairs positions p and p + h,
where bit log2(h) of p is clear. Its twiddle index is k = (p mod h) * 64 / h, and w = W[k] (forward) or its
conjugate (inverse). With a at p and b at p + h,

    t_re = b_re * w_re - b_im * w_im
    t_im = b_re * w_im + b_im * w_re
    a'   = sat16((a * 2^15 + t + 2^15) >>> 16)     for each part
    b'   = sat16((a * 2^15 - t + 2^15) >>> 16)     for each part

so every stage halves the signal, with one rounding. After the seven stages, position q of look L holds X_L[q].

Intensities and the line sums
-----------------------------

In the last look stage each output is turned into an intensity,
I_L[q] = min(32767, (X_re^2 + X_im^2) >> INT_SHIFT), where the sum of squares is an unsigned 32-bit number. The
intensities of both looks are packed into one complex array Z with Z[q] = (I_0[q], I_1[q]), stored at position
bitrev7(q), so that one decimation-in-time transform can take it.

The correlate unit accumulates three sums from the same intensities:

- the line intensity sum LS = sum over q of I_0[q] + I_1[q] (24 bits), kept as its own register for the
  bright-target rule,
- the block sums S1 = sum of LS over the lines of the iteration, and S2 = sum over the lines of
  sum over q of I_0[q]^2 + I_1[q]^2.

Intensity transform
-------------------

Z is transformed by seven forward butterfly stages (spans 1 to 64, the twiddle of span 1 being W[0]). Position k
then holds F[k], the spectrum of Z in natural order.

Cross-spectrum
--------------

For each bin k = 0 .. 64, with A = F[k] and B = F[(128 - k) mod 128] (so B = A at k = 0 and 64), the correlate unit
forms the two look spectra without their factor of one half,

    u0 = (A_re + B_re, A_im - B_im)        twice the spectrum of look 0
    u1 = (A_im + B_im, B_re - A_re)        twice the spectrum of look 1

and the product u0 conj(u1),

    P_re = u0_re * u1_re + u0_im * u1_im
    P_im = u0_im * u1_re - u0_re * u1_im

Each product is scaled by T = (P + 2^7) >>> 8 and added to the current cross-spectrum bank as
sum = sat32(sum + T). The shift of 8 removes the factor of four and the 6 bits of a 64-line block, so a full block
of the strongest low-frequency pattern cannot wrap the 32-bit sums. The bank holds 128 words: word 0 is the real
part of bin 0, word 1 the real part of bin 64, and words 2k and 2k + 1 the real and imaginary parts of bin k for
k = 1 .. 63. The imaginary parts of bins 0 and 64 are zero and not stored.

Evaluation of an iteration
==========================

After the correlate of the last line, the peak unit works on the current cross-spectrum bank.

#. Normalization. M is the largest magnitude of the 128 words (with |-2^31| = 2^31), b the number of bits of M
   (0 for M = 0), and s = max(0, b - 15). Each word v becomes v16 = sat16((v + r) >>> s), with r = 2^(s-1) for
   s > 0 and r = 0 otherwise.
#. Spectrum. P[k] = (v16 of the real word, v16 of the imaginary word) for k = 0 .. 64, with a zero imaginary part
   at k = 0 and 64, and P[128 - k] = conj(P[k]) for k = 1 .. 63, where the negated imaginary part is
   saturated (-(-32,768) becomes 32,767). P[k] is stored at position bitrev7(k).
#. Inverse transform. Seven butterfly stages with inverse twiddles give c[l] at position l (0 .. 127). The lag
   lambda (-64 .. 63) is at position lambda mod 128, and its correlation value is the real part c_re.
#. Correlation map. For lambda = -16 .. 15 the complete word c[lambda mod 128] is written to word
   (iteration - 1) * 32 + lambda + 16 of the correlation map bank.
#. Peak. lambda* is the lag of -16 .. 15 with the largest c_re, the lowest such lag on a tie. With
   cm = c_re[lambda* - 1], c0 = c_re[lambda*] and cp = c_re[lambda* + 1] (positions modulo 128, so the window's edge
   lags use lags -17 and 16), the iteration has a peak only if c0 > cm and c0 > cp. Then N = cm - cp,
   D = cm - 2 c0 + cp (always negative), the fraction is f = 128 N / D rounded toward zero (|f| < 128), and the
   drift is 256 lambda* + f. Without a peak the drift is zero.
#. Contrast. An iteration's contrast is S2 / S1^2, and zero when S1 is zero. Contrasts are compared by
   cross-multiplication (S2_i S1_best^2 against S2_best S1_i^2), so no division is made, and an equal contrast does
   not count as rising.
#. Decision, taken in this order for iteration i:

   .. list-table::
      :header-rows: 1

      * - Condition
        - Outcome
        - Result reported
      * - no peak
        - stop, reason "no peak"
        - iteration i's rate, drift 0, iteration i's sums
      * - abs(drift) < ``DRIFT_THRESH``
        - stop, reason "converged"
        - iteration i's rate, drift and sums
      * - i > 1 and contrast not above the best
        - stop, reason "contrast"
        - the best iteration's rate, drift and sums
      * - i = ``MAX_ITER``
        - stop, reason "limit"
        - the best iteration's, after iteration i has been counted
      * - otherwise
        - next iteration with rate R + ((RATE_GAIN * drift) >>> 8), modulo 2^32
        -

   Iteration 1 is always the best so far, and a later iteration becomes the best when its contrast is above the
   best one. The best-contrast iteration can differ from the reported one on the first two rows. The block reports the
   iteration that met the drift rule, because a drift measured under the threshold is the stronger evidence
   that the rate is right, and the contrast of a uniform or saturated scene can fall slightly as focus improves.

Because every iteration that goes on has raised the contrast, the best iteration is always the latest one
before iteration i, so a contrast stop reports iteration i - 1 and a limit stop iteration i. For the same reason
plain cross-multiplication gives the right answer in the decision: a zero S1 means a zero cross-spectrum, which
stops the run on "no peak" first.

The rate of iteration 1 is ``RATE_INIT``. A rate that is too high by dR gives a positive drift of about dR / 2^9
(in the drift's units), since the two looks' centres are 128 samples apart. ``RATE_GAIN`` = -2^17 therefore
corrects the whole measured error in one iteration, and -2^16 halves it each time. The contrast sums, the rate and the drift of each iteration are kept
until the run ends, for the best iteration and the current one.

Stopping on a framing error
===========================

Every line must end with ``in_last`` on its 256th sample and carry it on no other sample. A line whose ``in_last``
comes early, late or not at all ends the run at the transfer that shows the error. The block drops ``in_ready``,
abandons the line work in progress, empties both line slots and reports the stop reason "framing" with the best
completed iteration's result (or ``RATE_INIT``, zero drift, zero sums and iteration 0 if none has completed).
The iterations-run field counts the completed iterations.

Replays and the sender
======================

The block accepts a sample only while a run needs it, so ``in_ready`` is low while the block is idle and after
the last line of an iteration until the peak unit has decided to go on. It cannot recognize a stale replay, so
the sender must withdraw ``in_valid`` when ``res_valid`` pulses and must present line 0 of the next block only
after software has set ``CTRL.START``. Every end of a run other than by ``rst_n``, framing included, pulses
``res_valid``. ``rst_n`` ends a run without ``res_valid``. The sender is reset with the core. It withdraws
``in_valid`` while ``rst_n`` is low and offers line 0 again only after the next ``CTRL.START``. A run that goes on
after an iteration expects the replay again from line 0.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``are``
     - top level: the units and the eight SRAM wrappers, no logic of its own
   * - ``are_apb``
     - APB slave in the ``pclk`` domain, the request and acknowledge handshake to the core
   * - ``are_regs``
     - register file in the ``clk`` domain, the correlation map read window and the interrupt
   * - ``are_inbuf``
     - writes the stream into the two line slots, checks framing, and reads line pairs for the dechirp
   * - ``are_dechirp``
     - phase, table look-up and complex multiply for each lane, and the first radix-2 stage
   * - ``are_xform``
     - the pass sequence of the transforms, bank addresses, twiddles, and the bank ports of every user
   * - ``are_bfly``
     - one butterfly with its twiddle multiplier, rounding and scaling, and the intensity of the last look stage
   * - ``are_corr``
     - line and block sums, the cross-spectrum accumulate, the clear of the current cross-spectrum bank
   * - ``are_peak``
     - normalization, spectrum load, inverse transform request, correlation map, peak, interpolation, contrast,
       decision and the result
   * - ``are_seq``
     - the line and iteration sequence

The parameter ``BUTTERFLIES`` (1 or 2, default 2) sets the number of butterfly units and dechirp lanes. With one,
the same schedule takes at most 1,600 cycles a line.

Line schedule
=============

With two butterflies, each line takes the phases below. The load of line n + 1 and the correlate of line n run
together, and every later phase of line n + 1 needs the previous one to finish.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Cycles
   * - Load
     - dechirp of line n + 1, two samples a cycle from both input-buffer read ports, first stage on the fly
     - 128
   * - Correlate
     - cross-spectrum of line n, read-modify-write of 128 words, alongside the load
     - 128
   * - Look transforms
     - stages 2 to 7 of both looks, one butterfly unit a look, in step
     - 6 x 64 = 384
   * - Intensity transform
     - 7 stages of 64 butterflies, both units on one array
     - 7 x 32 = 224
   * - Changeovers
     - 14 pass boundaries
     - at most 64
   * - Total
     -
     - at most 800

The throughput target is 800 cycles a line in steady state, counted between the starts of consecutive loads of
one iteration with the stream always valid. A stage of span h reads the results of the previous stage at least
h/2 butterflies after they were made, and no changeover has to wait for the whole pipeline to drain, because in
natural butterfly order every operand of a stage comes from a butterfly of the previous stage that ran at least
64 - h/2 cycles before.

The first line of each iteration also clears the current cross-spectrum bank, by 128 zero writes during its load.
The correlate of the last line of an iteration runs alone, before the peak unit starts.

Memories
========

All eight are the kit's dual-port macros. Port 0 reads and writes, port 1 only reads. A read address is taken at a
rising edge and its data appear after the following falling edge, so every SRAM wrapper captures read data in
flops at the next rising edge. Seen from the logic, data requested in cycle c can be used in cycle c + 2. A read
and a write of one address in the same cycle on the two ports give undefined read data, so the design never
issues them.

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Port 0
     - Port 1
   * - Input buffer
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - stream writes, the second dechirp read during a load
     - the first dechirp read
   * - Working banks 0 to 3
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - dechirp, butterfly and peak writes
     - butterfly, correlate and peak reads
   * - Cross-spectrum banks 0 and 1
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - accumulate and clear writes
     - accumulate reads and the peak unit's reads
   * - Correlation map bank
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - peak unit writes
     - APB reads

The input buffer holds line slot s at words 256 s + n. The working banks hold two slots, so the load of line n + 1
and the correlate of line n touch different slots. Line n uses slot n mod 2 (counted from line 0 of each
iteration).

.. list-table::
   :header-rows: 1

   * - Array
     - Bank of position
     - Word address
   * - Look L, position q
     - 2 L + parity(q), the XOR of the seven bits of q
     - 128 slot + (q >> 1)
   * - Z, F and the inverse transform, position p
     - 2 (p1 ^ p3 ^ p5) + (p0 ^ p2 ^ p4 ^ p6)
     - 128 slot + 64 + (p >> 2)

A butterfly's operands differ in exactly one bit, so the look mapping puts them in the two banks of their look.
In the second mapping every bit of p changes the bank, even bits by 1 and odd bits by 2. The two butterflies of
a cycle take positions that also differ in one bit of the other kind (bit b + 1 for an even stage bit b below 6,
bit b - 1 otherwise), so their four operands lie in four banks. Writes go back in place, so they are
conflict-free too. The peak unit's inverse transform uses the Z region of either slot, since no line is in flight
then.

One cross-spectrum bank accumulates the current iteration while the other keeps the best one, and a pointer swaps
their roles when the current iteration becomes the best, so nothing is copied. The correlation map bank keeps 32
lags of each of the eight iterations. It is not cleared at a start, so words of iterations that a run did not reach
keep older contents.

Butterfly pipeline
==================

The read-to-write latency of a butterfly is seven cycles, cut by logic depth so that no stage needs more than
about 8.5 ns at ss_100C_1v60. The budget is the 12.5 ns period less 0.4 ns of uncertainty, the clock-to-output and
setup of the flops and 5% of derate, which leaves about 10.5 ns, and a margin of 2 ns for wiring in the channels.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register holds
   * - 0
     - read address at the bank pins
   * - 1
     - read data in the capture flops at the macro's read pins (half a cycle after the falling edge)
   * - 2
     - operands after the bank-to-unit select, and the twiddle
   * - 3
     - the twiddle products as carry-save partial sums
   * - 4
     - the product's final adder merged with the add, subtract, rounding and scaling
   * - 5
     - in the last look stage the squares of both parts as carry-save sums, else a plain register
   * - 6
     - the intensity's final adder, the ``INT_SHIFT`` shift and the saturation, with the write address and data
   * - 7
     - bank write

Adders on these paths are log-depth. The capture flop has only the half cycle after the falling edge, about 5 ns at
the slow corner once the macro's access time and the uncertainty are taken, so it sits within about 100 um of the
macro's read pins.

Floorplan
=========

The core is 1,900.7 x 1,360.0 um (1.40:1). Starting utilization is the cell area of the synthesized netlist with
every flip-flop counted as its scan twin (scan replacement follows the floorplan), taps excluded, over the core
less the macros, and it is 46%: 0.444 mm2 of cells against 1.620 mm2 of macros. The height follows from the
three macro rows (397.5, 416.5 and 397.5 um) and their channels, and the width from the area.

::

    north: APB pins over the spine
    +-------------+-------------+--------------+-------------+
    | xs 1 MX     | bank 2 R180 |              | bank 3 MX   |
    +-------------+-------------+    spine     +-------------+
    | input buffer R0   |    middle band       | map R0      |
    +-------------+-------------+    spine     +-------------+
    | xs 0 R0     | bank 0 MY   |              | bank 1 R0   |
    +-------------+-------------+--------------+-------------+
    south: clk at the southwest corner, rst_n, scan

Every macro has two heavy faces. In R0 the south face carries port 0's write data (``din0``), one address bit
and ``clk0``, with the tied write mask, and the north face carries port 1's read data (``dout1``), one address
bit and ``clk1``. The west face carries port 0's other address bits and selects, and the east face and the east
end of the south face carry port 1's other address bits. MX swaps north and south, MY swaps east and west, and
R180 does both, so port 0's pins always sit at one corner of the macro. Macros are not rotated, since their met4
data pins need the top and bottom edges. Only met5 crosses a macro, so no wire can cross one from north to
south, and every north-south wire between the rows uses a column gap, an edge channel or the spine.

The four working banks stand beside the spine, where the transform engine lives, and each is turned so that its
port 0 corner faces the spine: banks 0 and 2 in the second column in MY and R180, banks 1 and 3 in the east
column in R0 and MX. The read data of banks 0 and 2 face the middle band, and those of banks 1 and 3 face the map
bank across the row channels, next to the spine. The input buffer stays in the middle of the west column, beside
the stream pins, with the dechirp unit east of it in the middle band. The cross-spectrum banks take the west
column's corners, so the correlate unit reaches them through the row channels beside the input buffer, and
their write corners (R0 and MX) lie on the west edge channel.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width
     - Carries
   * - along the core edges
     - 25 um
     - the outer faces' pins, the stream and result pins, the clock trunk's south and west legs
   * - between the macro rows
     - 45 um
     - the inner faces' pins, their registers, the clock trunk's row legs
   * - between the two west columns
     - 30 um
     - the side pins (addresses and selects)

Each macro's top edge lies 0.8 um above a multiple of the kit's 6.9 um row pattern, so a channel can come out up
to one pattern wider than its setting. Three arrangements were compared at global route after the tree (runs/
route_07): the first arrangement's slots, the same slots with banks 1 and 3 and the cross-spectrum banks turned
and 45 um row channels, and this one. This one overflowed on 6 edges, the others on 571 and 742.

Face registers and the channels
-------------------------------

A soft blockage keeps each channel free of the global placer's logic, because logic that spills into a channel
sends its nets over the macros on met5 (runs/route_06). Each blockage carries a density limit, the share of its
sites that the global placer may fill: ``floorplan_channel_density`` for the strips between macros and
``floorplan_edge_density`` for the strips along the core's edges. Both stand at 0. Limits of 40 to 70% for the
channels and 30 to 50% for the edges took the rows outside the channels from 64.7% to between 58.6% and 55.0%
after placement, but the global route after the tree then overflowed over the whole west half, where the logic in
the west channels and the west edge strip reaches the transform engine across the west macros: 18,570 to 23,779
edges after ten rip-up rounds, and 25,864 and 29,465 after fifty (runs/route_08). The channels hold the registers
that serve their faces instead. Ahead of global placement, every flip-flop that drives an SRAM input (write data, address and enable
registers, through at most one inverter) or captures an SRAM output (the read capture flops) is placed on the
nearest free sites outside its pin's face and held there while the placer runs. Their fan-in and fan-out then
gather at the channel's mouth, and each face's wires stay within the channel. There are 647 such registers. The
other pins of the 694 connected SRAM signal pins are tied, share a register with another pin, or sit behind a
gate that is not an inverter. The read
capture flops meet the half-cycle rule of the stage table this way, since each one sits within a few rows of its
pin. The later legalizations may move these registers like any other cell.

The west side of each cross-spectrum bank has a 25 x 30 um patch of free sites in the west edge channel, next to
its write enables, kept by a soft blockage for the bright-target change.

Track budget
------------

Each macro face sends the wires of its connected pins into the strip in front of it, where they run along to
the logic. A bank in R0 sends 33 write wires (``din0`` and one ``addr0`` bit), four ``addr1`` bits and ``clk0``
out of its south face, where the four ``wmask0`` bits are tied. It sends 33 read wires (``dout1`` and one
``addr1`` bit) and ``clk1`` out of its north face, nine write wires (``addr0``, ``csb0``, ``web0``) out of its
west face and four read wires (``addr1``, ``csb1``) out of its east face. The input buffer also reads through
port 0, so its south face carries 68 wires besides the tied mask. The cross-spectrum banks hold 128 words, so one
address bit of each port is tied.

``make track-budget`` counts these wires for every face and sets them against the channels, on the grid's
database or on a later one named by ``BUDGET_DB``. A channel is a strip between two facing macro edges, or
between a macro edge and the core edge, up to 75 um wide. Its supply is the tracks that run along it, less those
that a strap, rail or via pad of the grid touches within a router cell of 6.9 um, less 35% of met1 and 30% of
met2 for pin access, and less the clock. On a placement the demand is every face wire along the channel, as if
each ran its full length, and the nets whose pins lie on both sides of its cross-section, which makes it an upper
bound. On a global route it is the route guides that cross the channel's cuts, layer by layer, and that is the
figure the arrangement is judged by: a channel may be used to 80% of any layer's tracks.

The table gives the arrangement's figures on its global route after the tree (runs/route_07). Along layers are
counted at the channel's cross-section and across layers at its centre line. Four channels have a layer over
80%: met3 and met1 in the channel between bank 0 and the input buffer, met5 and met3 on the south edge below
bank 0, and met5 in the channels between the input buffer and bank 2 and between the map bank and bank 3, where
met5 has only seven to eleven tracks. The global route overflowed on six met4 edges only.

.. csv-table::
   :header: "Channel", "Width x length (um)", "Face wires", "Guides / tracks at the cut, met1, met2, met3, met4, met5", "Highest"

   "bank 0 to input buffer", "45.8 x 173.4", "11", "59/68, 121/264, 64/66, 10/189, 6/7", "97%"
   "south edge, bank 0", "25.7 x 479.8", "42", "28/38, 157/730, 29/36, 35/522, 6/6", "100%"
   "bank 1 to map bank", "51.0 x 479.8", "76", "51/75, 60/730, 43/74, 18/522, 5/8", "68%"
   "south edge, bank 1", "25.7 x 479.8", "42", "14/38, 48/730, 27/36, 9/522, 2/6", "75%"
   "east edge, bank 1", "24.8 x 397.5", "4", "6/571, 10/31, 0/422, 2/22, 0/105", "32%"
   "north edge, bank 2", "26.0 x 479.8", "42", "19/38, 32/730, 15/37, 10/522, 2/6", "50%"
   "north edge, bank 3", "26.0 x 479.8", "42", "17/38, 20/730, 16/37, 7/522, 3/6", "50%"
   "east edge, bank 3", "24.8 x 397.5", "4", "4/570, 9/31, 0/423, 1/22, 0/106", "29%"
   "input buffer to bank 2", "51.0 x 173.4", "12", "55/75, 49/264, 64/73, 6/189, 10/7", "143%"
   "input buffer to xs 1", "51.0 x 479.8", "61", "16/75, 64/730, 20/73, 4/522, 2/7", "29%"
   "west edge, input buffer", "24.8 x 416.5", "10", "59/612, 18/31, 64/484, 12/22, 8/110", "58%"
   "map bank to bank 3", "64.8 x 479.8", "68", "59/95, 103/730, 74/93, 16/522, 12/11", "109%"
   "east edge, map bank", "24.8 x 397.5", "4", "10/570, 17/31, 2/423, 9/22, 4/105", "55%"
   "xs 0 to bank 0", "29.9 x 397.5", "8", "23/585, 25/40, 16/517, 15/27, 12/105", "62%"
   "xs 0 to input buffer", "45.8 x 479.8", "100", "40/68, 98/730, 43/66, 7/522, 5/7", "71%"
   "south edge, xs 0", "25.7 x 479.8", "42", "19/38, 91/730, 16/36, 17/522, 4/6", "67%"
   "west edge, xs 0", "24.8 x 397.5", "9", "17/585, 21/31, 9/462, 13/22, 1/105", "68%"
   "xs 1 to bank 2", "29.9 x 397.5", "8", "10/585, 26/40, 5/518, 18/27, 4/106", "67%"
   "north edge, xs 1", "26.0 x 479.8", "42", "3/38, 0/730, 6/37, 1/522, 1/6", "17%"
   "west edge, xs 1", "24.8 x 397.5", "9", "0/584, 14/31, 3/463, 5/22, 0/106", "45%"

Routing
-------

Signals route on met1 to met5 and clocks on met3 to met5. The global router counts no met5 over a hard macro, so
it sees the SRAMs as core cells, which keep their met1 to met4 obstructions (runs/route_03). Every clock net above
the leaves (the trunk, its legs and the tap nets) takes twice the minimum spacing. Detailed routing should start
on a global route without overflow, with setup within 0.5 ns after the tree's repair. The chosen arrangement does
not reach that yet: its route stage started on 96 overflow and -11.95 ns on one cone (runs/route_07). The masters' LEF
obstructions cover every met1 and met2 shape of their layouts, so the wires that touched the SRAMs' inner metal
in the first full pass were wires routed through the macros over the global route's overflow, and no edge
blockage is needed (runs/route_07).

Power grid
----------

The grid has met1 rails on every row, met4 vertical straps and met5 horizontal straps, and the met5 straps run
from the west edge to the east edge. Their ends are the block's supply pins, where the chip's grid joins, and the
static IR drop is computed from them alone. Every SRAM has a met4 ring for vccd1 and vssd1, and the met5 straps
that cross it drop onto its vertical segments.

The grid is sized for the 3% limit at the slow corner, 48 mV of 1.60 V on each rail. The sign-off workload gives
123.7 mW, or 77.3 mA on each rail at 1.60 V: 66.1 mW in the SRAMs (their Liberty power plus the 5 mW that the
specification adds for each), 49.5 mW in the middle band and the spine and 8.1 mW in the channels, most of it the
clock trunk. Because only met5 crosses the SRAMs, every met5 strap there costs the east-west wires of the west
macros, so the met5 straps are few and wide, and the met4 straps sparse enough that the logic keeps most of
its met2 and met3 tracks under them. The budget is split between the layers as below. Sheet resistances, via
resistances and current limits are those of the kit's technology LEF.

.. list-table::
   :header-rows: 1

   * - Part
     - Share
     - Arithmetic
     - Setting
   * - met5 (0.0285 ohm/sq), edge to load
     - 24 mV
     - All 77.3 mA taken at the spine's centre, 1,210 um from the west end of a 1,910 um strap fed at both
       ends: 77.3 mA x 0.0285 x (1,210 x 700 / 1,910) um / (N x W) <= 24 mV, so N x W >= 40.7 um for each rail
     - eight straps of each net, 5.2 um wide (41.6 um): two pairs over each macro row, at a quarter and three
       quarters of its height, and one pair in each channel between the rows
   * - met4 (0.047 ohm/sq), met5 to rail, logic
     - 8 mV
     - Three times the mean current density of the logic, 1.3e-7 A/um2, on a strap collecting from P4 = 108.56 um
       between met5 pairs up to 209 um apart: 1.3e-7 x 108.56 x (0.047 / 1.6) x 209^2 / 8 = 2.3 mV
     - 1.6 um every 108.56 um (four times the kit's pitch), so each spine row of 405 um meets three or four
       straps of each net
   * - met1 rails (0.125 ohm/sq, 0.48 um) and via stacks
     - 16 mV
     - In the logic, 1.3e-7 x 2.72 um x (0.125 / 0.48) x 108.56^2 / 8 = 0.14 mV. A channel rail is fed only
       where it meets a vertical channel or the logic, at most about 510 um apart (an edge channel below a macro),
       so a trunk buffer half-way sees 0.26 ohm/um x 510 / 4 = 33 ohm, and 16 mV allows 0.48 mA on one rail
     - 0.48 um rails; one met4 pair up each channel between a macro column and its neighbour or the core edge,
       and no met4 in the channels along the macro faces, whose met4 pins need those tracks

Electromigration stays within the technology LEF's limits. The largest currents at the slow corner are 5.9 mA in
a met5 strap (limit 52.9 mA at 5.2 um), 3.1 mA in a met4 ring segment and its via to met5 (three cuts, limit 7.5
mA; the kit pitch's 1.6 um straps gave a single cut 2.8 mA against 2.49 mA), and 0.26 mA in a rail and its via
stack (limit 1.34 mA).

The table compares the grid with the kit's pitches on the first arrangement's floorplan and placement, where
it was designed (the IR drop with the sign-off workload, the resources from the global router with the flow's
layer adjustments). The sign-off command computes the drop at tt_025C_1v80, and the sizing at 1.60 V leaves that
figure below the one at the slow corner. The currents above were computed at the slow corner; the fast corner's
are larger and have not been checked.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit's pitches (1.6 um straps, 27.14 um and 27.2 um)
     - This grid
   * - Static IR drop VDD / VSS at 1.60 V
     - 0.47% / 0.36%
     - 1.09% / 1.16%
   * - Static IR drop VDD / VSS at 1.80 V, the same power
     - 0.37% / 0.29%
     - 0.86% / 0.92%
   * - met5 tracks blocked over the macro rows
     - 179 of 357
     - 34 of 357
   * - met4 tracks blocked in the logic (x 714 to 1,426 um)
     - 143 of 773
     - 36 of 773
   * - met4 tracks blocked in front of the macro faces
     - 233 of 1,235
     - none
   * - Via stacks from met1 to met4, both nets
     - 12,872
     - 3,664
   * - Global router resources met1 / met2 / met3 / met4 / met5
     - 178,225 / 172,865 / 196,325 / 130,272 / 77,059
     - 178,422 / 193,922 / 205,818 / 145,682 / 99,603

On that floorplan the worst point of the grid was the south edge channel below bank 1, where the rails carry
trunk buffers between the column channel and the spine. The IR drop in the block and the chip's grid add, and the chip's share is
outside this limit.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty (setup, hold)
   * - ``clk``
     - port ``clk``, at the southwest corner
     - 12.5 ns (80 MHz), 50 ns in scan shift
     - 0.4 ns, 50 ps
   * - ``pclk``
     - port ``pclk``, north edge, asynchronous to ``clk``
     - 40 ns (25 MHz), 50 ns in scan shift
     - 1.0 ns, 1.0 ns

Setup is met at ss_100C_1v60, and hold at ss_100C_1v60 and ff_n40C_1v95, with extracted parasitics and 5% OCV. The
insertion delay to every clock pin, SRAM clock pins included, is at most 3.5 ns, and the skew is at most 0.6 ns.
Every crossing between ``pclk`` and ``clk`` is bounded by a maximum delay of 12.5 ns.

``rst_n`` resets the core (``clk``) domain and ``presetn`` the APB (``pclk``) domain. Each asserts asynchronously
and is released through a two-flop synchronizer of its own domain, so the domain leaves reset on the second rising
edge of its clock after the port rises. Each reset must be held low for at least 200 ns, which is 16 ``clk``
cycles and 5 ``pclk`` cycles. That covers the two synchronizers and the handshake: the APB side needs up to three
``pclk`` cycles to see the core in reset and drop its request, and the core needs up to three ``clk`` cycles to see
a request fall and drop its acknowledge.

``rst_n`` alone returns every core register to its reset value, ends a run without a result, empties the line
slots, holds ``in_ready``, ``res_valid`` and ``irq`` low, and clears ``res_data``. While it lasts, and until the APB
side has seen the core leave reset, every APB access ends with ``PSLVERR`` and has no effect. SRAM contents are
kept, so the correlation map still reads its older words.

``presetn`` alone resets the APB side. An access that it interrupts takes effect exactly as issued or not at all,
and the core registers keep their values. The core sees the request fall and drops its acknowledge well within the
200 ns, so the first access after ``presetn`` proceeds normally.

An APB access crosses by a four-phase handshake. The APB side loads the address, write data and direction into
hold registers only while its request is low. These hold registers have no reset, so ``presetn`` cannot change
them while the core samples them. The core captures them once, when it sees the synchronized request rise, makes
the access, loads the read data into a hold register of its own and raises its acknowledge. The APB side ends the
transfer when it sees the acknowledge, drops the request, and raises a new one only after the acknowledge has
fallen.

Clock tree
----------

The clock enters at the southwest corner, 15 um from it on the south edge. Two root buffers beside the pin drive
the trunk, one for the south edge channel and the spine, and one for the west edge channel and the channels
between the rows, so that the clock never runs back towards the root. Each leg of the trunk starts with a
``clkbuf_16`` and carries a ``clkbuf_8`` tap every 100 um. Every register and every one of the sixteen SRAM clock
pins hangs on its nearest tap, so the SRAMs are clocked with the registers around them and not by a macro tree of
their own. Below each tap, a leaf tree of ``clkbuf_8`` splits its pins by recursive bisection until a buffer
drives at most 24 pins within 80 um. ``clkbuf_16`` leaves, as first built, took about 8,000 um2 more of the
crowded logic rows for no gain in skew (runs/route_08). The root, leg and tap nets are routed at twice the minimum
spacing on met3 to met5; the nets below the taps keep the default rule. The peak unit's clock gate is copied once
for each group of about 120 nearby registers. Each copy hangs on its nearest leg, drives a single ``clkbuf_16``
beside it, and that buffer starts a short tree of its own with up to 16 pins a level, so that the gated registers
sit fewer levels below the gate than the taps' registers below a tap. While the tree is built and balanced, and
until the route is extracted, clock wires are estimated with met3's resistance and capacitance, the layer on
which the legs run beside the SRAMs; met4's figures gave 56 to 61% of the legs' routed capacitance and a tree
balanced short of its routed delays (runs/tree_01).

The longest planned clock path is about 2.9 mm of wire. Branches that arrive early get ``clkbuf_2`` pads ahead of
their head pin, until every branch lies within 60 ps of the latest one's mean arrival at ss_100C_1v60. The tree is
then fixed, the constraints are read again with the tree's latencies, and setup and hold are repaired at the slow
and fast corners. The insertion delay to every clock pin, SRAM clock pins included, must be at most 3.5 ns and the
skew at most 0.6 ns at every corner and in both modes; ``make check-clock-tree`` measures both on the final layout.

``pclk`` has no trunk. Its 89 flops sit below the APB pins on the north edge, and their tree starts at the port.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 20 MHz.
``scan_mode`` routes the reset ports straight to the flops, around their synchronizers, and the clock gates take
``scan_en`` as their test enable. There are eight chains: chains 0 to 6 hold ``clk`` flops and chain 7 the
``pclk`` flops, so no chain crosses a clock domain, and no chain starts or ends on a synchronizer's first stage.
The RTL declares the scan ports, leaves ``scan_in`` unread and drives ``scan_out`` low. The flow replaces the flops
by scan flops after the floorplan and stitches the chains by location after global placement.

Clock gating
------------

The peak unit works for about 610 cycles of each iteration of roughly 51,000, so its registers sit behind a clock
gate that is enabled only while a run starts, an evaluation runs or an abort is reported.

Bright-target hooks
===================

The base revision ships without the bright-target rule but carries what the rule needs. ``CTRL`` bits 21 to 16 are
reserved and read as zero. The correlate unit holds the line intensity sum LS as a named register, and the write
enable of the cross-spectrum banks' port 0 during an accumulate is a single gate on which one more term can land.
The floorplan leaves free sites beside the correlate unit and the cross-spectrum banks.

In the ECO revision ``CTRL`` bits 21 to 16 hold an exponent e. When e is not zero, a line whose LS is above 2^e is
left out of the cross-spectrum sum (its accumulate writes are blocked), while it still counts in S1 and S2. The
value 0 turns the rule off, so the reset value and software written for the base keep the base behaviour.

Bright-target revision
======================

The revision ``are_eco`` is the base's routed database with the rule added by a script, and its RTL is the base's
with a patch. Macros, pins, the grid and the clock tree are the base's, every base cell keeps its place, and at
most 250 cells may be added or moved.

The patch (``eco/rtl.patch``) adds the exponent register ``cfg_bright_exp`` to the register file, returns it in
``CTRL`` bits 21 to 16, and takes it to the correlate unit, where the registered line test joins the accumulate
enable:

.. code-block:: verilog

   assign line_bright = (bright_exp != 6'd0) & ({40'd0, line_sum} > (64'd1 << bright_exp));
   assign acc_write = acc_write_request & acc_line_keep & ~line_excluded;

``line_excluded`` takes ``line_bright`` at every clock. The exponent's decode and the compare take most of a
cycle at ss_100C_1v60, and the accumulate enable's path to the banks has little left, so the test gets a register
of its own, the seventh flip-flop of the change. LS is final long before the correlate of its line starts and holds
until the next line's ``line_start``, which the sequencer raises only after the correlate has ended, and the
exponent changes only while the core is idle. The register therefore always holds the current line's result
while the line's accumulate writes run.

The gates of the change are written once more as a netlist of their own (``eco/bright_gates.v``), in the form
that suits a change on a routed block. A sum is above 2^e when it has a bit above bit e, or bit e and a bit
below it, and an exponent of 24 or more is above every 24-bit sum. The three masks of e (above, at and below
each bit) are static during a run, so the line sum passes only an AND and the OR trees behind it. The script
(``flow/are_eco/eco.tcl``) then works on the base's final database:

1. The fill goes.
2. Six scan flip-flops with reset, ``u_regs/cfg_bright_exp[0..5]_reg``, and the line test register
   ``u_corr/line_excluded_reg`` each take free sites within the span of an existing clock leaf and join that leaf
   as one more sink, so that the tree gains no buffer and no pin but the new sinks. The leaf clocks flip-flops of
   the same clock, clock gates, reset and scan enable as the flip-flop's neighbour in the RTL (the other
   ``CTRL`` fields, or the line sum). Its span is the box of its driver and sinks, 10 um wider on each side, and
   the place lies within 25 um of one of its sinks, one new flip-flop to a leaf, on a leaf whose clock pins'
   slew at ss_100C_1v60 on the placement estimate is at most 0.15 ns. Of such places the script takes the one
   nearest the flip-flop's data: for an exponent bit, the middle of its write data and read data registers,
   ``cfg_max_iter[0]`` and ``line_sum[0]``; for the line test, ``line_sum[0]``. The flip-flop takes the reset
   and scan enable nets of the leaf's flip-flop nearest to it and enters that flip-flop's scan chain just ahead
   of it.
3. The gates, mapped by Yosys to the kit's cells, take the nets of their ports: the one-hot ``DECODE`` bit of the
   access state (whose place the base's synthesis log gives), the captured request, ``busy``, LS, the read data
   registers' next values for bits 21 to 16, and ``acc_write``, whose loads move to the gates' output.
4. Each gate starts at the mean place of the cells it connects to. The gates are legalized with every base cell
   and the new flip-flops locked, and the resizer then sizes the gates and buffers the new nets, with every base
   cell and net and the new flip-flops left alone.
5. The nets whose pins changed lose their wires. A new net gets guides over its pins' box, and a base net keeps
   its guides from the global route and gets a box from each new pin to its nearest base pin. The global router
   is left out, since in the crowded logic it sent the new nets far round the overflow. The detailed router's
   first three rounds route the nets, fill returns, and the final database, DEF, netlist and scan chain list
   are written.

A ``CTRL`` read is never an error, and a ``CTRL`` write is refused only while the core is busy, so the
register file's decode for the exponent reduces to the ``DECODE`` state, the direction, a word offset of 0 and
``busy``. The equivalence of the final netlist with the patched RTL's synthesis is the sign-off command's, as is
the check that the base is unchanged where it must be.

Size
====

The planned size is 40,000 placed cells with ``BUTTERFLIES`` = 2 and about 33,000 with 1. A butterfly lane and a
dechirp lane together are about 7,000 cells. The first synthesis sets the parameter to whichever value comes
nearer 40,000, and the estimate is then corrected, never padded.
