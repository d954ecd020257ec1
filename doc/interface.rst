=====================
Salalah-PC interface
=====================

Salalah-PC is seen from outside through four interfaces. The beamformer input
and the output stream run on ``clk``, the AHB-Lite register port and the
interrupt on ``hclk``. The beamformer delivers eight beams a sample time and
cannot be stalled. The block returns one packet per compressed block, and
firmware sets it up and watches it through a small register set and a window
onto the filter spectra. The units, numerics and budgets behind the ports are
in the Salalah-PC specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 30 7 7 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Notes
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.000 ns
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2.500 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, synchronous
   * - ``bf_data``
     - in
     - 128
     - ``clk``
     - one beat of four beams
   * - ``bf_valid``, ``bf_start``
     - in
     - 1 each
     - ``clk``
     - beat valid, and first beat of a line
   * - ``out_data``
     - out
     - 64
     - ``clk``
     - packet beat
   * - ``out_valid``, ``out_first``, ``out_last``
     - out
     - 1 each
     - ``clk``
     - beat valid, header beat, last beat
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - consumer ready, taken straight into a flop
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1 each
     - ``hclk``
     -
   * - ``ahb_haddr``
     - in
     - 13
     - ``hclk``
     -
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     -
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     -
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each
     - ``hclk``
     -
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     -
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, driven from a flop
   * - ``scan_en``
     - in
     - 1
     -
     - drives the clock gates' test enables
   * - ``test_mode``
     - in
     - 1
     -
     - 1 bypasses the reset synchronizer for scan
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs, unread in the RTL
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, tied low in the RTL

In functional operation ``scan_en`` and ``test_mode`` are held at 0. The scan
chains exist only in the netlist, where chain *i* runs from ``scan_in[i]`` to
``scan_out[i]``.


Beamformer input
================

A sample time is 32 ``clk`` cycles. Its two beats arrive in consecutive cycles
with ``bf_valid`` high. Beat 0 carries beams 0 to 3 and beat 1 beams 4 to 7.
Beam *b* sits at ``bf_data[32(b mod 4)+31 : 32(b mod 4)]`` of its beat, with I in
the low 16 bits and Q in the high 16 bits, both two's complement. For example,
beam 5's Q is ``bf_data[63:48]`` of beat 1. Beat-0 events are at least 32 cycles
apart, and the input cannot be stalled.

``bf_start`` is only asserted with ``bf_valid`` and marks beat 0 of a line's
first sample. Beats are counted from ``bf_start`` as beat 0, beat 1, beat 0,
and so on.

A line has *H* hops (HOPS register). Two input samples give one gate, and
a hop is 384 gates, so a full line is 768\ *H* input samples and lasts
24,576\ *H* cycles at full rate (3,072 gates at *H* = 8). When and how lines
start, end and are cut, and which input samples are dropped and counted, is
given in the Salalah-PC specification, section Overlap-save buffer.


Output packets
==============

Each block leaves as one packet. The packet starts with a header beat, marked by
``out_first``, and its final data beat is marked by ``out_last``.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - ``[2:0]``
     - beam
   * - ``[3]``
     - channel (0 short, 1 long)
   * - ``[4]``
     - saturation flag
   * - ``[7:5]``
     - 0
   * - ``[23:8]``
     - line count
   * - ``[35:24]``
     - first gate
   * - ``[44:36]``
     - gate count
   * - ``[63:45]``
     - 0

The header is followed by ceil(count / 2) data beats in gate order. Gate *g*
sits at ``[31:0]`` (I in ``[15:0]``, Q in ``[31:16]``) and gate *g* + 1 at
``[63:32]``. An odd count leaves the upper half of the last beat zero. The
samples are in the line's output format, whose scaling and the saturation flag
are defined in the Salalah-PC specification, section Output conversion.

The line count is the number of lines started since the core left reset, the
first line being 0, and it wraps at 16 bits. Each beam of a complete line gives
one short packet and *H* long packets, and together they cover each gate of
the line once:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Packet
     - First gate
     - Gate count
     - Data beats at *Lp* = 129
   * - short
     - 0
     - *Lp*
     - 65
   * - long, hop 0
     - *Lp*
     - 384 - *Lp*
     - 128
   * - long, hop *j* from 1 to *H* - 1
     - 384\ *j*
     - 384
     - 192

A line that ends before its decimated sample 255 has been written gives no short
packet, a dropped hop gives no long packet, and a dropped block gives no packet
at all.

A transfer happens at a rising ``clk`` edge where ``out_valid`` and
``out_ready`` are both 1. ``out_valid`` does not fall without a transfer, except
at a core reset. ``out_data``, ``out_first`` and ``out_last`` carry meaning only
while ``out_valid`` is 1, but none of them is unknown after reset.

A core reset cuts a packet in flight, which then has no ``out_last``. The next
beat with ``out_first`` starts a new packet. Packets of different blocks do not
interleave, and they leave in the order in which the engine ran the blocks. That
order follows the scheduling rules, not gate order, so a consumer places each
packet by its header.


Registers
=========

The registers are on the AHB-Lite port (``hclk``), 32 bits wide, at
``ahb_haddr[12:0]``. Unlisted bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 18 40 12 16

   * - Address
     - Name
     - Fields
     - Access
     - Reset
   * - 0x000
     - CTRL
     - ``[0]`` ENABLE
     - RW
     - 0
   * - 0x004
     - HOPS
     - ``[3:0]`` H, valid 2 to 8
     - RW
     - 8
   * - 0x008
     - PULSE
     - ``[7:0]`` Lp, valid 1 to 129
     - RW
     - 129
   * - 0x00C
     - SHIFT
     - ``[5:0]`` SHIFT_SHORT, ``[13:8]`` SHIFT_LONG, both signed
     - RW
     - 0
   * - 0x010
     - STATUS
     - ``[0]`` IDLE (RO), ``[1]`` CORE_RESET (W1C), ``[2]`` OVERRUN (W1C),
       ``[3]`` CONFIG_ERROR (W1C), ``[4]`` COPY_BUSY (RO)
     -
     - 0, see Status
   * - 0x014
     - IRQ_ENABLE
     - ``[2:0]`` enable STATUS ``[3:1]``
     - RW
     - 0
   * - 0x018
     - LINE_COUNT
     - ``[15:0]`` line count of the last line started
     - RO
     - 0
   * - 0x01C
     - DROPPED_BLOCKS
     - ``[15:0]``, saturating
     - RO
     - 0
   * - 0x020
     - DROPPED_SAMPLES
     - ``[15:0]``, saturating
     - RO
     - 0
   * - 0x1000 to 0x1FFF
     - SPECTRUM
     - ``[15:0]`` I, ``[31:16]`` Q of coefficient ``haddr[11:2]``
     - RW while the core is idle
     - not cleared

HOPS and PULSE keep whatever is written, in range or not. They read back the
written value, while the core may hold an older copy (see Configuration
copies).

AHB behaviour
-------------

The port is an AHB-Lite slave. A transfer is taken when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are 1. IDLE and BUSY transfers get a
zero-wait OKAY and do nothing.

* Register accesses (0x000 to 0xFFF) have zero wait states and an OKAY
  response. Unmapped addresses in that range read 0 and ignore writes.
* A transfer with ``ahb_hsize`` other than word (3'b010) gets the two-cycle
  ERROR response and has no effect. ``ahb_hreadyout`` is low with
  ``ahb_hresp`` at 1 in the first cycle, and high with ``ahb_hresp`` at 1 in the
  second.
* ``ahb_haddr[1:0]`` is not decoded, because word transfers are aligned.
* A spectrum access holds ``ahb_hreadyout`` low until the core has answered. It
  is performed only if the core is idle when the access reaches it, and gets
  ERROR otherwise. It also gets ERROR while the core is in reset, and when the
  core reset asserts while it is pending.

Spectrum window
---------------

Word ``haddr[11:2]`` = 512\ *f* + *p* holds the coefficient of filter *f* (0 the
matched short filter, 1 the mismatched long filter) for position *p*. The
coefficient is in Q15, and coefficient *c*\ [*p*] is the filter's spectrum at
bin *k*\ (*p*), in digit-reversed order::

    p = 128 d0 + 32 d1 + 8 d2 + 2 d3 + b
    k = d0 + 4 d1 + 16 d2 + 64 d3 + 256 b        (d0..d3 in 0..3, b in 0..1)

For example, word 0x1004 (*p* = 1) holds bin 256 of the short filter, word
0x1200 (*p* = 128) holds bin 1, and word 0x1800 is bin 0 of the long filter.

A write changes one 32-bit word. Inside, it is a read-modify-write of a 128-bit
row, which is invisible at the port except through the wait states. Neither
reset clears the store, and its contents after power-up are unknown, so
firmware writes both spectra before it first sets ENABLE.

Configuration copies
--------------------

The core works from its own copy of ENABLE, H, Lp, SHIFT_SHORT and SHIFT_LONG.
Every write to CTRL, HOPS, PULSE or SHIFT sends the whole set to the core.
Writes made while a copy is outstanding are merged, and the next copy carries
the register values at the time it is sent. COPY_BUSY reads 1 while a copy is
outstanding or waiting to be sent. After a core reset, CORE_RESET tells when the
core holds the register values, because COPY_BUSY shows the copy that the core
asks for only once that request has reached the fabric.

The core range-checks H and Lp when a copy arrives. If either is out of range,
the whole copy is rejected, the core keeps its old copy, and CONFIG_ERROR is
set. Note that the rejected copy includes ENABLE, so while HOPS or PULSE holds
an invalid value, a write that clears ENABLE does not stop the core. Firmware
corrects H or Lp first.

ENABLE acts as soon as the copy arrives. H, Lp and the shifts are applied at the
next line start and hold for the whole line, so the blocks of a line always use
the set that was current at its ``bf_start``.

The four phases of a copy's handshake each pass a two-flop synchronizer, so the
handshake takes a few ``hclk`` cycles, and a copy merged behind an outstanding
one waits for that handshake to end. A test that needs to know which set a line uses keeps
its register write, counted from the ``hclk`` edge that ends its data phase, at
least 64 ``clk`` cycles away from that line's ``bf_start``.

Status and interrupt
--------------------

The core sends snapshots of its state to the fabric continuously. IDLE,
LINE_COUNT, DROPPED_BLOCKS and DROPPED_SAMPLES show the last snapshot, so they
lag the core by up to one snapshot round trip, at most 40 ``clk`` cycles. A snapshot is taken whole, so a
read does not mix two.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Meaning
   * - IDLE
     - The core's ENABLE copy is 0, no line is in progress, no block is
       queued, and the engine and output are empty.
   * - CORE_RESET
     - Set when the core, leaving reset, has been sent its copy. This includes
       power-up.
   * - OVERRUN
     - Set when a block is dropped.
   * - CONFIG_ERROR
     - Set when a copy is rejected.
   * - COPY_BUSY
     - A copy is outstanding or waiting to be sent.
   * - LINE_COUNT
     - The line count of the last line started (0 before and at the first line
       after a core reset).
   * - DROPPED_BLOCKS
     - Blocks dropped since the core left reset, saturating at 0xFFFF.
   * - DROPPED_SAMPLES
     - Input sample times dropped since the core left reset, saturating at
       0xFFFF. Samples that arrive while no line is active count too, once the
       first line since reset has started, and this includes samples that
       arrive while the core is disabled.

A write of 1 clears a W1C bit, and a write of 0 leaves it. The interrupt is::

    irq = | (STATUS[3:1] & IRQ_ENABLE[2:0])

``irq`` is driven from a flop, so it follows a change of STATUS or IRQ_ENABLE
one ``hclk`` cycle later.


Disabling the core
==================

A line starts only at a ``bf_start`` while the core's copy of ENABLE is 1. When
a copy with ENABLE 0 arrives and a line is in progress, the line ends in one of
three ways:

* it runs to its normal end after *H* hops,
* it ends at the next ``bf_start``, which then starts no line,
* it ends when no beat has arrived for 64 cycles (a gap of 67 ``clk`` cycles
  or more between beat-0 events ends it, and one of 66 or less does not),
  because the input has stopped.

The last two end the line as a cut does, so the hop in progress is dropped and
counted. Blocks already queued complete and are sent. The core is then idle and
STATUS.IDLE reads 1 once the next snapshot arrives. No ``bf_start`` is needed,
which lets firmware stop the core between dwells and rewrite the spectra.

While ENABLE is 1 and the input stops, the line waits for more samples and does
not end.


Resets
======

Each reset acts on its own domain only. While the logic behind a port is in
reset, the port accepts no transfer.

Core reset
----------

``rst_n`` must stay low for at least two ``clk`` cycles. It reaches the core
through a two-flop synchronizer, so the core reset acts about two cycles after
``rst_n`` falls and ends about two cycles after it rises.

While the core is in reset:

* beamformer beats are ignored and not counted,
* ``out_valid`` is 0, and a packet in flight is cut without ``out_last``,
* spectrum accesses get ERROR, including one that was pending when the reset
  asserted,
* a configuration copy that was outstanding is abandoned by the fabric.

The fabric keeps its register values and keeps serving register accesses.
IDLE, LINE_COUNT and the counters hold their last snapshot until the first
snapshot after release. The spectrum store keeps its contents.

When the core leaves reset, its copy holds the register defaults (ENABLE 0),
its line count, counters and ring start from zero, and it asks the fabric for
the whole set. The fabric sends the current register values with no firmware
write and sets CORE_RESET. The set reaches the core within 50 ``clk`` cycles
after ``rst_n`` rises, or after ``hresetn`` rises if that is later. The core then ignores beats until the next
``bf_start`` at which its ENABLE copy is 1, and that line is line 0.

In the first cycle after release, an AHB transfer is served as usual, because
the fabric was not in reset. A ``bf_start`` in that cycle starts no line,
because the copy has not arrived yet, and its samples are not counted, because
no line has started since reset. The fabric treats the core as in reset for 16
``clk`` cycles after release and two ``hclk`` cycles more for the synchronizer
(about 24 ns), so a spectrum access in that time gets ERROR. After it the core
is idle until the copy arrives, so an access is performed, unless the copy with
ENABLE 1 reaches the core first.

Fabric reset
------------

From the first rising ``hclk`` edge that samples ``hresetn`` low,
``ahb_hreadyout`` is high, transfers are not taken, ``irq`` is 0 and the
registers hold their reset values. The core
runs on with its copy. A copy that was in flight is taken by the core whole or
not at all, because its payload registers are not cleared by ``hresetn``. A
spectrum access that had reached the core is completed there or not at all, so
the row holds either its old value or the new word, and no response is given.

After release the fabric sends the defaults as the next copy, without a
firmware write. The core therefore sees ENABLE 0 and stops as described under
Disabling the core. IDLE, LINE_COUNT and the counters read 0 until the first
snapshot arrives and then show the core's values, which ``hresetn`` does not
clear. CORE_RESET stays 0, because the core was not reset.

A transfer in the first ``hclk`` cycle after release is served normally, so a
register written in that cycle reads back its new value.

Both resets
-----------

At power-up, or whenever both resets overlap, each domain resets. After both
are released the core receives the fabric's current register values, which are
the defaults unless firmware has already written them, and CORE_RESET is set.
The order in which the two resets are released is free.


Where requests meet
===================

The table lists the places where two requests can meet on one address or
resource, and what happens. The internal cases matter at the ports through the
timing, counts and drops they cause.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Register write while a copy is outstanding
     - Merged. The next copy carries the latest register values, and values
       written in between may never reach the core.
   * - An event and a W1C write of the same STATUS bit in one ``hclk`` cycle
     - The event wins and the bit stays set.
   * - Register read while a snapshot arrives
     - The read returns the old or the new snapshot whole. The order is free.
   * - Spectrum access while the core is not idle
     - ERROR, and the store is unchanged.
   * - Spectrum access while the core is idle, with a copy carrying ENABLE 1
       in flight
     - Decided by the core's state when the access reaches it. If the copy
       arrived first the access gets ERROR, otherwise it is performed and the
       copy then applies. The order is free, and firmware that needs a known
       outcome waits for COPY_BUSY to read 0 before the access.
   * - Spectrum access and a ``bf_start``
     - An idle core has ENABLE 0, so the ``bf_start`` starts no line and the
       access is performed.
   * - Spectrum access and a core reset
     - ERROR. The row holds its old value or the new word.
   * - Spectrum access and a fabric reset
     - Completed in the core or not at all, with no response.
   * - Configuration copy and the next line start
     - H, Lp and the shifts apply at the next line start. For a copy taken in
       the same ``clk`` cycle as a ``bf_start`` the order is free. The line then
       uses the whole old set or the whole new set, including its ENABLE,
       never a mix.
   * - Copy with ENABLE 0 during a line
     - The line ends as described under Disabling the core.
   * - Rejected copy
     - The core keeps its whole old copy, ENABLE included, and CONFIG_ERROR
       is set.
   * - Bank write and the first stage on the bank SRAMs
     - The write takes the cycle and the first stage stalls for it. The block
       is delayed by one cycle per write, and nothing is lost.
   * - Ring writer and a queued or active block
     - The block is dropped, counted in DROPPED_BLOCKS, and OVERRUN is set. It
       gives no packet. The exact rule is in the Salalah-PC specification,
       section Scheduler.
   * - A cut 128 or more samples into a hop, and the blocks of the previous
       hop
     - The new line reuses the slot that holds their quarter 3, so those that
       have not read their first word are dropped as above.
   * - Drain and the next block's first stage on the working SRAMs
     - The first stage stalls in any cycle in which its next write would reach
       a word that the drain has not read. A drain held up by ``out_ready``
       therefore delays the next block, which can then be dropped by the ring
       writer. Undrained results are not overwritten.
   * - Long and short blocks waiting together
     - Long blocks go first, in beam order. The short-block hold-back is in
       the Salalah-PC specification, section Scheduler.
   * - ``bf_start`` during a line
     - The line is cut, with ENABLE 1 or 0. With ENABLE 1 a new line starts.
   * - ``bf_start`` while no line is active and ENABLE is 0
     - Nothing starts. The samples count as dropped once a line has started
       since reset.
   * - Output transfer and a core reset
     - A transfer at the edge where the reset acts still counts. After it
       ``out_valid`` is 0 and the packet is cut.
   * - Core reset and an outstanding copy
     - The fabric abandons the copy. After release the core asks for the set
       and receives the current register values.
   * - Fabric reset and an outstanding copy
     - The core takes the copy whole or not at all. After release the defaults
       follow as the next copy.
   * - First cycle after a core reset
     - An AHB register transfer is served, and a spectrum access gets ERROR
       for about 24 ns after release. A ``bf_start`` starts no line.
   * - First cycle after a fabric reset
     - An AHB transfer is served normally.
