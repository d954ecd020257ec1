Release 1.1
===========

Release 1.1 hands the block to chip integration: the committed LEF and SS
and FF Liberty in ``views/``, and the GDS, netlist, SPEF and SDC that ``make
views`` writes from the final database. It is run v9 (`Run v9 <v9.rst>`_),
and its release run gives ``SIGNOFF PASS``. It replaces release 1.0 (`Release
1.0 <release_1_0.rst>`_), which failed sign-off's ``clocks`` check on the
clock-pin slew of the register file's gated leaves.

How it was made
---------------

#. ``make signoff`` on a clean clone of commit 4aff5dd, with ``build/`` a
   link to an empty folder, from 21:20 on the machine's clock. It built the
   block from synthesis through detailed routing, the ECO and the GDS by
   23:41, wrote the hand-off views, ran ``signoff run
   signoff/salalah_pc.toml --record`` (``SIGNOFF FAIL``: the two items
   below), the own checks, the scan shift simulation, the read-back of the
   views and the leakage report, and ended at 00:09.
#. The LEF and both Liberty files that it wrote were copied into ``views/``,
   as ``make views-commit`` does, with ``runs/signoff.csv`` as that run
   recorded it, the pictures of the final database, and ``signoff/pending``
   emptied, since nothing failed under its one row, in commit 3d4d997. No
   file that the flow reads differs between 4aff5dd and 3d4d997.
#. In the same clone, brought to 3d4d997, ``signoff run
   signoff/salalah_pc.toml --release --out build/signoff/release -j 8``
   judged the same build, from 00:14 to 00:31.

The sign-off run inside ``make signoff``
----------------------------------------

::

    SIGNOFF FAIL salalah_pc (not signed off): 26 passed; failed: clocks, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
    FAIL  clocks       16 of 17 items passed, 382 s
            fail pending/slew/*: nothing fails under the pending row salalah_pc:clocks:slew/*: remove the row

``rebuilt`` had no committed views of this run to compare with, since they
come from it, and ``clocks`` failed only on its pending row.

The release run
---------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  parasitics   3 of 3 items passed, 135 s
    PASS  electrical   13 of 13 items passed, 137 s
    PASS  slack        36 of 36 items passed, 142 s
    PASS  corners      11 of 11 items passed, 145 s
    PASS  grid         7 of 7 items passed, 158 s
    PASS  crossings    10 of 10 items passed, 173 s
    PASS  bench        16 of 16 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 187 s
    PASS  lvs          7 of 7 items passed, 227 s
    PASS  coverage     3 of 3 items passed, 230 s
    PASS  clocks       16 of 16 items passed, 370 s
    PASS  constrained  19 of 19 items passed, 370 s
    PASS  exceptions   3 of 3 items passed, 371 s
    PASS  sdc          21 of 21 items passed, 371 s
    PASS  power        4 of 4 items passed, 517 s
    PASS  routing      6 of 6 items passed, 562 s
    PASS  ir           2 of 2 items passed, 643 s
    PASS  macros       19 of 19 items passed, 674 s
    PASS  gatesim      24 of 24 items passed, 723 s
    PASS  mutants      2 of 2 items passed, 936 s
    PASS  drc          3 of 3 items passed, 949 s
    PASS  rtl          7 of 7 items passed, 1018 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_block_cycles=1847 bench_rf_entries=28 synth_cells=76851 die_area_um2=48038 core_area_um2=46048 cell_area_um2=10447 wire_length_um=5.4557e+05 power_mw=81.7 period_ns=1 setup_slack_ns=0.008117 hold_slack_ns=0.002391 timed_endpoints=33075 exceptions=8 excepted_endpoints=1954 max_delays_ns=6 block_cycles_allowed=2000 block_cycles_margin=153
    SIGNOFF PASS salalah_pc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The release run ends ``SIGNOFF PASS`` with 29 checks passed and none failed
or pending. ``rebuilt`` found the committed LEF and both Liberty files equal
to those the build wrote, and ``record`` passed its 19 items against the figures
recorded in ``runs/signoff.csv``. ``clocks`` read the worst register clock-pin slew at
52.594 ps at TT (at most 60), 0 of 7,379 pins over. ``rtl`` notes, as in
run v8, that 2 of its 24,119 compare points (``u_scheduler.blocks_dropped[1]``
and ``[2]``) rest on its 20,000 random cycles.

``lock`` read N/A here (its line is left out above) because the clone lay
outside the project's workspace, with no locked copy beside it to compare
with. ``signoff run signoff/salalah_pc.toml --only lock --out
build/signoff/lock`` in the working checkout passed (2 of 2 items) at commit
3d4d997.

What the release does not meet
------------------------------

Sign-off passes, but two of the project's own checks fail on the same final
database (`Run v9 <v9.rst>`_, section Own checks):

* the clock-tree check: the ``clk`` registers and SRAM pins spread over
  113.9 ps at SS and 90.6 ps at FF, against the specification's 50 ps
  target (run v8: 54.9 ps);
* the views' read-back: 27 clock-to-output arcs of the scan outputs are 2.1
  to 7.7 ps earlier in the models than in the database, the known
  limitation of the Liberty tables (Salalah-PC integration notes, section
  Known limitations).

Both are listed in the README's open items.
