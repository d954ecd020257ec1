=========================
Salalah-PC design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it. They worked from the requirements and the plan alone and tried to break it
with concrete cases, recomputing its budgets as they went. Each finding below
was checked and the plan fixed, and no requirement was eased. A second review
found six more faults, which follow the first table. The specification carries
all the fixes.

"Covered by" names the testbench case (listed in the Salalah-PC specification,
section Verification) or the run that exercises the fix. "Status" records the
result of that run.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 20 8

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - serious
     - The eight long blocks of a hop become ready together and must each
       start within 16,384 cycles. At the 16-entry block time of 2,600 cycles,
       beam 7 starts at 18,200 and is dropped every hop, and with a short block
       ahead of the batch beam 6 is dropped too. The bound 3,072 *H* / (*H* + 1)
       counted only the average load.
     - Beam 7's first stage must end within the 16,384 cycles, which gives
       *T* <= 2,321 with short blocks held back, and the average load gives
       *T* <= 2,048 at *H* = 2. The scheduler holds short blocks back.
       ``RF_ENTRIES`` is chosen only among sizes that meet the bound, which
       rules out 16 entries.
     - workload (*H* = 2) and hops8 (*H* = 8) fail on any dropped block.
       workload prints ``block_cycles``.
     - passed: workload and hops8, no dropped block, ``block_cycles`` 1,847 at 28 entries (bench at 24fac81)
   * - R2
     - serious
     - With ``out_ready`` low for 10 cycles before drain cycle 128, the next
       block's first stage, started at a fixed cycle 123, overwrites gates 256
       to 270 before they are sent, and they leave with the next block's data.
     - The first stage stalls in any cycle in which its next write would reach
       a word that the drain has not read.
     - ready_bursts
     - passed: ready_bursts (bench at 24fac81)
   * - R3
     - serious
     - ``rst_n`` pulses low in mid-traffic. The core's copy returns to the
       defaults (ENABLE 0) and no copy is pending, so the core stays stopped
       while firmware still reads ENABLE as 1.
     - On leaving reset the core asks for the whole register set, and the
       sticky bit CORE_RESET records the reset.
     - core_reset
     - passed: core_reset, output resumes bit-exact with no firmware write (bench at 24fac81)
   * - R4
     - serious
     - A clock gate's enable is 0 during reset, so the flops behind it (the
       output's ``out_valid``) see no edge and are never reset. A reset
       asserted asynchronously reaches flops at different edges and leaves
       some units unreset.
     - Resets assert and release synchronously, through a two-flop
       synchronizer for ``rst_n``. Each clock-gate wrapper forces its gate
       open during reset, and the SRAM enables are blocked by it.
     - Four-state reset simulation (Icarus) with every clock gate closed at
       the start. Gate-level runs from random starts. core_reset and
       fabric_reset.
     - partly: core_reset and fabric_reset pass (bench at 24fac81), and the four-state reset simulation passes (``make reset-check``). Gate-level runs have not been run yet
   * - R5
     - serious
     - A line that ends 192 samples into a hop makes the next line start at
       ring position 576, so the quarters of all blocks collide in one bank
       from then on.
     - At ``bf_start`` the ring returns to the start of the hop in progress,
       which is dropped and counted. Nothing is written before the first
       ``bf_start``, and samples past *H* hops are dropped and counted.
     - cut
     - passed: cut (bench at 24fac81)
   * - R6
     - serious
     - An AHB write in the first cycle after ``hresetn`` ends is answered OKAY
       while a release synchronizer still holds the front end in reset, and
       the write is lost.
     - ``hresetn`` is synchronous to ``hclk`` and used directly, with an input
       budget. There is no release synchronizer on the fabric side.
     - fabric_reset
     - passed: fabric_reset and the power-up write in the first cycle after ``hresetn`` (bench at 24fac81)
   * - R7
     - serious
     - The register file and engine (about 34,000 cells, 5,300 um\ :sup:`2`)
       were placed north of banks 2 and 3 only, in 4,233 um\ :sup:`2` after the
       working SRAMs. That is 125% full before repair growth, at about
       3 W/mm\ :sup:`2`.
     - They take the whole band north of the four banks, with the register
       file at its centre and the twiddles, control and drain east of it.
     - First placed run, with the density and congestion maps of the band.
       IR map at sign-off.
     - partly: the trial placement puts the logic across the band (its picture is in the run record). Congestion and IR maps not taken yet
   * - R8
     - minor
     - The plan put the halfband's non-centre taps at even distances from the
       centre. They are at odd distances, and built as written the channels
       would not separate.
     - Wording corrected. The model fixes the exact form, with one rounding
       and one saturation per channel.
     - All testbench cases, bit-exact against the model.
     - passed: all twelve cases bit-exact (bench at 24fac81)
   * - R9
     - minor
     - A packet cut by a core reset has no ``out_last``, so the consumer
       merges it with the next packet.
     - ``out_first`` marks every header beat.
     - core_reset
     - passed: core_reset cuts a packet in flight and checks the framing (bench at 24fac81)
   * - R10
     - minor
     - A copy applied in mid-line (Lp changed from 129 to 64 after the short
       packets) sends some gates twice and others never. A fabric reset during
       a copy can mix bits of H.
     - Copies apply at the next line start, after a range check of H and Lp.
       The mixed copy is closed by case 6 of the second review.
     - config_midline
     - passed: config_midline (bench at 24fac81)
   * - R11
     - minor
     - In ``func`` the scan outputs have no output delay, and in ``shift`` the
       functional outputs have none, so the constraint check fails in both
       modes.
     - All ports are constrained in both modes, and any false path has a
       written reason.
     - ``signoff run --early`` in CI, both modes.
     - passed: ``signoff run --early`` on the placed database passes sdc, constrained and exceptions in both modes (CI run at ac6fb1e)
   * - R12
     - minor
     - Eight equal chains with none crossing a domain are impossible unless the
       ``hclk`` flop count is exactly an eighth of all flops.
     - The ``clk`` chains are of equal length and the ``hclk`` chain is no
       longer than them.
     - Scan shift simulation through every chain. CI chain check.
     - partly: seven ``clk`` chains of 1,022 to 1,023 flops and one ``hclk`` chain of 223 pass the floorplan and scan check (run base). The scan shift simulation has not been written yet
   * - R13
     - minor
     - The spectrum store has its 267 pins on one 84 um side. On the south
       edge that side faced the pinless back of bank 3 or faced away from the
       multipliers to the north.
     - Mirrored with its pins east into a channel of at least 10 um, and its
       read bus registered at the multipliers.
     - CI floorplan check of macro orientation. Placed timing of the read
       path.
     - partly: the floorplan check holds every macro's orientation (run base). The placed timing of the read path has not been reported on its own

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 20 8

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - serious
     - Long blocks took their overlap from the 128 samples before the hop
       instead of after it. Gates came out misplaced or not at all, and the
       last 128 gates of a line were not sent.
     - Correlation form. Each long block reads its hop and the next 128
       samples (zeros after the last hop) and keeps results 0 to 383. The
       slots are remapped to the banks so that the four quarters of each
       block lie in different banks.
     - workload, hops8, cut
     - passed: all twelve cases, bit-exact against the model's correlation-form blocks (bench at 24fac81)
   * - 2
     - serious
     - A first stage that started in time but then stalled on the drain read
       samples that the ring writer had already overwritten, and the block was
       still sent.
     - The deadline applies until the first stage's last bank read. A ring
       write that reaches a word still to be read drops the block, counts it
       and raises OVERRUN.
     - overrun
     - passed in the engine's unit testbench (two aborts), and at the top level in overrun (bench at b579c19), which checks that DROPPED_BLOCKS rises by one for the stalled first stage
   * - 3
     - serious
     - ENABLE took effect only at a ``bf_start``. With the input stopped
       between dwells the core did not go idle, so firmware could not rewrite
       the spectra.
     - A cleared ENABLE acts without a ``bf_start``. A line in progress ends
       at its normal end, at a ``bf_start``, or after 64 cycles without a
       beat.
     - stop, spectrum
     - passed: stop and spectrum (bench at 24fac81)
   * - 4
     - serious
     - At the first line after reset the halfband read history words that had
       not been written.
     - Samples before ``bf_start`` count as zero, so each line starts from a
       zero history.
     - history
     - passed: history (bench at 24fac81)
   * - 5
     - serious
     - With ``out_ready`` registered inside, there was no defined way to tell
       whether a beat had been accepted.
     - A transfer happens at the edge where ``out_valid`` and ``out_ready``
       are both 1. The output stage holds two beats, and copies of the ready
       flop drive its selects after the edge.
     - ready_bursts, overrun
     - passed: ready_bursts and overrun, and the output unit testbench (bench at 24fac81)
   * - 6
     - serious
     - A fabric reset changed the configuration payload while the core was
       copying it.
     - The payload registers are not cleared by ``hresetn`` and change only
       while no handshake is outstanding. After the reset the defaults go out
       as the next copy.
     - fabric_reset
     - passed: fabric_reset with a copy outstanding (bench at 24fac81) and the registers' unit testbench

Departures from the requirements
================================

The register file departs from the requirements by design and not after a
review finding. It is listed here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 20 8

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - D1
     - minor
     - Built as the requirements describe it, every register-file bit takes
       six write sources and feeds six full read selects. At 28 entries that
       is about 4,750 two-input multiplexers and 2,900 gates more (an
       estimate from the structure) in the band beside the multipliers, and
       six loads on every bit of the one-cycle read path.
     - W0 to W3 write whole rows of four entries, port *j* into column *j*,
       and W4, W5, R4 and R5 reach only the drain queue at the top. Only the
       queue bits keep a write select (2:1 at 28 entries), and the drain's
       read selects are 8-way. The estimate is in the Salalah-PC specification, section
       Register file.
     - workload: three full-rate lines, each block through the row writes
       of its passes and drained through the queue, every packet compared
       bit-exact.
     - passed: workload, no dropped block and ``block_cycles`` 1,847 at 28 entries against 2,000 allowed (v4 sign-off)
