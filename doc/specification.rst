=========================
Salalah-PC specification
=========================

Salalah-PC is the pulse compressor of a dual-polarization weather-radar SoC,
which carries one instance per polarization between the digital beamformer and
the moment estimator. Eight beams arrive as 16-bit I/Q at 31.25 MS/s, and each
carries a short and a long nonlinear FM pulse in adjacent sub-bands. The block
moves each sub-band to zero frequency and decimates it by two, which gives a
short and a long channel per beam. Both channels are compressed by fast
convolution (overlap-save with a 512-point FFT, a spectrum multiply and an
inverse FFT). Each beam leaves as one range line, with short-pulse gates where
the long channel is still blind and long-pulse gates beyond. It is one flat ASAP7
hard macro (top module ``salalah_pc``) of about 50,000 cells and eight SRAM
macros, closed at 1.0 GHz at SS, 0.63 V, 100 C.

What is seen at the ports and registers is given in the Salalah-PC interface
document.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.000 ns (1.0 GHz)
     - All units except the AHB registers. It runs at 32 times the beam
       sample rate, so a beamformer sample time is 32 cycles and a decimated
       sample time is 64 cycles.
   * - ``hclk``
     - 2.500 ns (400 MHz)
     - AHB-Lite registers and the fabric side of the crossings.
       Asynchronous to ``clk``.

In the scan shift mode (``shift``) both clocks run at 5.000 ns. The SDC names
the clocks after their ports in both modes.

``rst_n`` is an asynchronous active-low input. It passes a two-flop
synchronizer (``spc_reset_sync``) that both asserts and releases the core reset
on ``clk``, so all core flops see the reset at the same edge. The core flops
use that reset synchronously, because no ASAP7 scan flop has an asynchronous
reset. With ``test_mode`` at 1 the synchronizer is bypassed and the core reset
is ``!rst_n`` directly, so that scan controls it.

``hresetn`` is synchronous to ``hclk``, as AMBA defines it, and the fabric flops
use it directly as a synchronous reset. There is no release synchronizer on the
fabric side, so the AHB port takes a transfer in the first cycle after release.

Each reset resets its own domain only. A clock gate would hide the reset from
the flops behind it, so each clock-gate wrapper forces its gate open while its
domain is in reset. The SRAM wrappers block chip enable and write enable during
reset, which leaves the spectrum store's contents intact across a core reset.
What each reset does at the ports is given in the Salalah-PC interface
document, section Resets.

Scan and clock gating
---------------------

Clock gates are ASAP7 ``ICGx1_ASAP7_75t_R`` cells behind ``spc_clock_gate``.
There is one on each register-file entry and one on each unit that idles
between blocks. Their test-enable pins are driven by ``scan_en``.

Scan is full, in eight chains, and no chain crosses a clock domain. The ``clk``
chains are of equal length and the ``hclk`` chain is no longer than them. Eight
equal chains are not possible in general, because the ``hclk`` flop count
would have to be an exact eighth of all flops. The project's scan script swaps
flops for scan flops after synthesis and stitches chain *i* from
``scan_in[i]`` to ``scan_out[i]``, because ``scan_replace`` fails on ASAP7. In
the RTL ``scan_out`` is tied low and ``scan_in`` is unread.

Clock tree
----------

The flow builds one tree for each clock with OpenROAD's tree builder. It sizes
the tree with M5's wire resistance, since the tree is routed on M5 and above,
rather than the platform's estimate, which is close to M2's. The builder puts
macros and clock gates on a tree of their own that reaches them early, so the
SRAM clock pins are taken off the clock net before the tree is built. Each is
then driven by a buffer of its own, a copy of the buffer of the nearest leaf
of the ``clk`` tree that clocks ungated registers, on that leaf's input net
and placed at the pin (``flow/scripts/pre_cts.tcl`` and ``post_cts.tcl``). An
SRAM is then clocked at the depth of the registers that feed it and read it,
its input hold needs fewer buffers, and its pin, which loads a net as much as
about 40 register clock pins, slows no register's clock. Timing repair waits
until the tree is built, because the port budgets count from the mean clock
arrival.

The tree builder clusters sinks without regard to the macros and places a
leaf's buffer where its branch point falls. Where that point lies on a macro,
the legaliser moves the buffer to the macro's edge, and the leaf wire then
runs round the macro, which blocks M1 to M4, to its sinks on the far side.
After the tree, every leaf with sinks across a macro from its buffer (the
two on opposite sides of it and both within its span) is mended: if all its
sinks lie across, the buffer and the builder's dummy loads move to their
centre; if some do, a copy of the buffer on the same input net drives them
from their centre. The sinks stay at the same depth of the tree.

The ``clk`` tree is built to a spread of at most 50 ps over every register and
SRAM clock pin, at SS and at FF. The port budgets set this figure. Port delays
count from the mean ``clk`` arrival, and a register on a port path may lie at
most 5% of the period (50 ps) from that mean. The mean lies within the spread,
so a spread of 50 ps keeps every port register inside that bound wherever it
is placed. In setup the 1,000 ps cycle then loses at most 30 ps to uncertainty
and 50 ps to skew, which leaves 920 ps for the longest register-to-register
path. Hold gives no usable bound, because a scan hop has no logic. At FF the
scan flop's clock-to-``QN`` is about 33 ps, and after the ``SI`` hold time
(7 to 10 ps), the 10 ps hold uncertainty and the flow's 10 ps hold margin
about 3 ps are left. A hop between two leaves further apart than that needs a
hold buffer, so the chains should follow the leaves. With 5% derates, every
100 ps of insertion delay that two registers do not share costs them 10 ps of
setup and of hold, so the tree should be no deeper than it needs to be.

Run v5's tree missed the target: 61.5 ps at SS and 57.2 ps at FF after the
tree, with placement parasitics. A trial on a copy of its placement reached
48.8 and 52.2 ps with clock-gate clusters within 30 um, a buffer in front of
each early leaf, and the scan chains reordered by leaf after the tree, which
also halved the hold buffers (Clock tree of run v5, in runs/). The flow has
done so since run v6. On the routed and extracted block the spread then
depends on the leaf wires as well: run v6's final database read 77.8 ps at
SS and 45.8 ps at FF, with the latest registers on the register file's gated
leaves, whose wires run on M2 and M3 (Run v6, in runs/). Run v8 put at most one SRAM clock pin on a leaf and read
54.9 ps at both corners, 4.9 ps over the target (Run v8, in runs/). Run v9
mended the leaves across macros, gave each SRAM clock pin its own buffer and
padded to 8 ps inside the target, and its tree stage read 41.7 ps at SS with
placement parasitics; extracted, it read 113.9 ps at SS and 90.6 ps at FF,
63.9 ps over the target. Its latest registers are on the register file's
gated trees, whose clock gates are fed through an inner net of the tree
that runs from east of working SRAM 1 to west of working SRAM 0, across
both, and whose first buffers stand in a column against working SRAM 0's
west edge; the mend after the tree treats leaves only (Run v9, in runs/). The target is missed; the block's setup,
hold, clock-slew and port-skew checks pass on those arrivals.

Run v10 tried a flow that split each register-file entry's clock gate into
one for the registers on either side of working SRAM 0, drove every tree net
that crosses a macro from a point past the macro's edge, removed a delay
buffer above the latest sink, padded the SRAM clock pins with the registers
and padded the early leaves again on global-routing parasitics. Its final
database read a spread of 55.7 ps at SS and 55.2 ps at FF, but sign-off
failed its clock-pin slew (90.6 ps at TT on 139 pins), since the mend moved
seven leaf buffers some 50 um from their registers, and the split gates' leaves
spread wider than before (Run v10 and the trials before it, in runs/).

Run v11's flow adds two changes to run v10's. After the tree, a leaf whose
sinks span more than 40 um (half perimeter) is halved once, at the median
of its longer side, by a twin of its buffer on the same input net; the split
gates' leaves spanned up to 85 um. And the timing ECO on the routed
database, before its hold and setup swaps, swaps clock-tree cells for twins
of another threshold voltage on extracted parasitics at both corners, a
faster twin above the latest sinks and a slower one above the earliest, to
bring the spread to 46 ps, since global routing reads the register file's
gated sinks some 13 ps later against the rest of the tree than extraction
does. Run v11 stopped in global routing; the same stage with a fallback to
a full route after a congested incremental one read every register clock
pin under 60 ps at TT and the spread at 57.8 ps at SS and 41.0 ps at FF on
global-routing parasitics. Detailed routing, the ECO and sign-off have not
run on this flow (Run v11 and the trials before it, in runs/).

Timing targets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Target
     - Left in the cycle
   * - ``clk`` setup and hold uncertainty
     - 30 ps, 10 ps
     -
   * - ``hclk`` setup and hold uncertainty
     - 75 ps, 10 ps
     -
   * - ``bf_*`` input delay
     - 450 ps
     - 520 ps to the capture flop
   * - ``out_ready`` input delay
     - 650 ps
     - 320 ps to its flop
   * - ``out_data``, ``out_valid``, ``out_first``, ``out_last`` output delay
     - 650 ps
     - 320 ps from the clock
   * - ``ahb_*`` and ``irq`` input and output delay
     - 1.25 ns
     - 1,175 ps each way
   * - Input driver and output load, all ports
     - ``BUFx4_ASAP7_75t_L``, 5 fF
     -
   * - SLVT cells
     - at most 35% of all cells
     -

The output stream is the tight interface, because the moment estimator sits
across the die. ``out_ready`` therefore goes straight into a flop placed at the
east edge, and the four stream outputs are driven from flops at the same edge.
``rst_n`` is bounded by a ``set_max_delay`` to the synchronizer. All ports are
constrained in both modes (the scan ports in ``func`` and the functional ports
in ``shift``), and any false path carries a written reason.


Data flow and units
===================

Samples flow through the block in one direction. The downconverter turns each
pair of beamformer sample times into one short and one long sample per beam. The overlap-save buffer stores them in four bank SRAMs. The
scheduler hands ready blocks to the transform engine, which reads its first
stage straight from the banks, runs the forward transform, the spectrum
multiply and the inverse in its working SRAMs, and drains the result to the
output, where it is scaled and sent as one packet.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Unit
     - Module
     - Memories
   * - Downconverter and input capture
     - ``spc_ddc``
     - history, one ``fakeram7_64x256``
   * - Overlap-save buffer and line control
     - ``spc_osb``
     - banks 0 to 3, four ``fakeram7_256x256``
   * - Register file
     - ``spc_regfile``
     -
   * - Transform engine
     - ``spc_engine``
     - two working SRAMs ``fakeregfile_128x64``, spectrum store
       ``fakeram_256x128``
   * - Scheduler
     - ``spc_scheduler``
     -
   * - Output (packetizer and output stage)
     - ``spc_output``
     -
   * - Registers, fabric side
     - ``spc_fabric_regs``
     -
   * - Registers, core side
     - ``spc_core_regs``
     -

Downconverter
-------------

The input capture joins the two beats of a sample time into one 256-bit word
(beam *b* at ``[32b+31:32b]``, I in the low half) and writes it to the history
SRAM, one word per input sample. The filter then works on the history.

Shifting a beam by a quarter of the sample rate only changes signs and swaps I
and Q. Every non-centre tap of the halfband sits at an odd distance from the
centre, so after decimation both channels share the sum over the non-centre
taps and differ only in the sign of the centre-tap term. One real multiplier
serves all beams: 8 beams times 2 components times 4 tap pairs is 64 products
per output, which fits in the 64 cycles between outputs. The centre tap (16384)
is a shift. The exact form is given under Numerics.

Samples before the current line's ``bf_start`` count as zero. The filter masks
history taps by the number of samples received since ``bf_start``, so each
line, including the first after reset, starts from a zero history and no
uninitialized SRAM word is ever used.

Overlap-save buffer
-------------------

The buffer writes one 256-bit word per channel every 64 cycles (all eight beams
of one time index, beam *b* at ``[32b+31:32b]``, I low). Inside a line we count
output samples *t* from 0 at ``bf_start``. A line has *H* hops of 384 samples
(*H* from 2 to 8), so *t* runs from 0 to 384\ *H* - 1, and::

    hop j = t div 384      chunk c = (t mod 384) div 128      word w = t mod 128

The banks are split into eight slots of 128 words. Six slots form the long ring,
which holds two hops. Hop *j* of the line has parity
*p*\ :sub:`j` = (*p*\ :sub:`line` + *j*) mod 2 and its long samples go to slot
3\ *p*\ :sub:`j` + *c*, word *w*. The line's first 256 short samples go to the
two short slots. The bank address is ``{half, word}``.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Slot
     - Holds
     - Bank
     - Half
   * - 0
     - long, chunk 0 of an even-parity hop
     - 0
     - 0
   * - 1
     - long, chunk 1 of an even-parity hop
     - 1
     - 0
   * - 2
     - long, chunk 2 of an even-parity hop
     - 2
     - 0
   * - 3
     - long, chunk 0 of an odd-parity hop
     - 3
     - 0
   * - 4
     - long, chunk 1 of an odd-parity hop
     - 1
     - 1
   * - 5
     - long, chunk 2 of an odd-parity hop
     - 2
     - 1
   * - 6 (S0)
     - short, *t* from 0 to 127
     - 0
     - 1
   * - 7 (S1)
     - short, *t* from 128 to 255
     - 3
     - 1

The long result at gate *g* correlates samples *g* to *g* + *Lp* - 1 with the
replica (*Lp* up to 129), so the last gate of hop *j* needs the samples up to
384\ *j* + 511, which are the first chunk of the next hop. A block is therefore
formed in correlation form:

* The long block of hop *j* reads four quarters. Quarters 0 to 2 are the three
  chunks of hop *j* (slots 3\ *p*\ :sub:`j` to 3\ *p*\ :sub:`j` + 2) and quarter 3
  is chunk 0 of hop *j* + 1 (slot 3(1 - *p*\ :sub:`j`)). Block position *k* is
  128\ *q* + *w*. The block becomes ready when *t* = 384(*j* + 1) + 127 has been
  written, or at the line's end if that comes first, in which case quarter 3 is
  zeros.
* The short block reads S0 and S1 as quarters 0 and 1, and quarters 2 and 3 are
  zeros. It becomes ready when *t* = 255 has been written. A line that ends
  before *t* = 255 gives no short block.

With this mapping the four quarters of each long block lie in four different
banks (slots 0, 1, 2, 3 for an even hop and slots 3, 4, 5, 0 for an odd hop),
and the short block uses banks 0 and 3. The engine's first stage therefore reads
one word from each bank per cycle, with an 8:1 beam select at each bank's pins,
so that only 128 bits travel to the register file.

As an example take *H* = 2 and *p*\ :sub:`line` = 0. Hop 0 goes to slots 0 to 2
and hop 1 to slots 3 to 5. The hop 0 blocks become ready at *t* = 511 and read
slots 0, 1, 2 and 3. The hop 1 blocks become ready at the line's end
(*t* = 768) with a zero quarter 3. The next line starts at parity 0, because
its last complete hop had parity 1.

**Line starts and ends.** A line starts at a ``bf_start`` while the core's copy
of ENABLE is 1 (see Registers and crossings). *p*\ :sub:`line` is 0 for the
first line after reset, and the next line starts at the parity of the last
complete hop plus one. A line normally ends when *t* reaches 384\ *H*, and the
blocks of hop *H* - 1 are then ready with a zero quarter 3. Its last input
sample, 768\ *H* - 1, belongs to the line and is not counted as dropped.

A ``bf_start`` in mid-line, with or without ENABLE, cuts the line. The hop in
progress is dropped and its samples are counted as dropped. It forms no block,
so it adds nothing to DROPPED_BLOCKS and does not set OVERRUN. A block still
waiting for its quarter 3 becomes ready with a zero quarter 3. The next line
starts at the parity of the dropped hop, so that the ring stays on hop
boundaries and each block keeps its quarters in four banks. A cut that falls
exactly on a hop boundary drops nothing, and the next line takes the next
parity.

Note that a cut 128 or more samples into hop *j* restarts the ring on slot
3\ *p*\ :sub:`j`, which is quarter 3 of the hop *j* - 1 blocks. Those of them
that have not yet read their first word are dropped by the rules under
Scheduler. A cut earlier in the hop drops no block, because the waiting blocks
then take a zero quarter 3.

Nothing is written before the first ``bf_start`` after reset. After the first
line since reset has started, input samples that arrive while no line is
active are dropped and counted. The dropped-sample count is in input sample
times (beat-0 events), both for a dropped partial hop (the samples since that
hop began) and for samples with no line active.

**First-stage read.** The engine reads the banks through a port of
``spc_osb`` (listed under Unit interfaces). A bank write has priority. In a
cycle in which a write takes the banks, the registered ``fs_grant`` is 0 and a
request is ignored, so the first stage stalls for that cycle. Granted data
arrives two cycles after the request, and a zero quarter reads as zeros.

Register file
-------------

The register file (``spc_regfile``) holds the operands of the butterfly and the
multipliers. It has ``RF_ENTRIES`` entries (32 planned, 16 to 48 accepted) of 36
bits (I in ``[17:0]``, Q in ``[35:18]``), built from standard cells, with six
read and six write ports. R0 to R3 feed the butterfly. W0 to W3 take four points
a cycle from the working SRAMs, or from the banks in the first stage. W4, W5, R4
and R5 carry the drain, two points a cycle, while the next block's first stage
runs on the other ports. Each entry has its own clock gate. A read takes one
cycle from the address register to the registered operand.

The ports do not all reach every entry, and this departs from the
requirements, which describe every bit as taking six write sources and feeding
six 32-way read selects. W0 to W3 write one whole row of four entries a cycle,
port *j* always into column *j*, so an entry outside the drain queue has one
write source and no write select, since its clock gate alone decides whether it
loads. W4, W5, R4 and R5 reach only the drain queue, the top
8 + (``RF_ENTRIES`` mod 4) entries, and the drain's read selects are 8-way.
The drain starts every block with W4 on slot 0 and W5 on slot 1 and steps
both by two slots, so in an even queue W4 writes only the even slots and W5
only the odd ones, each addressed by slot / 2, and a queue bit chooses between
two sources. An odd queue wraps onto the other parity every lap, so there both
ports address every slot and a queue bit keeps three sources. R0 to R3 read any entry. The
engine's schedule keeps within these limits (section Transform engine
implementation).

The reason is the logic that this saves, the write select in front of every
bit and the fan-in of two full read selects. It also leaves each bit outside
the queue four read loads instead of six on the one-cycle read path. The table
compares the two at the built size of 28 entries (1,008 bits, 288 in the
queue), counting an *n*:1 select as *n* - 1 two-input multiplexers and an
*n*-way read select as *n* AND and *n* - 1 OR gates for each of the 36 output
bits. The counts are an estimate from the structure, not a synthesis of the
requirements' version.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At 28 entries
     - Requirements
     - Design
   * - Write sources of a bit
     - 6
     - 1, or 2 in the queue
   * - Read selects fed by a bit
     - six 28-way
     - four 28-way, and two 8-way in the queue
   * - Write selects (two-input multiplexers)
     - 5,040
     - 288
   * - Read selects (two-input gates)
     - 11,880
     - 9,000

That is about 4,750 multiplexers and 2,900 gates fewer, against 8,321 cells for
the whole register file as synthesised in run base (section Cells and
register-file size). The block time is still met: the workload run measures
1,847 cycles a block at 28 entries, against 2,000 allowed (v4 sign-off).

Transform engine
----------------

The engine (``spc_engine``) runs one 512-point block at a time through eleven
passes, in place, on positions 0 to 511:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Pass
     - Operation
     - Rate
   * - F0
     - radix-4 DIF, operands from the banks
     - one butterfly a cycle
   * - F1, F2, F3
     - radix-4 DIF
     - one butterfly a cycle
   * - F4
     - radix-2
     - two pairs a cycle
   * - SP
     - spectrum multiply
     - three points a cycle
   * - I4
     - radix-2
     - two pairs a cycle
   * - I3, I2, I1, I0
     - radix-4 DIT, twiddles before the butterfly
     - one butterfly a cycle

The forward transform leaves the spectrum in digit-reversed order and the
inverse takes it in that order and returns the result in natural order, so no
reordering pass is needed. The working SRAMs hold the block between passes as
16-bit mantissas, two points of 16-bit I/Q a 64-bit word, with one exponent per
pass. Each pass tracks its largest magnitude, which sets the next pass's
pre-scale. The three complex multipliers serve the three non-trivial twiddles
of a radix-4 butterfly and the three points a cycle of SP. Each is built from
three real multiplications.

The twiddle ROM holds ``tw[1]`` to ``tw[383]``. During SP the engine reads the
spectrum store, four coefficients a row, and the read bus is registered at the
multipliers.

The drain reads the result two points a cycle from the working SRAMs' read
ports, from the block's first sent position onwards. The next block's first
stage writes the working SRAMs while the drain still reads them. It stalls in
any cycle in which its next write would reach a word that the drain has not yet
read, so a drain held up by ``out_ready`` cannot let undrained results be
overwritten.

Transform engine implementation
-------------------------------

Each pass rewrites the block in place with a layout of its own. A pass reads a
group of SRAM words completely before it writes any of them back, and it
writes the results into the same words, so no word is overwritten before it is
read. Position *p* (bits p8 to p0) is stored as follows after each pass.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - After pass
     - SRAM
     - Half of the word
     - Word address
   * - F0
     - p8
     - p7
     - p[6:0]
   * - F1, I1
     - p6
     - p5
     - {p8 p7 p4 p3 p2 p1 p0}
   * - F2, I2
     - p4
     - p3
     - {p8 p7 p6 p5 p2 p1 p0}
   * - F3, I3
     - p2
     - p1
     - {p8 to p3, p0}
   * - F4, SP, I4
     - p1
     - p0
     - p[8:2], which is also the spectrum store row
   * - I0
     - p8 xor p0
     - p7
     - p[6:0]

Both SRAMs are read at the same address. For read count *c* the address is
{c[1:0], c[6:2]} in F1 and I0, {c[6:5], c[1:0], c[4:2]} in F2 and I1,
{c[6:3], c[1:0], c[2]} in F3 and I2, and *c* in the other passes. A radix-4
group is four reads (16 points, four butterflies) and writes the same four
words back. F4 and I3 work in groups of two reads, I4 and SP one read at a
time. SP takes three points a cycle in a four-phase pattern of slots and rows,
and its last issue carries two points. I0 writes the two halves swapped for
odd positions, which costs no multiplexer because negating the twiddles of legs
1 and 3 swaps y0, y1 with y2, y3. The drain then reads an even position and its
odd neighbour from different SRAMs in one cycle.

The register file is used as a ring of rows of four entries. Ports W0 to W3
write one aligned row a cycle, port *j* always into column *j*, and R0 to R3
read any entry. Passes F1 to I0 use all 4 x floor(``RF_ENTRIES`` / 4) entries.
During F0 the top 8 + (``RF_ENTRIES`` mod 4) entries hold the drain queue,
which W4, W5, R4 and R5 serve, and F1 starts only after the drain has sent its
last beat.

The pipeline registers the register-file address at stage 0 and the operands
at stage 1. Forward passes, SP and I4 run the butterfly and then multipliers A,
B and C (stages 2 to 5). I3 to I0 run the multipliers first and the butterfly
last, with the twiddle lookup one cycle earlier from the sequencer's live
counters. Stage 6 rounds and registers the SRAM write data, the write lands at
edge 7, the next pass reads at 8 and the pre-scaled operand lands at 9, which is
the nine-cycle loop. Each multiplier is radix-4 Booth with a carry-save tree in
stage B and a four-row sum in stage C. The next pass starts reading when the
last issue of the pass reaches stage 5. Its headroom comes from an OR of the
written magnitudes, ready one cycle after the last write, and the exact maximum
from a three-stage tree is needed only by the drain. Between passes the engine
idles 11 cycles (radix 4), 9 (groups of eight points) or 8 (groups of four),
about 100 cycles a block.

F0 butterfly *n* waits until the drain has read every position of
{*n*, *n* + 128, *n* + 256, *n* + 384} that the previous block sends. The check
is registered one cycle behind, which is safe because the drain only moves
forward, and it acts on whole SRAM words. For a long block that sends from
position 0, F0 starts about 129 cycles into the drain. An abort flushes the
pipeline and the maximum trackers, pulses ``blk_dropped`` for one cycle and
waits for the outstanding first-stage reads before it takes the next block.

The block time measured by the engine's own testbench (ten long blocks queued,
two bank writes every 64 cycles, drain never stalled) depends on the register
file's size as follows.

.. list-table::
   :header-rows: 1

   * - ``RF_ENTRIES``
     - 16
     - 20
     - 24
     - 28
     - 32
     - 48
   * - Cycles a block
     - 2,499
     - 2,250
     - 2,062
     - 1,875
     - 1,689
     - 1,688

Sizes below 28 miss the 2,048-cycle full-rate bound, and sizes above 32 gain
nothing because the ring then runs ahead of every turnaround.

Spectrum store
--------------

The spectrum store holds the two filter spectra, the matched short filter
(filter 0) and the mismatched long filter (filter 1). The long filter weights the
spectrum between the forward and the inverse transform to lower the range
sidelobes, as described in "Development of a system for compressing echo
signals of different duration", section 1.2. Each spectrum has 512 points of
16-bit I/Q in Q15, stored in digit-reversed order so that SP can use them as the
forward transform leaves the data. The row and lane mapping is given under
Numerics, and the AHB window in the Salalah-PC interface document, section
Spectrum window. Firmware rewrites the spectra between dwells, with the core
disabled and idle. A 32-bit AHB write is a read-modify-write of the 128-bit row,
because the macro has no write mask.

Drain and blind-range fill
--------------------------

For each block the drain passes the final exponent, the final pass maximum, the
SP saturation and the block's information word to ``spc_output``, and then the
mantissas two positions a beat. ``spc_output`` converts them to the line's
output format (see Numerics), forms the header from the information word and
the saturation flag, and sends one packet per block.

Position *k* of the long block of hop *j* is gate 384\ *j* + *k*, and position
*k* of the short block is gate *k*. The short block covers the start of the
line, where the long channel is blind while the long pulse is being
transmitted, and the long blocks cover the rest. The gates that each packet carries are listed in the
Salalah-PC interface document, section Output packets.

``out_ready`` enters a flop, so the output stage learns of a refusal one cycle
late. The stage therefore holds two beats, the one on the port and the one
behind it, and a transfer happens at the clock edge where ``out_valid`` and
``out_ready`` are both 1. Several copies of the ready flop drive the stage's
selects after the edge, which keeps the load on the flop that ``out_ready``
feeds small. Packets leave in engine order, and packets of different blocks do
not interleave.

Scheduler
---------

The scheduler (``spc_scheduler``) queues ready blocks and offers them to the
engine one at a time.

* Long blocks go first, in beam order 0 to 7, as soon as they are ready. At a
  line's end the last two long batches of the line can wait together, and the
  older goes first.
* A short block starts only when no long block waits and
  ``next_ready_distance`` is at least 32 output samples (2,048 cycles). That
  distance counts to the next *t* with *t* mod 384 = 127 and *t* >= 511, or to
  the line's end at *t* = 384\ *H*, whichever comes first. Once the line
  control passes such a point, or ends a line with a batch still waiting, the
  distance reads 0 until that batch is queued. While no line is active and no
  batch is on its way the distance reads 511 and short blocks run freely.
  Short blocks go in beam order.

The hold-back keeps the engine free when a long batch arrives, which the
deadline below depends on.

A block whose samples are overwritten is dropped, counted, and raises OVERRUN.
It is not sent.

* A queued block is dropped when the ring writer writes any word of a slot
  that the block uses.
* An active first stage is aborted, and its block dropped, when the writer
  writes word *w* of one of its slots and *w* is not below the next word that
  the first stage still has to read. The rule applies until the first stage's
  last bank read, so a first stage that starts in time but then stalls on the
  drain is still caught.

Registers and crossings
-----------------------

The registers sit on ``hclk`` in ``spc_fabric_regs``, and the core holds its own
copy of ENABLE, H, Lp, SHIFT_SHORT and SHIFT_LONG in ``spc_core_regs``. A write
to CTRL, HOPS, PULSE or SHIFT sends the whole set to the core by a four-phase
request and acknowledge handshake. The core range-checks H and Lp on arrival and
rejects the whole copy if either is out of range.

H, Lp and the shifts of the copy are applied at a line start and hold for the
whole line, while ENABLE acts at once. What this means at the ports, including
how a cleared ENABLE ends a line, is given in the Salalah-PC interface document,
sections Configuration copies and Disabling the core.

When the core leaves reset it asks the fabric for the whole set, so it resumes
at the next ``bf_start`` with no firmware write. The core returns snapshots of
its state (idle, line count, counters, event bits) by a second handshake,
continuously. Both use four phases. Spectrum accesses go to the core by a
two-phase handshake (a toggle each way), which keeps a write to about seven
``hclk`` cycles, and are performed there only if the core is idle at the
access. A write is acknowledged at the edge that writes the row, so a core
reset stops both or neither, and the stored request turns into a read once
answered, so that a repeat after ``hresetn`` changes nothing.

Every signal that crosses between ``clk`` and ``hclk`` is either a handshake
control bit passed through a two-flop synchronizer (``spc_sync``) or payload
held stable by its handshake. The configuration payload sits in registers that
``hresetn`` does not clear and that change only while no handshake is
outstanding, so a fabric reset during a copy cannot change the data the core is
taking. After ``hresetn`` the defaults go out as the next copy.

Unit interfaces
---------------

Module names and ports are fixed. All ports are in the ``clk`` domain, and the
units take the active-high synchronous ``reset`` from the synchronizer.
``spc_pkg`` holds ``parameter int RF_ENTRIES = 32`` and the shared widths.

``spc_ddc`` and ``spc_osb`` form one pair whose internal interface is free.
The pair's ports are:

.. list-table::
   :header-rows: 1
   :widths: 36 8 56

   * - Signal
     - Dir
     - Meaning
   * - ``bf_valid``, ``bf_start``, ``bf_data[127:0]``
     - in
     - beamformer input
   * - ``cfg_enable``, ``cfg_hops[3:0]``, ``cfg_lp[7:0]``,
       ``cfg_shift_short[5:0]``, ``cfg_shift_long[5:0]``
     - in
     - the core's copy, already range-checked
   * - ``long_ready``, ``long_line[15:0]``, ``long_hop[2:0]``,
       ``long_parity``, ``long_zero``, ``long_lp[7:0]``, ``long_shift[5:0]``
     - out
     - a long batch is ready (pulse), with its line, hop, parity, zero
       quarter 3, Lp and shift
   * - ``short_ready``, ``short_line[15:0]``, ``short_lp[7:0]``,
       ``short_shift[5:0]``
     - out
     - the short batch is ready (pulse)
   * - ``line_start``, ``line_count[15:0]``
     - out
     - a line starts (pulse), with its number
   * - ``wr_event``, ``wr_slot[2:0]``, ``wr_word[6:0]``
     - out
     - one pulse per bank write, with its slot and word
   * - ``sample_dropped``
     - out
     - one pulse per dropped input sample time
   * - ``ingest_idle``
     - out
     - no line in progress
   * - ``next_ready_distance[8:0]``
     - out
     - output samples to the next point where a long batch can become ready,
       saturating at 511, 0 from such a point until its batch is queued, and
       511 while no line is active and no batch is on its way
   * - ``fs_req``, ``fs_word[6:0]``, ``fs_beam[2:0]``, ``fs_slots[11:0]``,
       ``fs_zero[3:0]``
     - in
     - first-stage request, slot of quarter *q* at ``[3q+2:3q]``
   * - ``fs_grant``
     - out
     - registered, 0 in a cycle in which a bank write takes the banks
   * - ``fs_valid``, ``fs_data[127:0]``
     - out
     - read data two cycles after a granted request, quarter *q* at
       ``[32q+31:32q]``, I low

``spc_engine`` contains the register file, the working SRAMs, the twiddle ROM,
the butterfly, the multipliers and the drain read. Its ports are:

.. list-table::
   :header-rows: 1
   :widths: 36 8 56

   * - Signal
     - Dir
     - Meaning
   * - ``blk_valid``, ``blk_ready``
     - in, out
     - block handshake with the scheduler
   * - ``blk_beam[2:0]``, ``blk_slots[11:0]``, ``blk_zero[3:0]``,
       ``blk_filter``
     - in
     - beam, quarter slots, zero quarters, filter (0 short, 1 long)
   * - ``blk_first[8:0]``, ``blk_count[8:0]``
     - in
     - first position sent and number of positions sent
   * - ``blk_info[47:0]``
     - in
     - opaque to the engine, returned with the drain
   * - ``fs_*``
     - out, in
     - the first-stage port above
   * - ``wr_event``, ``wr_slot``, ``wr_word``
     - in
     - bank writes, for the abort rule
   * - ``blk_dropped``
     - out
     - pulse when an active first stage is aborted
   * - ``spec_ce``, ``spec_addr[7:0]``, ``spec_rdata[127:0]``
     - out, out, in
     - spectrum store read, data one cycle after ``spec_ce``
   * - ``drain_start``, ``drain_exponent[9:0]``, ``drain_max[16:0]``,
       ``drain_spec_sat``, ``drain_info[47:0]``
     - out
     - pulse before the first beat, with E\ :sub:`I0` (signed),
       M\ :sub:`I0`, SP saturation and the block's information word
   * - ``drain_valid``, ``drain_ready``, ``drain_data[63:0]``, ``drain_last``
     - out, in, out, out
     - mantissas of positions *k* at ``[31:0]`` and *k* + 1 at ``[63:32]``,
       upper half zero past the end
   * - ``engine_idle``
     - out
     - no block in the engine

The block information word carries the header fields through the engine:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[15:0]``
     - line count
   * - ``[18:16]``
     - beam
   * - ``[19]``
     - channel (0 short, 1 long)
   * - ``[31:20]``
     - first gate
   * - ``[40:32]``
     - gate count
   * - ``[46:41]``
     - the line's shift for this channel
   * - ``[47]``
     - 0

The SRAMs, clock gates and synchronizers sit behind wrappers:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Wrapper
     - Contents
   * - ``spc_reset_sync``
     - two-flop reset synchronizer with the ``test_mode`` bypass
   * - ``spc_sync``
     - two-flop bit synchronizer
   * - ``spc_clock_gate``
     - ``ICGx1_ASAP7_75t_R``, ports ``clk``, ``enable``, ``test_enable``,
       ``reset``, ``gated_clk``. The clock is gated by ``enable | reset`` and
       SE is ``test_enable``.
   * - ``spc_sram_bank``
     - ``fakeram7_256x256``
   * - ``spc_sram_history``
     - ``fakeram7_64x256``
   * - ``spc_sram_work``
     - ``fakeregfile_128x64``, with a read and a write port
   * - ``spc_sram_spectrum``
     - ``fakeram_256x128``

An SRAM wrapper blocks chip enable and write enable while reset is asserted
and otherwise passes the macro's pins through unchanged, under the names
``ce``, ``we``, ``addr``, ``wdata`` and ``rdata``. The project's behavioural
models of the four macros are in ``macros/``. Their read data changes only on a
clock edge with the chip enable high (read before write on the same address for
the single-port macros) and holds otherwise. ``fakeregfile_128x64`` has the
ports ``rclk``, ``ren_in``, ``raddr_in[6:0]``, ``rdata_out[63:0]``, ``wclk``,
``wen_in``, ``waddr_in[6:0]``, ``wdata_in[63:0]`` and ``wmask_in[63:0]`` (a
bit-wise write mask in which 1 writes).


Numerics
========

Results are bit-exact to the model. The formulas below are the reference.

Conventions
-----------

``rne(v / 2^k)`` is the exact integer *v* divided by 2\ :sup:`k` (*k* >= 1) and
rounded to the nearest integer, ties to even. ``sat16(v)`` clamps *v* to
[-32768, 32767]. Every narrowing is ``sat16(rne(...))``, applied to I and Q
separately. Complex products are exact integer products. The RTL forms them
with three real multiplications, as in "Development of a system for compressing
echo signals of different duration", section 2.3::

    (a + jb)(c + jd):   k1 = c (a + b)    k2 = a (d - c)    k3 = b (c + d)
                        re = k1 - k3      im = k1 + k2

This is exact, so the results equal the four-multiplication form.

Downconverter arithmetic
------------------------

*x*\ [*n*] is a beam's complex input sample, *n* the input sample index in the
line (0 at ``bf_start``), and *x*\ [*n*] = 0 for *n* < 0. The halfband has the
Q15 taps ``[-55, 0, 564, 0, -2264, 0, 9947, 16384, 9947, 0, -2264, 0, 564, 0,
-55]``, which sum to 32768. Output *m* is computed once input 2\ *m* has
arrived::

    A[m] = c0 (x[2m]   - x[2m-14]) + c1 (x[2m-2] - x[2m-12])
         + c2 (x[2m-4] - x[2m-10]) + c3 (x[2m-6] - x[2m-8])
           with c = [-55, -564, -2264, -9947]
    C[m] = 16384 x[2m-7]
    sign(m) = +1 for even m, -1 for odd m

    S[m] = sign(m) (A_re + C_im) + j sign(m) (A_im - C_re)
    L[m] = sign(m) (A_re - C_im) + j sign(m) (A_im + C_re)

    y_short[m] = sat16(rne(S[m] / 2^15))
    y_long[m]  = sat16(rne(L[m] / 2^15))

The short channel is the band at +fs/4 moved to zero, the long channel the band
at -fs/4. Output index *m* is the *t* of the overlap-save buffer.

Block floating point
--------------------

The true value of a mantissa *m* is *m* times 2\ :sup:`E`, and input samples
have *E* = 0. Entering any pass after F0, the operand is pre-scaled by the
headroom of the previous pass::

    M = max over the 512 points written by the previous pass of max(|I|, |Q|)
    h = max(0, 15 - bitlen(M))          (bitlen(0) = 0, so M = 0 gives h = 15)
    r = m * 2^(h+2)                     (18-bit signed)
    e = E_prev - h - 2

For F0 the operand is *r* = 4\ *x* with *x* the bank sample (0 in a zero
quarter), so *h* = 0 and *e* = -2. A butterfly pass gives *E* = *e* + 5 and SP
gives *E* = *e* + 3.

For example, F0 gives *E* = 3. If its largest written magnitude is 3,000
(bitlen 12), then *h* = 3, the F1 operands are the mantissas times 32, and F1
has *e* = -2 and gives *E* = 3 again.

Twiddles
--------

With *W* = exp(-2 pi j / 512)::

    tw[k] = ( rne(32768 cos(2 pi k / 512)), rne(-32768 sin(2 pi k / 512)) )

as 16-bit signed values for *k* = 1 to 383, all of which are in range. The unit
twiddle (*k* = 0, and every *q* = 0 leg) is 32768 + 0j, an exact shift by 15.

Forward transform
-----------------

Radix-4 pass *s* (F0 to F3 for *s* = 0 to 3) has span *S* = 128 / 4\ :sup:`s`.
For each group base (a multiple of 4\ *S*) and *n* from 0 to *S* - 1, with
``a_q = r[base + n + qS]`` for *q* = 0 to 3::

    y0 = a0 + a1 + a2 + a3
    y1 = a0 - j a1 - a2 + j a3
    y2 = a0 - a1 + a2 - a3
    y3 = a0 + j a1 - a2 - j a3
    z_q = y_q * tw[q n 4^s]                      (exact)
    m[base + n + qS] = sat16(rne(z_q / 2^20))

F4 works on the pairs (2\ *i*, 2\ *i* + 1)::

    y0 = a0 + a1      y1 = a0 - a1      m = sat16(rne(y * 2^15 / 2^20))

After F4, position *p* holds bin *k* in digit-reversed order::

    p = 128 d0 + 32 d1 + 8 d2 + 2 d3 + b
    k = d0 + 4 d1 + 16 d2 + 64 d3 + 256 b        (d0..d3 in 0..3, b in 0..1)

For example, position 1 holds bin 256, position 2 bin 64 and position 128 bin 1.
The model checks this order against ``numpy.fft``.

Spectrum multiply
-----------------

::

    m[p] = sat16(rne(r[p] * c[p] / 2^18))

*c*\ [*p*] is the coefficient of the block's filter for position *p* (16-bit I/Q,
Q15), that is, the filter's spectrum at bin *k*\ (*p*). A saturation anywhere in
SP sets the block's saturation flag. Coefficient *c*\ [*p*] of filter *f* sits in
the spectrum store at row (512\ *f* + *p*) div 4, lane *p* mod 4, in bits
``[32 lane + 31 : 32 lane]`` with I low.

Inverse transform
-----------------

I4 works on the pairs as F4 does (y0 = a0 + a1, y1 = a0 - a1). Inverse radix-4
pass *s* (I3 to I0 for *s* = 3 to 0) uses the same groups as forward pass *s*,
with the twiddles applied first::

    b_q = a_q * conj(tw[q n 4^s])                (b0 = 32768 a0)
    y0 = b0 + b1 + b2 + b3
    y1 = b0 + j b1 - b2 - j b3
    y2 = b0 - b1 + b2 - b3
    y3 = b0 - j b1 - b2 + j b3
    m[base + n + qS] = sat16(rne(y_q / 2^20))

After I0, position *k* holds time sample *k* in natural order of 512 times the
inverse DFT (no division by 512), so the true result is
*m* times 2\ :sup:`E_I0 - 9`.

The butterfly passes cannot saturate. Operand components are at most 2\ :sup:`17`
in magnitude, so ``|y_q|`` is at most 2\ :sup:`19.5`, the product
with a twiddle at most about 2\ :sup:`34.5`, and each component after the
division by 2\ :sup:`20` stays below 23,200. SP cannot clip either: F4 and I4
results stay within 8,192, so SP's operands get at least one bit of headroom,
stay within 131,056, and give at most 131,056 x 65,536 / 2\ :sup:`18` = 32,764.
Only the output conversion can clip in the engine's path. The RTL keeps the
sat16 stage after every pass, as the numerics are written, but it never acts
there.

Output conversion
-----------------

With SHIFT the line's SHIFT_SHORT or SHIFT_LONG (signed, 6 bits)::

    s = E_I0 - 9 - SHIFT
    out = sat16(m * 2^min(s, 16))          for s >= 0
    out = sat16(rne(m / 2^(-s)))           for s < 0

A right shift of 16 or more gives 0. The block's saturation flag is set when SP
saturated anywhere, or when the final pass maximum M\ :sub:`I0` (a positive
value) clips in the same conversion. Note that M\ :sub:`I0` covers all 512
positions, sent or not, and that M\ :sub:`I0` = 32768 (a mantissa of -32768)
counts as clipping at *s* = 0.

Sizes and margins
=================

All figures in this section are derived from first estimates, and none of
them has been measured yet. The block time is measured by the workload run
(``FIGURE block_cycles``), and the cell and area figures are recomputed after
the first synthesis.

Block time
----------

The block time *T* is the interval between the first stages of consecutive
blocks in steady state. The specification's limit at ``RF_ENTRIES`` = 32 or
more is 1,800 cycles, rising in a straight line to 2,600 at 16 entries::

    T_allowed = min(2600, 1800 + 50 * max(0, 32 - RF_ENTRIES))

At 32 entries we expect about 1,680 cycles for a long block:

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Step
     - Cycles
     - Derivation
   * - F0, operands from the banks
     - 128
     - 128 butterflies at one a cycle
   * - F1 to F4
     - 512
     - 4 passes of 128 cycles
   * - SP
     - 171
     - 512 products at three a cycle
   * - I4 to I0
     - 640
     - 5 passes of 128 cycles
   * - Drain, less its overlap with the next F0
     - 123
     - the next F0 starts about 123 cycles into the 192-cycle drain
   * - Pass turnarounds
     - 99
     - 11 turnarounds of up to 9 cycles
   * - Bank-write stalls in F0
     - 6
     - at most two writes per 64 cycles, over at most three write times
   * - Total
     - 1,679
     -

The drain reads the 384 sent positions of a long block at two a cycle, 192
cycles. The next first stage writes one point of each quarter a cycle. Its
writes into quarter 2 (positions 256 up) must land after the drain has read
them, and the drain reaches position 256 after 128 cycles. With the first
stage's lag of a few cycles from request to first write, it can start about 123
cycles into the drain. The stall rule covers the case where ``out_ready`` holds
the drain back. A short block drains at most 65 cycles, so the long block sets
the budget.

The eleven turnarounds are F0 to F1 and so on up to I1 to I0, and I0 to the
drain. Each pass waits for the previous pass's largest magnitude, known only
after its last write, so each turnaround costs up to the nine-cycle loop.

Ring deadline
-------------

The eight long blocks of a hop become ready together, when sample
384(*j* + 1) + 127 has been written. Their oldest quarter (slot
3\ *p*\ :sub:`j`) is first overwritten by sample 384(*j* + 2), which is written
257 sample times (16,448 cycles) later. We count 256 sample times, 16,384
cycles, which leaves one sample time for the ready latency.

The scheduler's hold-back keeps the engine free when the batch arrives, so beam
0 starts at once and beam 7 starts after seven blocks. We size the block time
so that beam 7's whole first stage, 128 cycles and up to 6 bank-write stalls,
ends before the overwrite begins::

    7 T + 134 <= 16,384      gives      T <= 2,321

The writer then moves on one word every 64 cycles, while a running first stage
reads about one a cycle, so the word-by-word abort rule only bites when a first
stage stalls for long on the drain. Without the hold-back a short block could
be running when the batch arrives, and 8 *T* + 134 <= 16,384 would give only
*T* <= 2,031.

The average load adds a second bound. At full rate a line of *H* hops lasts
24,576 *H* cycles and needs 8\ *H* long and 8 short blocks::

    T <= 24,576 H / (8 (H + 1)) = 3,072 H / (H + 1)

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - *H*
     - Average load
     - Deadline
     - Block time needed
   * - 2
     - 2,048
     - 2,321
     - 2,048
   * - 3
     - 2,304
     - 2,321
     - 2,304
   * - 4
     - 2,457
     - 2,321
     - 2,321
   * - 8
     - 2,730
     - 2,321
     - 2,321

Full rate at every *H* from 2 to 8 therefore needs *T* <= 2,048. The hold-back
distance of 32 samples (2,048 cycles) is set by the same figure, so that a short
block started under the rule has handed the engine on before the batch
arrives. At 16 entries, where *T* may reach 2,600, full rate is lost at all
*H*.

At *H* = 2 and *T* = 2,048 the engine is busy all the time. The eight short
blocks become ready at *t* = 255 and run until *t* = 511, 32 samples each. The
hop 0 batch then runs from *t* = 511 to 767, and the hop 1 batch from the line's
end to *t* = 255 of the next line, when that line's short blocks are ready. The
short slots of a line are rewritten from *t* = 0 of the next line, so short
blocks have 513 samples at *H* = 2 and are not the binding deadline.

Nine-cycle loop
---------------

Each radix-4 pass depends on the last, so the loop from a register-file read to
a result that can be read again is fixed at nine cycles:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycles
   * - Register-file read, address register to registered operand
     - 1
   * - Radix-4 butterfly (additions and the multiplications by j)
     - 1
   * - Twiddle multiply, three real products and their sums
     - 3
   * - Round, saturate and pass maximum
     - 1
   * - Working SRAM write
     - 1
   * - Working SRAM read
     - 1
   * - Pre-scale into the register file
     - 1
   * - Total
     - 9

Register-file read
------------------

At 32 entries the register file has 32 times 36 = 1,152 bits. Each bit feeds the
four 32-way read selects of R0 to R3, a queue bit also the two 8-way drain
selects, and takes one write source, or two in the queue (section Register
file). A read port registers its
5-bit address, decodes it to 32 selects, buffers each select to the 36 bits of
its entry, picks the entry with a 32-way AND-OR tree, and registers the result.
That path must fit in one cycle, 1,000 ps less the 30 ps uncertainty and the
flops' own overhead, under the SLVT cap. The read selects lie against the
multipliers, so congestion and the read paths compete for the same area. The
first synthesis and placement give the figures.

Cells and register-file size
----------------------------

The plan's first estimate was 49,500 cells: downconverter 3,000, overlap-save
buffer 2,500, register file 16,000 at 32 entries, engine 18,000, drain 3,000,
scheduler, registers and crossings 7,000. The first synthesis of the full RTL
by the flow (run base, ``RF_ENTRIES`` = 28, cells of the mapped netlist before
placement, macros excluded) gives 77,267 cells:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells
   * - Transform engine: nine multipliers (three complex)
     - 24,108
   * - Transform engine: register file, 28 entries
     - 8,321
   * - Transform engine: butterflies (forward and inverse)
     - 11,928
   * - Transform engine: control, twiddles, block scaling, rounding, drain, glue
     - 11,690
   * - Downconverter
     - 9,215
   * - Output stage
     - 3,616
   * - Overlap-save buffer
     - 3,567
   * - Line control
     - 902
   * - Scheduler
     - 821
   * - Core-side and fabric-side registers and crossings
     - 3,058
   * - Top, reset synchroniser, wrappers
     - 41
   * - Total
     - 77,267

The register file costs far less than planned (about 120 cells an entry, not
500), and the datapath far more, mostly the multipliers and the delay-mapped
adders. Every size from 16 to 48 therefore lands above 50,000 cells, and the
nearest to 50,000 is the smallest size whose block time meets the 2,048-cycle
full-rate bound and the allowed block time. The engine's own testbench gives
2,062 cycles at 24 entries and 1,875 at 28 (section Transform engine
implementation), and sizes 25 to 27 use the same ring of 24 entries, so
``RF_ENTRIES`` is 28. The workload run prints the size it was built with
(``FIGURE rf_entries``) and measures 1,847 cycles at the ports, against 2,000
allowed at 28 entries.

Outline
-------

The first estimate is 7,800 um\ :sup:`2` of cells with scan and
14,694 um\ :sup:`2` of macros (four banks at 2,793, the history SRAM at 1,556,
the spectrum store at 1,404 and two working SRAMs at 281). At the starting
utilization of 54%, with macros counted, the core is::

    (7,800 + 14,694) / 0.54 = 41,656 um2
    height = sqrt(41,656 / 2) = 144.3 um,   width = 288.6 um

so the core is about 290 by 145 um, twice as wide as tall.

After the first synthesis (run base) the floorplan script counts
9,972 um\ :sup:`2` of cells with every flop taken as its scan flop, which
gives::

    (9,972 + 14,694) / 0.54 = 45,679 um2
    core 302.2 x 151.1 um, die 308.88 x 154.44 um with a 2.16 um margin

At RTL freeze (commit 9b7195b, run v3) the cells come to 10,021 um\ :sup:`2`,
so the core is 305.64 x 150.66 um (46,048 um\ :sup:`2` once rounded to the row
and site grid) and the die 309.96 x 154.98 um (48,038 um\ :sup:`2`). This is
the outline that the block is handed over with. Later RTL changes made the
cells a little smaller, and runs v6 to v8 sized the die afresh from them, to
308.88 x 154.44 um. From run v9 the floorplan script sets the frozen outline
and uses the same formula only to check that the cells still fit it at 54%.

Power and IR drop
-----------------

For the IR analysis the macros are taken at the following powers. The cell
power comes from the workload run on the final netlist, inside sign-off's
``power`` and ``ir`` checks (81.4 mW in all at the typical corner in run v6's
sign-off).

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Macro
     - Count
     - Each
     - Total
   * - ``fakeram7_256x256``
     - 4
     - 4 mW
     - 16 mW
   * - ``fakeram7_64x256``
     - 1
     - 3 mW
     - 3 mW
   * - ``fakeram_256x128``
     - 1
     - 2.5 mW
     - 2.5 mW
   * - ``fakeregfile_128x64``
     - 2
     - 2 mW
     - 4 mW
   * - All macros
     - 8
     -
     - 25.5 mW

The static IR drop must stay within 3% of the supply on each rail. The block is
one flat level, and the drop is analysed from the SoC's bump sites down to the
cells, so the whole 3% is taken here.


Floorplan
=========

The floorplan follows the data flow. Samples enter on the west edge, go through
the downconverter into the banks along the south edge, rise into the engine in
the band above the banks, and leave on the east edge. The AHB port and clocks
come in on the north edge. The figures below are for the first-estimate core
of 290 by 145 um.

Macros
------

The macro LEFs put all signal pins on the macro's west edge. ``R0`` therefore
faces the pins west, and ``MY`` (mirrored about the vertical axis) faces them
east.

.. list-table::
   :header-rows: 1
   :widths: 28 16 30 10 16

   * - Macro
     - Size (um)
     - Place
     - Orient
     - Pins face
   * - history ``fakeram7_64x256``
     - 33.3 x 46.8
     - south-west corner
     - ``MY``
     - east, to the downconverter
   * - bank 0 ``fakeram7_256x256``
     - 33.3 x 84
     - south edge, x from 45
     - ``MY``
     - east, into the channel
   * - bank 1
     - 33.3 x 84
     - south edge, 12 um east of bank 0
     - ``R0``
     - west, into the channel
   * - bank 2
     - 33.3 x 84
     - south edge, east of bank 1, back to back
     - ``MY``
     - east, into the channel
   * - bank 3
     - 33.3 x 84
     - south edge, 12 um east of bank 2
     - ``R0``
     - west, into the channel
   * - spectrum store ``fakeram_256x128``
     - 16.7 x 84
     - south edge, east of bank 3
     - ``MY``
     - east, into a channel of at least 10 um
   * - working SRAM west ``fakeregfile_128x64``
     - 8.4 x 33.6
     - band, west of the register file
     - ``MY``
     - east, to the register file
   * - working SRAM east
     - 8.4 x 33.6
     - band, east of the register file
     - ``R0``
     - west, to the register file

The beam selects and the bank write-data fan-out sit in the two 12 um channels
between the bank pairs. The spectrum store has 267 signal pins on one 84 um
side. Mirrored with its pins east, it faces a routing channel rather than the
back of bank 3, and its read bus is registered where it meets the multipliers.

Placement regions
-----------------

The register file, butterfly, multipliers and working SRAMs take the whole band
north of the four banks, from x = 45 to about 215 um, with the register file at
its centre. The band is 170 um wide and 61 um tall above the banks, so
10,370 um\ :sup:`2`. The working SRAMs take 562 um\ :sup:`2`. The scheduler,
registers and crossings (7,000 cells, about 1,100 um\ :sup:`2`) need a strip
about 7 um tall along the north edge at 54%, and about 1,200 um\ :sup:`2` of it
lies above the band. That leaves about 8,600 um\ :sup:`2`, which the register
file and engine at the first estimate (34,000 cells, about 5,300 um\ :sup:`2`)
fill to about 62%. The band is therefore denser than the block as a whole, and
its density and congestion maps are checked with the first placed run.

The twiddle ROM, engine control, drain and output stream lie east of the band,
with the ``out_ready`` flop and the stream output flops at the east edge. The
downconverter sits north of the history SRAM, near the west pins. The
scheduler, the registers and the crossings sit in a strip along the north edge,
under the AHB pins.

After placement the south-east and north-west corners of the core stay nearly
empty. This follows from the utilization and does not mean that the core is
crowded. At 54% with the macros counted, the standard cells fill only about a
third of the core area that the macros leave free. Global placement spreads
them only until no region is denser than its target, so at the target of 0.56
of runs v3 to v13 they covered about 56% of the free area (run v5:
9,899 / 0.56 = 17,700 um\ :sup:`2`), and it keeps each unit near the macros
and pins of its data flow. What stays empty lies where no data flow passes:
east of the spectrum store and south of the multipliers, and north of the
downconverter and west of the register file. In 10 um bins,
7,282 um\ :sup:`2` of the free area held less than 5% cells in run v5, most
of it in these two corners. The figures and the table below are from run
v5's database after global placement (``3_3_place_gp``). From run v14 the
target is 0.48, which gives the register file's nets more room (the run record "Run v14",
section Why the density); there the cells (10,079 um\ :sup:`2` with the taps) cover about
21,000 um\ :sup:`2`, and 4,741 um\ :sup:`2` of the free area holds less
than 5% cells, by the macros' halos as the keep-outs.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Run v5, global placement
     - Area (um\ :sup:`2`)
   * - Core, 305.64 x 150.66 um
     - 46,048
   * - Eight macros
     - 14,694
   * - Free core area
     - 31,353
   * - Standard cells, taps excluded (76,156)
     - 9,899, 31.6% of the free area
   * - Tap cells (5,458)
     - 159
   * - Cells and macros
     - 24,593, 53.4% of the core
   * - South-east corner (x from 252 um, y up to 52 um), free
     - 2,781, 4.8% of it cells
   * - North-west corner (x up to 92 um, y from 102 um), free
     - 4,566, 8.1% of it cells

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 14 16

   * - Edge
     - Ports
     - Pins
     - Length
   * - west
     - ``bf_data``, ``bf_valid``, ``bf_start``
     - 130
     - 145 um
   * - east
     - ``out_data``, ``out_valid``, ``out_first``, ``out_last``,
       ``out_ready``
     - 68
     - 145 um
   * - north
     - ``ahb_*``, ``irq``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - 92
     - 290 um
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 18
     - 290 um

The east pins stand side by side in bus order, ``out_data[31:0]``, then
``out_valid``, ``out_first``, ``out_ready`` and ``out_last``, then
``out_data[63:32]``. An output has 320 ps from the clock for the ready copy, its
byte select and the pin buffer, and with the pins together every ready copy is
within a few microns of its byte.

The west pins sit above the history SRAM, which fills the first 47 um of that
edge, so they have about 98 um and are the densest group, at about one pin per
0.75 um.

Routing layers
--------------

Signals route on M1 to M7. M8 and M9 carry power only. The macros block M1 to
M4, so signals cross them on M5 to M7.

Power grid
----------

The grid has followpins on M1 and M2 along the cell rows, straps on M5, M6
and M7 at a pitch of 5.4 um, and a mesh on M8 and M9. M6 and M8 both run
horizontally, and the M7 straps (0.544 um wide) join them. Each net has an M8
and an M9 strap 1.8 um wide every 8 um, and the M9 straps are the block's
supply pins. The macros bring their supply pins out on M4, and the M5 straps
that cross them connect to those pins. Run v4's sparser grid (M7 and M8 every
20 um, M9 1.6 um every 40 um) dropped 4.53% on VSS; this grid, from run v5
on, dropped 1.61% on VSS and 2.34% on VDD in run v6's sign-off (Static IR
drop of the new power grid, and Run v6, in runs/).

IR analysis
-----------

The static analysis feeds each rail at the SoC's bump sites, one for each rail
every 40 um in both directions, on the M9 straps. A 290 by 145 um core then has
about 7 by 4 feed points per rail. The macro powers are those in the table
above, and the cells take the workload run's activity. The engine band is the
densest region, and its IR map is kept with the sign-off run.


Verification
============

The reference model (``model/``) fixes the numerics above and writes the test
vectors. The self-checking top-level testbench reads them, drives the ports and
compares the packets. The model's generator (``model/generate_cases.py``)
writes the files of each case to ``tests/cases/CASE/``, each in
``$readmemh`` form with one value a line and a first comment line naming the
generator.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Contents
   * - ``samples.hex``
     - One line per sample time (32 cycles), 65 hex digits. Bit 256 is set when
       a sample is present, bit 257 is ``bf_start``, and ``[255:0]`` is the
       sample (beam *b* at ``[32b+31:32b]``, I low). The testbench sends
       ``[127:0]`` and ``[255:128]`` as beats 0 and 1 in consecutive cycles, one
       record every 32 cycles, never delayed.
   * - ``actions.hex``
     - One action per line, 18 hex digits ``{sample_index[23:0], addr[15:0],
       data[31:0]}``, run in order on the testbench's own AHB thread, each no
       earlier than the start of its sample time. An address below 0x2000 is an
       AHB word write. 0xF000 pulses ``rst_n`` low for ``data`` ``clk``
       cycles, 0xF001 holds ``hresetn`` low for ``data`` ``hclk`` cycles,
       0xF002 waits until STATUS.IDLE reads 1, 0xF003 holds ``out_ready``
       low for ``data`` cycles from now, and 0xF004 waits until a header beat
       has been transferred and then holds ``out_ready`` low for ``data``
       cycles. Otherwise ``out_ready`` follows the case's own pattern.
       0xF005 takes the spectrum write after it, with the core idle, and pulls
       ``hresetn`` low for ``data`` ``hclk`` cycles from that write's first
       data-phase cycle, in which the testbench drives other write data. The
       word is then read back and must hold its old value or the new one.
   * - ``spectrum.hex``
     - 1,024 words (512 *f* + *p*), written over AHB with the core disabled
       before the first action.
   * - ``required.hex``, ``optional.hex``
     - Packets back to back, each a header beat and its data beats, 16 hex
       digits a line. A packet's length follows from its gate count. Every
       received packet must equal one packet of either file, matched by header
       with bit-exact data, and every packet of ``required.hex`` must arrive
       once. Packets may arrive in any order, except as ``order.hex`` requires.
   * - ``order.hex``
     - Sequences of headers, 16 hex digits a line, each sequence closed by a
       zero line. Each header names one required packet, and the packets of a
       sequence must leave in the listed order. Packets not listed are free.
   * - ``counts.hex``
     - The expected final ``{DROPPED_SAMPLES[15:0], LINE_COUNT[15:0]}`` where
       they are determinate, 0xFFFF where they are not checked.

The testbench has at most twelve runs, under 40 s together:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - What it drives and checks
   * - workload
     - *H* = 2, *Lp* = 129, three full-rate lines. Prints ``FIGURE
       block_cycles`` and ``FIGURE rf_entries`` and fails on any dropped block.
   * - hops8
     - An *H* = 8 line at full rate over three hops, then a cut. Fails on any
       dropped block. Beam 7 carries a faint constant tone during hop 1, so
       that one first pass has its maximum (8 to 15) in lane 0 alone.
   * - ready_bursts
     - ``out_ready`` low in bursts during drains.
   * - cut
     - A line cut 64 output samples into a hop, and the lines after it.
       ``out_ready`` is held low during line 1's short batch until about 2,800
       cycles before *t* = 511, so that only shorts 0 and 1 have run when the
       hold-back applies. The hop 0 batch must leave ahead of shorts 2 to 7, and
       the hop 1 batch ahead of shorts 3 to 7.
   * - config_midline
     - Lp and H written in mid-line.
   * - core_reset
     - ``rst_n`` pulsed while a packet is in flight (held by ``out_ready`` after
       its header), which cuts it, then a second pulse with a ``bf_start`` in
       the first cycle after release. Output resumes with no firmware write.
   * - fabric_reset
     - ``hresetn`` in mid-traffic, then a register write and read-back in the
       first cycle after release. With the core idle at the end, three spectrum
       writes meet ``hresetn`` in their first data-phase cycle, after one, two
       and one spectrum accesses since the last fabric reset.
   * - spectrum
     - A spectrum access while running gets ERROR. The core is disabled
       between dwells, IDLE is awaited, the spectra are rewritten and the core
       is enabled again.
   * - stop
     - ENABLE cleared with the input stopped in mid-line. The core goes idle
       without a ``bf_start``.
   * - overrun
     - ``out_ready`` held low from just after the hop 0 batch is ready until
       5,000 cycles after the line's end. Only the hop 0 blocks that the ring
       writer reaches are optional, so the hop 1 batch, which waits through
       the line's end, must be sent in full. DROPPED_BLOCKS must equal the
       number of blocks that never arrived, with OVERRUN and ``irq`` set.
       While ``out_ready`` is held, DROPPED_BLOCKS must rise first by the
       queued blocks and then by one for the active first stage that the ring
       writer reaches.
   * - saturation
     - Full-scale inputs that clip the downconverter, and output shifts that
       clip the output conversion, with the flag checked.
   * - history
     - The first line after reset and a line following another. The halfband
       sees zeros before ``bf_start``.

``block_cycles`` is the mean interval in ``clk`` cycles between the header beats
of consecutive packets of one long batch (the eight long blocks that became
ready together), over all batches of the workload run.

At commit b579c19 all twelve runs pass under ``signoff`` (lock, design and
bench), cover 99.0% of the RTL's lines and 98.4% of its branches, and catch
28 of 30 mutants over all modules and 20 of 20 in control logic. The two
survivors change no port behaviour (``runs/first_function_runs.rst``). The
results of each review item are in the Salalah-PC design review, column
Status, and the runs in ``runs/``.

The transform passes and the spectrum multiply cannot overflow 16 bits (every
radix-4 result stays within 23,170 and every spectrum product within 32,764,
because F4's results leave SP at least one bit of headroom), so their
saturation never acts and the block's saturation flag comes from the output
conversion alone. The saturation case therefore drives the flag through the
output shift and clips the downconverter with full-scale input.
