First sign-off runs of the testbench, coverage and mutants
==========================================================

All runs are ``signoff run signoff/salalah_pc.toml --only ...`` on the committed
RTL, each with its own ``--out``.

Bench
-----

At commit ac8a2af (``RF_ENTRIES`` = 32) every one of the twelve runs passed in
40 s::

    PASS  bench        16 of 16 items passed, 40 s
    figures: bench_block_cycles=1659 bench_rf_entries=32

At commit 81ec4c7 (``RF_ENTRIES`` = 28) they passed again, with the block time
measured at the ports going up to 1,847 cycles, under the 2,000 allowed at 28
entries and under the 2,048-cycle full-rate bound.

Mutants
-------

The first mutant run could not start: with no mutant on, the workload failed on
the RTL as Yosys reads it, although it passed on the RTL itself::

    error run: with no mutant on, run test=workload of salalah_pc_tb does not pass
    on the RTL as Yosys reads it: BENCH FAIL, after: ERROR [18201550] spectrum
    load: spectrum word 1 read 00000000, expected fe13002d

Only lane 0 of each spectrum row survived the read-modify-write. The flat
netlist that Yosys writes holds the lane merge ``merged_row[32*access_lane +: 32]
= access_wdata_q`` as a part-select with a negative base index
(``_11078_[$signed(_03153_) +: 128]``), which Verilator reads as zero. The
synthesized gates are not affected, but the mutant and gate-level runs would
be, so the merge now compares each lane with ``access_lane`` (commit 8f6625e).

The second run then caught 25 of 30 mutants, below the 85% bar. Two
survivors showed missing tests, and the bench gained them in the same commit:

* bit 2 of HOPS stuck at 0 in the AHB write path. No case ever wrote an H with
  bit 2 set. Every run now writes and reads back each bit of HOPS, PULSE and
  SHIFT both ways at power-up, with in-range values, and restores the defaults.
* ``position <= drain_last_position`` stuck at 1 in the engine's drain hazard
  check, which only slows the first stage. The workload now fails when
  ``block_cycles`` exceeds the allowed bound.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All modules
     - Control logic
     - Coverage
   * - mutants 2
     - ac8a2af with the lane fix
     - 25 of 30 (fail)
     - passed
     - not run
   * - mutants 3
     - 8f6625e
     - 26 of 30
     - passed
     - not run
   * - mutants 4
     - 0666324 (``RF_ENTRIES`` 28)
     - 27 of 30
     - passed
     - lines and branches over 90%, passed
   * - mutants 5
     - b579c19
     - 28 of 30
     - 20 of 20
     - lines 99.0%, branches 98.4%, passed

Run mutants 4 had left three survivors:
``waiting_maximum`` cleared on accept (most likely equivalent, the proof did not
finish), bit 3 of one lane's magnitude in the block maximum (it matters only
when every magnitude of a pass is below 16 and that lane alone holds the
largest), and the reset term of the working SRAMs' read enable (a read during
reset changes no output).

The survivor in the block maximum (bit 3 of one lane's magnitude) is caught
since commit b579c19: the ``hops8`` case puts a constant tone of amplitude 30
on beam 7 during hop 1, so that block's first pass writes 15j to lane 0 and
zeros elsewhere. With the bit lost, the next pass's headroom comes out 12
instead of 11 and all 384 gates of that packet differ.

The two that survive change nothing at the ports, by the following reasoning
(the mutant tool's own proof did not finish on either):

* ``waiting_maximum`` cleared on accept in the engine control. An accept
  needs ``blk_ready``, which is set only in a cycle without reset or accept
  in which ``active`` and ``waiting_maximum`` are both 0, and in that cycle
  no branch sets ``waiting_maximum``. It is therefore already 0 at every
  accept, and the mutant's next state equals the design's in every reachable
  state.
* The reset term of working SRAM 1's read enable. The read enable comes from
  two flops with a synchronous reset, so it can be 1 only in the first reset
  cycle, where the extra read changes no memory. ``rdata`` is used only when a
  landing flag is set, and each landing flag is a reset flop loaded from the
  read flop, so every use follows a read made with reset low at the same
  address in both designs.

The overrun run now also checks the abort of an active first stage at the
ports: while ``out_ready`` is held, ``DROPPED_BLOCKS`` must first rise by the
queued blocks and then by exactly one for the first stage that stalled on the
drain. A copy of the engine control that aborts on any write to a block's
slots passed every other check and failed this one. The model does not
predict the abort word by word, so the check reads only the two steps.
