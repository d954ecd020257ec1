Release 1.2
===========

Release 1.2 hands the block to chip integration: the committed LEF and SS
and FF Liberty in ``views/``, and the GDS, netlist, SPEF and SDC that ``make
views`` writes from the final database. It is run v14 (`Run v14 <v14.rst>`_),
the RTL with the three mends at the ports (commit 535b460), and its release
run gives ``SIGNOFF PASS``. It replaces release 1.1 (`Release 1.1
<release_1_1.rst>`_), whose RTL had those three defects.

How it was made
---------------

#. ``make signoff`` on a clean clone of commit 8e1dda3, with ``build/`` a
   link to an empty folder, from 12:43 on the machine's clock. It stopped
   twice on faults of the flow's scripts, each mended in a commit and
   followed by ``make signoff`` again in the same clone, whose stage stamps
   reran only the stage that had stopped and those after it: before global
   routing (commit dbf9d50, the slew repair of constant input ports) and at
   the ECO (commit f834439, the ECO script's lost end). It reached the final
   database and GDS at about 18:22, wrote the hand-off views, ran ``signoff
   run signoff/salalah_pc.toml --record`` (``SIGNOFF FAIL`` on ``rebuilt``
   alone, which compared release 1.1's views), the own checks, the scan
   shift simulation, the read-back of the views and the leakage report, and
   ended at 19:13. Every own check passed.
#. The LEF and both Liberty files that it wrote were copied into ``views/``,
   as ``make views-commit`` does, with ``runs/signoff.csv`` as that run
   recorded it and the pictures of the final database, in commit 8f04d28.
   ``signoff/pending`` was already empty. No file that the flow reads
   differs between f834439 and 8f04d28.
#. In the same clone, brought to 8f04d28, ``signoff run
   signoff/salalah_pc.toml --release --out build/signoff/release -j 8``
   judged the same build, from 19:13 to 19:48.

The release run
---------------

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 68 s
    PASS  size         2 of 2 items passed, 79 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  design       14 of 14 items passed, 124 s
    PASS  parasitics   3 of 3 items passed, 275 s
    PASS  electrical   13 of 13 items passed, 275 s
    PASS  slack        36 of 36 items passed, 281 s
    PASS  corners      11 of 11 items passed, 282 s
    PASS  grid         7 of 7 items passed, 294 s
    PASS  equiv        6 of 6 items passed, 311 s
    PASS  bench        16 of 16 items passed, 317 s
    PASS  crossings    10 of 10 items passed, 325 s
    PASS  lvs          7 of 7 items passed, 440 s
    PASS  coverage     3 of 3 items passed, 539 s
    PASS  exceptions   3 of 3 items passed, 884 s
    PASS  constrained  19 of 19 items passed, 884 s
    PASS  clocks       16 of 16 items passed, 884 s
    PASS  sdc          21 of 21 items passed, 885 s
    PASS  power        4 of 4 items passed, 994 s
    PASS  routing      6 of 6 items passed, 1162 s
    PASS  macros       19 of 19 items passed, 1224 s
    PASS  gatesim      24 of 24 items passed, 1277 s
    PASS  ir           2 of 2 items passed, 1291 s
    PASS  drc          3 of 3 items passed, 1710 s
    PASS  mutants      2 of 2 items passed, 1736 s
    PASS  rtl          7 of 7 items passed, 1808 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_block_cycles=1847 bench_rf_entries=28 synth_cells=77152 die_area_um2=48038 core_area_um2=46048 cell_area_um2=10614 wire_length_um=5.6573e+05 power_mw=82.972 period_ns=1 setup_slack_ns=0.002972 hold_slack_ns=0.006002 timed_endpoints=33313 exceptions=8 excepted_endpoints=2018 max_delays_ns=6 block_cycles_allowed=2000 block_cycles_margin=153
    SIGNOFF PASS salalah_pc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The release run ends ``SIGNOFF PASS`` with 29 checks passed and none failed
or pending. ``rebuilt`` found the committed LEF and both Liberty files equal
to those the build wrote, and ``record`` passed its 19 items against the
figures recorded in ``runs/signoff.csv``. Setup reads +2.97 ps at SS and
hold +6.00 ps at FF, the worst register clock-pin slew 38.0 ps at TT (at most
60), and IR drop 2.70% on VDD and 2.06% on VSS. ``rtl`` notes that 4 of its
24,275 compare points (``u_scheduler.blocks_dropped[1]`` to ``[3]`` and one
more) rest on its 20,000 random cycles.

``lock`` read N/A here because the clone lay outside the project's
workspace, with no locked copy beside it to compare with. ``signoff run
signoff/salalah_pc.toml --only lock --out build/signoff/lock`` in the
working checkout passed (2 of 2 items) at commit 8f04d28, with the
records of this release not yet committed.

The project's own checks pass on the same final database, the clock-tree
check among them (``clk`` spread 45.6 ps at SS and 30.9 ps at FF against the
specification's 50 ps), and so do the scan shift simulation and the views'
read-back (`Run v14 <v14.rst>`_, section Own checks). The cell count,
77,152 from synthesis, stays over the plan's estimate of about 50,000,
which ``size`` accepts (README, targets table).
