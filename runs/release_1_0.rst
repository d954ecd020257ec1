Release 1.0
===========

Release 1.0 hands the block to chip integration: the committed LEF and SS
and FF Liberty in ``views/``, and the GDS, netlist, SPEF and SDC that ``make
views`` writes from the final database. It is run v8 (`Run v8 <v8.rst>`_),
and it is not signed off: sign-off's ``clocks`` check fails on the clock-pin
slew of the register file's gated leaves, which stands in
``signoff/pending``.

How it was made
---------------

#. ``make signoff`` on a clean clone of commit b4525d8, with ``build/`` a
   link to an empty folder, from 17:02 on the machine's clock. It built the
   block from synthesis through detailed routing, the ECO and the GDS by
   19:02. The ECO's extraction showed a functional setup path at -3.69 ps
   at SS, so that pass was stopped as its hand-off views began.
#. Commit c8861e3 gave the ECO setup swaps. The clone was brought to it, and
   ``make signoff`` ran again in it from 19:02 to 19:53: the stage stamps
   reran the ECO and everything after it, and nothing before it. It wrote
   the hand-off views, ran ``signoff run signoff/salalah_pc.toml --record``
   (``SIGNOFF FAIL``: clocks, and the two items below), the own checks, the
   scan shift simulation, the read-back of the views and the leakage report.
#. The LEF and both Liberty files that it wrote were copied into ``views/``,
   as ``make views-commit`` does, with ``runs/signoff.csv`` as that run
   recorded it and ``signoff/pending`` brought up to its result (the slew
   row removed, since ``electrical`` passed; a row added for the clock-pin
   slew), in commit b4a7a65. No file that the flow reads differs between
   c8861e3 and b4a7a65.
#. In the same clone, brought to b4a7a65, ``signoff run
   signoff/salalah_pc.toml --release`` judged the same build.

The sign-off run inside ``make signoff``
----------------------------------------

::

    SIGNOFF FAIL salalah_pc (not signed off): 25 passed; failed: clocks, electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
    FAIL  electrical   13 of 14 items passed, 168 s
            fail pending/slew/*: nothing fails under the pending row salalah_pc:electrical:slew/*: remove the row
    FAIL  clocks       14 of 16 items passed, 441 s
            fail slew/func/TT: 72.948 ps (at most 60), u_engine/u_regfile/g_entry[20].value[21]$_DFF_P_/CLK; 55 of 7379 pins over
            fail slew/shift/TT: 72.948 ps (at most 60), u_engine/u_regfile/g_entry[20].value[21]$_DFF_P_/CLK; 55 of 7379 pins over

``rebuilt`` had no committed views to compare with, since they come from this
run, and ``electrical`` failed only on its pending row.

The release run
---------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 48 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  bench        16 of 16 items passed, 121 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  coverage     3 of 3 items passed, 153 s
    PASS  crossings    10 of 10 items passed, 177 s
    PASS  parasitics   3 of 3 items passed, 185 s
    PASS  electrical   13 of 13 items passed, 186 s
    PASS  slack        36 of 36 items passed, 192 s
    PASS  corners      11 of 11 items passed, 194 s
    PASS  grid         7 of 7 items passed, 217 s
    PASS  lvs          7 of 7 items passed, 322 s
    FAIL  clocks       14 of 16 items passed, 526 s
    PASS  exceptions   3 of 3 items passed, 526 s
    PASS  constrained  19 of 19 items passed, 526 s
    PASS  sdc          21 of 21 items passed, 526 s
    PASS  power        4 of 4 items passed, 642 s
    PASS  routing      6 of 6 items passed, 818 s
    PASS  gatesim      24 of 24 items passed, 827 s
    PASS  ir           2 of 2 items passed, 862 s
    PASS  macros       19 of 19 items passed, 869 s
    PASS  mutants      2 of 2 items passed, 1071 s
    PASS  drc          3 of 3 items passed, 1081 s
    PASS  rtl          7 of 7 items passed, 1178 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL salalah_pc (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, levels, faults

The release run ends ``SIGNOFF FAIL`` with 28 checks passed and one failed,
``clocks``, on its two clock-slew items (72.948 ps at TT against 60 ps, 55 of
7,379 register clock pins, in both modes). With ``--release`` the pending
row does not make the verdict open. ``rebuilt`` found the committed LEF and
both Liberty files equal to those the build wrote, and ``record`` found the
main figures within 2% of ``runs/signoff.csv``: the same build, judged
again, gave the same setup (+5.667 ps), hold (+5.048 ps), IR drop (2.163%),
power (81.14 mW) and clock slew (72.948 ps).

``lock`` read N/A here (its line is left out above) because the clone lay
outside the project's workspace, with no locked copy beside it to compare
with. ``signoff run
--only lock`` in the working checkout passed (2 of 2 items) at commit
2e6dbf7.

Own checks
----------

From ``make signoff``'s second pass, on the final database::

    UTILIZATION CHECK PASS: utilization 54.8% against 54% (cells and macros over the core)
    SLVT CHECK PASS: SLVT 26.2% of cells (20601 of 78566), cap 35%
    clk registers   7156 pins  min  332.9  mean  356.6  max  387.8  skew   54.9 ps
    clk SRAMs         10 pins  min  357.0  mean  367.7  max  378.5  skew   21.5 ps
    clk spread, registers and SRAMs  54.9 ps, over the target of 50 ps
    CLOCK TREE CHECK FAIL: 1 failures at the slow corner
    clk registers   7156 pins  min  216.5  mean  234.6  max  271.4  skew   54.9 ps
    clk SRAMs         10 pins  min  238.9  mean  248.0  max  257.3  skew   18.4 ps
    clk spread, registers and SRAMs  54.9 ps, over the target of 50 ps
    CLOCK TREE CHECK FAIL: 1 failures at the fast corner
    REGFILE READ CHECK PASS: each of the 144 operand flops is one register stage from the 5 address flops of its port
    LOOP CHECK PASS: 30 pass changes at 9 cycles (0 held for the drain), 3 with the headroom set by the last write
    OWN CHECKS FAIL: clock-tree
    SCAN SHIFT PASS: 8 chains, 7379 flops, 2110 cycles of each clock
    CHECK VIEWS FAIL: 25 problems
    Leakage at SS: standard cells 1.531 mW, SRAM macros 1.031 mW (typical-only Liberty), total 2.562 mW

The 25 problems of the views' read-back are all clock-to-output arcs of the
scan outputs, 1.6 to 8.5 ps earlier in the models than in the database
(Salalah-PC integration notes, section Known limitations). The LEF's pins,
obstructions and supply pins, the netlist and SPEF of each corner and the SDC
of each mode read back without a problem, and every other arc agrees within
1 ps or 0.5%.
