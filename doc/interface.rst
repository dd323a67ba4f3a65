==================================
Mirabilite-ARE interface
==================================

This document gives what is seen at the ports and registers of ``are``, fully enough to verify the block from.
The function behind it is in the specification document.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 80 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - a sample is offered
   * - ``in_data``
     - in
     - 32
     - ``clk``
     - sample, I in bits 31 to 16, Q in bits 15 to 0
   * - ``in_last``
     - in
     - 1
     - ``clk``
     - marks the 256th sample of a line
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - the block takes the offered sample
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - one-cycle strobe at every end of a run other than by ``rst_n``
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - result of the latest run, held until the next one
   * - ``irq``
     - out
     - 1
     - ``clk``
     - interrupt, a level, ``IRQ.DONE`` and ``CTRL.IRQ_EN`` one cycle later
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 25 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB controls
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address; bits 1 and 0 are ignored
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``pready``
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - ends the access
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - error response, valid with ``pready``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - static
     - 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``pclk``
     - scan chain inputs (chain 7 on ``pclk``)
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``pclk``
     - scan chain outputs

Input stream
============

A sample is transferred in every rising edge of ``clk`` at which ``in_valid`` and ``in_ready`` are both high. The
sender may raise ``in_valid`` at any time and must then hold it and the data until the transfer, as with any
valid/ready stream. ``in_ready`` does not depend on ``in_valid`` in the same cycle.

``in_ready`` is low while the block is idle, while ``rst_n`` is low, while both line slots hold lines that have
not been loaded, during the 128 cycles of each load, and from the transfer with ``in_last`` of an iteration's
last line until the block has decided to run another iteration. The block never takes more than ``LINES`` lines
in one iteration.

Each line is 256 samples, and ``in_last`` must be high on the 256th and low on every other sample. A transfer that
breaks this rule ends the run with the stop reason "framing". ``in_ready`` is low from the cycle after that
transfer, so no later sample is taken, and the result follows within 2,000 cycles.

With the stream always valid, the first samples of consecutive lines of one iteration are taken at most 800
cycles apart (1,600 with one butterfly).

After ``res_valid`` the sender must withdraw ``in_valid`` and may offer line 0 of a block again only after
``CTRL.START`` has been written. ``rst_n`` ends a run without ``res_valid``. The sender is reset with the core.
It withdraws ``in_valid`` while ``rst_n`` is low and offers line 0 again only after the next ``CTRL.START``. When
an iteration ends and the run goes on, the sender replays the same block from line 0.

Result port
===========

``res_valid`` is high for one cycle at every end of a run other than by ``rst_n``, and ``res_data`` changes only
in that cycle and when ``rst_n`` clears it.

.. list-table::
   :header-rows: 1

   * - Bits of ``res_data``
     - Field
   * - 63 to 32
     - reported rate
   * - 31 to 16
     - reported drift, signed, 8 fraction bits
   * - 15 to 12
     - iterations run (0 to 8)
   * - 11 to 8
     - reported iteration (1 to 8, 0 if none)
   * - 7 to 3
     - zero
   * - 2 to 0
     - stop reason

.. list-table::
   :header-rows: 1

   * - Stop reason
     - Meaning
   * - 0
     - no run has ended since reset
   * - 1
     - converged: the drift magnitude was under ``DRIFT_THRESH``
   * - 2
     - contrast: the contrast did not rise above the best
   * - 3
     - limit: ``MAX_ITER`` iterations have run
   * - 4
     - no peak: the correlation had no strict maximum
   * - 5
     - framing: a line broke the ``in_last`` rule

The result registers change in the ``res_valid`` cycle, and ``IRQ.DONE`` and ``STATUS`` in the next cycle,
together with ``BUSY``. ``irq`` follows ``IRQ.DONE`` and ``CTRL.IRQ_EN`` one ``clk`` cycle later. A read of
``STATUS`` never shows a mix of old and new fields. ``STOP`` and ``FRAMING`` keep the values of the latest ended
run until the next run ends, and ``DONE`` is cleared at a start.
After a framing stop the iterations-run field counts only the completed iterations.

APB
===

The block is an APB slave with wait states. An access starts with ``psel`` high and ``penable`` low for one
``pclk`` cycle, and continues with both high until ``pready`` is high, which happens within 16 ``pclk`` cycles.
``prdata`` and ``pslverr`` are valid in that cycle, and ``pslverr`` is low in every cycle in which ``pready`` is
low. Because each access crosses to the core clock and back, it takes about five ``pclk`` cycles.

An access ends with ``pslverr`` and has no effect when

- its address is not in the register map,
- it writes a read-only register or the map window,
- it writes a configuration register (``CTRL``, ``LINES``, ``RATE_INIT``, ``RATE_GAIN``, ``DRIFT_THRESH``,
  ``INT_SHIFT``) while ``STATUS.BUSY`` is 1,
- it writes ``LINES`` with a word whose value, all 32 bits taken, is outside 1 to 64,
- the core is in reset (see below).

Registers
=========

Reserved bits read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Bits
     - Access
     - Reset
     - Function
   * - 0x000
     - ``CTRL``
     - 0 ``START``
     - W
     - 0
     - writing 1 while idle starts a run with the other fields of the same write; reads as 0
   * -
     -
     - 1 ``IRQ_EN``
     - RW
     - 0
     - drives ``irq`` from ``IRQ.DONE``
   * -
     -
     - 10 to 8 ``MAX_ITER``
     - RW
     - 7
     - maximum iterations less one (1 to 8 iterations)
   * -
     -
     - 21 to 16 ``BRIGHT_EXP``
     - RW in ``are_eco``, reserved in ``are``
     - 0
     - bright-target exponent e (``are_eco``): when e is not 0, a line whose LS is above 2^e is left out of the
       cross-spectrum sum; ``are`` reads 0 and ignores writes
   * - 0x004
     - ``LINES``
     - 6 to 0
     - RW
     - 64
     - range lines per block, 1 to 64
   * - 0x008
     - ``RATE_INIT``
     - 31 to 0
     - RW
     - 0
     - rate of the first iteration
   * - 0x00C
     - ``RATE_GAIN``
     - 31 to 0
     - RW
     - 0
     - gain of the rate correction, signed
   * - 0x010
     - ``DRIFT_THRESH``
     - 15 to 0
     - RW
     - 0x0020
     - convergence threshold, 8 fraction bits
   * - 0x014
     - ``INT_SHIFT``
     - 4 to 0
     - RW
     - 16
     - right shift of the intensity
   * - 0x018
     - ``STATUS``
     - 0 ``BUSY``
     - R
     - 0
     - a run is in progress
   * -
     -
     - 1 ``DONE``
     - R
     - 0
     - a run has ended since the last start
   * -
     -
     - 6 to 4 ``STOP``
     - R
     - 0
     - stop reason of the latest run
   * -
     -
     - 8 ``FRAMING``
     - R
     - 0
     - the latest run ended on a framing error
   * - 0x01C
     - ``IRQ``
     - 0 ``DONE``
     - RW1C
     - 0
     - set at every end of a run other than by ``rst_n``, cleared by writing 1
   * - 0x020
     - ``RESULT_RATE``
     - 31 to 0
     - R
     - 0
     - reported rate
   * - 0x024
     - ``RESULT_DRIFT``
     - 31 to 0
     - R
     - 0
     - reported drift, sign-extended
   * - 0x028
     - ``CONTRAST_SUM``
     - 31 to 0
     - R
     - 0
     - S1 of the reported iteration
   * - 0x02C
     - ``CONTRAST_SQ_LO``
     - 31 to 0
     - R
     - 0
     - bits 31 to 0 of S2 of the reported iteration
   * - 0x030
     - ``CONTRAST_SQ_HI``
     - 15 to 0
     - R
     - 0
     - bits 47 to 32 of S2 of the reported iteration
   * - 0x034
     - ``ITERS``
     - 3 to 0, 11 to 8
     - R
     - 0
     - iterations run, and the reported iteration
   * - 0x400 to 0x7FC
     - ``CMAP``
     - 31 to 0
     - R
     - kept
     - correlation map word (offset - 0x400) / 4

Map word w holds lag (w mod 32) - 16 of iteration (w / 32) + 1, with the real part in bits 31 to 16 and the
imaginary part in bits 15 to 0. Words of iterations that the latest run did not reach hold older contents.

The contrast of an iteration is S2 / S1^2, which software can form from ``CONTRAST_SUM`` and ``CONTRAST_SQ``.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A ``CMAP`` read of the word that the peak unit writes in the same cycle
     - the read is held for one cycle and returns the new word
   * - A write of 1 to ``IRQ.DONE`` in the cycle in which a run ends
     - ``IRQ.DONE`` stays set, so the new event is not lost
   * - ``CTRL.START`` written while busy
     - ignored, with ``pslverr``
   * - A register read in the cycle in which a run ends
     - the old or the new value of that register, complete
   * - An APB access while a run is in progress
     - reads proceed normally; configuration writes end with ``pslverr``
   * - ``in_valid`` while ``in_ready`` is low
     - no transfer; the sender holds the sample
   * - An APB access while ``rst_n`` rises
     - ``pslverr`` and no effect, or normal completion, decided by the ``pclk`` edge that samples its setup phase
       (see Resets)

Resets
======

Each reset must be held low for at least 200 ns. Each asserts at once and releases on the second rising edge of
its own clock after the port rises.

While ``rst_n`` is low, ``in_ready``, ``res_valid`` and ``irq`` are low and ``res_data`` is zero. Every core
register takes its reset value, a run in progress ends without a result, and the line slots are emptied. An APB
access that starts while the core is in reset, or that is in progress when ``rst_n`` falls, ends with ``pslverr``
and has no effect, or, if the core had already taken it, it took effect before the reset cleared the registers.
Either response can come, and a read that ends normally returns the value from before the reset. The core takes
accesses again from the third rising edge of ``clk`` after ``rst_n`` rises, one edge after its own release, and
the APB side has synchronized this by the second rising edge of ``pclk`` after that ``clk`` edge.
An access whose setup phase is sampled before the third rising edge of ``pclk`` after it ends with ``pslverr``
and has no effect, and one sampled at that edge or later completes normally. For example, if ``rst_n`` rises
3 ns before a ``clk`` edge, that edge is the first, the third comes 25 ns later, and the first access to
complete normally is sampled 80 to 120 ns after the third. Both counts assume that ``rst_n`` rises outside the
set-up and hold window of a ``clk`` edge and that the third ``clk`` edge falls outside that window of a ``pclk``
edge. Otherwise either count can be one edge later, as with any synchronizer. The correlation map keeps its
contents.

``presetn`` resets the APB master too. ``psel`` is low while ``presetn`` is low, and every access after it starts
with its setup phase. While ``presetn`` is low, ``pready`` and ``pslverr`` are low. An access that ``presetn``
interrupts takes effect exactly as issued or not at all. The core keeps running, and a run in progress continues.
The APB side takes no access before the fifth rising edge of ``pclk`` after ``presetn`` rises, so ``pready`` and
``pslverr`` are low at each of the first five rising edges. The first access after ``presetn`` rises completes
normally. An access whose setup phase comes before the fifth rising edge of ``pclk`` after ``presetn`` rises waits
for that edge. While ``rst_n`` is low it then ends with ``pslverr`` at the sixth (with ``scan_mode`` at 1, the third
and the fourth).

With both resets low together the block behaves as after power-up once both have risen.

With ``scan_mode`` at 1, each reset port reaches its flops directly, around the synchronizer. The core then takes
accesses from the first rising edge of ``clk`` after ``rst_n`` rises, and the first access to complete normally
is sampled at the third rising edge of ``pclk`` after that ``clk`` edge. The APB side takes accesses from the
third rising edge of ``pclk`` after ``presetn`` rises, so ``pready`` and ``pslverr`` are low at each of the first
three.
