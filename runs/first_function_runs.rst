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

The three survivors of the last run are listed in the README as weaknesses,
each with the reason that no test catches it yet:
``waiting_maximum`` cleared on accept (most likely equivalent, the proof did not
finish), bit 3 of one lane's magnitude in the block maximum (it matters only
when every magnitude of a pass is below 16 and that lane alone holds the
largest), and the reset term of the working SRAMs' read enable (a read during
reset changes no output).
