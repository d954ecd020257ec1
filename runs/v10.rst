Run v10: not released
=====================

Run v10 is ``make signoff`` on a clean checkout of commit 9b79086 (RTL of
commit 36373df, ``RF_ENTRIES`` = 28) with an empty build folder, on the
machine of runs v6 to v9 (15 cores). Its sign-off run fails ``clocks`` on
the clock-pin slew, so it is not released: release 1.1 (run v9) stays the
block's release, and the flow on main went back to release 1.1's in commit
d21bf43. Its flow is run v9's (`Run v9
<v9.rst>`_) with these changes, each from run v9's reports:

.. list-table::
   :header-rows: 1

   * - Miss in v9
     - Cause
     - Change in v10
   * - own check: ``clk`` spread 113.9 ps at SS and 90.6 ps at FF
       extracted, against the 50 ps target
     - the register file's clock gates stood west of working SRAM 0 with
       their registers on both sides of it, and an inner net of the tree
       ran across both working SRAMs; the padding read placement estimates
       that took those wires as straight lines
     - clock gates split across macros before the tree; every tree net
       with loads across a macro driven from a point past its edge; delay
       buffers above the latest sink removed; the SRAM clock pins padded;
       the leaves padded again on global-routing parasitics, 12 ps inside
       the target, with setup and hold repaired after it
   * - ``make check-views``: the scan outputs' clock-to-output arcs 2.1 to
       7.7 ps early in both models
     - the scan outputs' last buffers stood 22 to 148 um from their pins
     - each output port's buffer moved to its pin before the tree
   * - (none; seen in trial x10d) the pre-route slew check read 336 ps on
       one tree net at the platform's clock estimate
     - the platform estimates clock wires at about 2.5 times M5's
       resistance
     - the pre-route check estimates clock wires with M5's resistance, as
       the tree was sized

The trials that decided these changes are in `Clock tree spread: clock gates
and tree nets across macros (trials before run v10) <clock_tree_v10.rst>`_.

Synthesis to global routing
---------------------------

The run started at 02:19 on the machine's clock. Synthesis took 2 minutes 41
seconds (76,851 cells, as in v9) and global placement 4 minutes 20 seconds,
both as in run v9 up to the placed database, which the trials had used. The
tree stage took 4 minutes 16 seconds and repeated trial x10e's lines::

    Clock gates split across macros: 28 copies added
    Output buffers moved to their pins: 61
    Leaves across macros: 0 buffers moved, 6 twin buffers added
    Tree nets across macros: 18 buffers moved to a detour point, 0 detour repeaters added
    Delay buffer delaybuf_5_clk removed above the latest clk sink u_engine/u_regfile/g_entry[6].value[23]$_DFF_P_/CLK (417.0 ps late)
    Leaf padding: 403 buffers, clk sinks 363.2 to 404.9 ps late (41.7 apart), 205.7 to 243.5 ps early (37.8 apart)
    Scan reorder: hops between leaves 3773 to 868, hop length 31180 to 23868 um, 44 scan buffers removed

Hold repair after the tree found 1,758 endpoints and added 1,778 hold
buffers (v9: 1,696). Global routing with its repair and the new padding took
15 minutes 54 seconds and repeated trial x10g: no overflow after 3 extra
iterations (M2 38.7%, M3 33.6%, M4 27.4%, M5 12.2%, M6 12.2%, M7 2.3%),
683,847 um, setup repair at +0.257 ps and 198 hold buffers, then::

    Leaf padding: 480 buffers, clk sinks 406.7 to 446.4 ps late (39.7 apart), 229.7 to 264.0 ps early (34.3 apart)

and, after it, setup repair at +0.026 ps, 140 more hold buffers, and::

    After global routing: 0 pins over max slew, 0 over max capacitance

Detailed routing
----------------

Detailed routing took 2 hours 28 minutes on twelve threads (40.3 GB peak;
v9: 1 hour 50 minutes), with 20,981, 2,956, 1,970, 238, 150, 75, 22, 3, 3
and 0 violations after its passes, which took 17.6, 26.9, 25.4, 18.1, 11.9,
10.0, 15.2, 8.2, 2.5 and 9.6 minutes. It ended with 545,529 um of wire (M2
93,149, M3 159,083, M4 144,067, M5 75,754, M6 62,748, M7 10,725) and
832,297 vias. The second and third passes took longest, on eight to ten
threads of the twelve; where their violations lay was not read (the router
writes no report between passes in this flow).

Timing ECO
----------

Lines from the three ECO sessions' logs::

    ECO timing before
    worst slack max 12.18
    worst slack min -1.27
    ECO hold round 1: 14 endpoints under 5 ps at FF
    ECO hold round 1: 12 cells swapped to RVT
    ECO hold round 2: 0 endpoints under 5 ps at FF
    ECO hold endpoints left under 5 ps at FF: 0
    ECO cells swapped for hold: 12
    ECO setup round 1: 0 endpoints under 2 ps at SS
    ECO cells swapped for setup: 0
    ECO cells swapped: 12
    ECO timing after
    worst slack max 12.18
    worst slack min 5.16
    ECO after: 0 slew, 0 capacitance violations

The ECO touched 12 cells (v9: 68) and moved no wire: flops of the
spectrum-store reads (``u_osb/fs_data``) into the register file, working
SRAM 1's and bank 1's write data, and one scan hop. Its own report ends at
+5.16 ps of hold and +12.18 ps of setup (v9: -0.43 and +8.12).

Sign-off
--------

``signoff run signoff/salalah_pc.toml --record`` inside ``make signoff``,
on the final database::

    SIGNOFF FAIL salalah_pc (not signed off): 26 passed; failed: clocks, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
    FAIL  clocks       14 of 16 items passed, 408 s
            fail slew/func/TT: 90.634 ps (at most 60), u_ddc/sample_high[18]$_DFFE_PP_/CLK; 139 of 7379 pins over
            fail slew/shift/TT: 90.634 ps (at most 60), u_ddc/sample_high[18]$_DFFE_PP_/CLK; 139 of 7379 pins over

``rebuilt`` failed on the Liberty views, which come from this run and were
not committed. ``clocks`` failed on the clock-pin slew, a regression from run
v9 (52.6 ps, 0 pins over), and it comes from the new mend of tree nets across
macros. That rule moved the 7 far leaf buffers of ``clknet_4_2_0_clk_regs``,
whose driver stands east of bank 0 of the output store and whose registers
lie west of it, to the detour point past the bank's north edge::

    Tree net clknet_4_2_0_clk_regs: 7 of 13 loads across macros, 7 load buffers moved north of them at (43.0, 88.2)

It checked that the moved buffers' loads were clear of the macros, but not
how far they moved. On the final database ``clkbuf_leaf_200_clk_regs`` stands
at (43.0, 88.6) um and drives 19 registers at y = 34.4 to 38.5 um, some 50 um
south (``u_ddc/sample_high[18]`` among them). Global routing already showed
it: the clock-pin slew at TT on run v9's trial x10g, whose tree and global
route run v10 repeated exactly, read 100.0 ps on that leaf's net, and over
60 ps on ten more: ``clknet_sram_0`` (an SRAM clock pin's own buffer, 94.2
ps), five other leaves of the register tree (``clknet_leaf_0``, ``_3``,
``_4``, ``_5`` and ``_9_clk_regs``, 69.2 to 87.7 ps) and four gated leaves
of the register file (entries 25, 21 and 19, 60.7 to 72.1 ps). The trials before run v10 judged the spread
and Liberty's slew limit at global routing, not the clock-pin slew, which run
v9's trials had judged there.

.. list-table::
   :header-rows: 1

   * - Check
     - Run v10 (tool's lines)
     - Run v9
   * - ``slack``
     - ``setup/func/SS pass 0.012176 ns``,
       ``u_engine/u_regfile/read_data[36]`` to
       ``u_engine/g_multiplier[1].u_multiplier/sum_a[19]``; ``hold/func/FF
       pass 0.005159 ns``, ``u_ddc/short_word[192]`` to bank 1's
       ``wd_in[192]``
     - +8.1 ps, +2.4 ps
   * - ``clocks``
     - ``slew/func/TT fail 90.634 ps (at most 60)``, 139 of 7379 pins over;
       port skew at most 17.1 ps (``clk``, SS; 50 allowed)
     - 52.6 ps, 0 pins over; 25.3 ps
   * - ``electrical``
     - ``slew/func/SS pass 0 pins over; worst
       u_engine/u_regfile/_11716_/B 0.2723 ns``, 0 pins at TT and FF
     - 0 pins
   * - ``ir``
     - ``drop/VDD pass 2.2099 %``, ``drop/VSS pass 1.6327 %``, both at
       working SRAM 1
     - 2.19%, 1.62%
   * - ``routing``, ``drc``, ``lvs``
     - 6, 3 and 7 items pass; the deck on sign-off's sample of windows
     - the same
   * - ``power``
     - ``total pass 82.61 mW on the run test=workload, mode func, corner TT``
     - 81.7 mW
   * - ``size``
     - ``cells pass 71085 cells (at most 1.5e+05), buffers and ties aside``
     - the same synthesis
   * - ``rtl``, ``bench``, ``coverage``, ``mutants``
     - 7499 of 7501 registers' next states proved, 0 differences in 64
       random runs; 16 of 16; lines 99.0%, branches 98.4%; 28 of 30 and 20
       of 20
     - the same

Own checks
----------

From ``make signoff``, on the final database::

    UTILIZATION CHECK PASS: utilization 54.7% against 54% (cells and macros over the core)
    SLVT CHECK PASS: SLVT 25.9% of cells (20627 of 79767), cap 35%
    clk registers   7156 pins  min  364.9  mean  384.8  max  420.6  skew   55.7 ps
    clk SRAMs         10 pins  min  370.0  mean  382.4  max  390.9  skew   20.9 ps
    clk spread, registers and SRAMs  55.7 ps, over the target of 50 ps
    CLOCK TREE CHECK FAIL: 1 failures at the slow corner
    clk registers   7156 pins  min  231.4  mean  251.4  max  286.6  skew   55.2 ps
    clk SRAMs         10 pins  min  243.5  mean  256.1  max  270.0  skew   26.4 ps
    clk spread, registers and SRAMs  55.2 ps, over the target of 50 ps
    CLOCK TREE CHECK FAIL: 1 failures at the fast corner
    REGFILE READ CHECK PASS: each of the 144 operand flops is one register stage from the 5 address flops of its port
    LOOP CHECK PASS: 30 pass changes at 9 cycles (0 held for the drain), 3 with the headroom set by the last write
    OWN CHECKS FAIL: clock-tree
    SCAN SHIFT PASS: 8 chains, 7379 flops, 2110 cycles of each clock
    CHECK VIEWS PASS
    Leakage at SS: standard cells 1.549 mW, SRAM macros 1.031 mW (typical-only Liberty), total 2.580 mW

``make check-views`` passes, for the first time since run v8: with each
output port's buffer at its pin, the scan outputs' clock-to-output arcs
agree with the database within 0.60 ps at both corners (run v9: 2.1 to 7.7
ps early)::

    SS      scan output       16    -0.59 (scan_out[3] clock-to-output fall)     +34.66 (scan_out[2] clock-to-output rise)    +54.98 (scan_out[2])
    FF      scan output       16    -0.60 (scan_out[3] clock-to-output fall)     +21.94 (scan_out[2] clock-to-output fall)    +34.62 (scan_out[2])

The ``clk`` spread is still a miss, by 5.7 ps at SS and 5.2 ps at FF, against
113.9 and 90.6 ps in run v9 and 54.9 ps in run v8. With sign-off's SS
parasitics (the check's own extraction), the latest sink of each leaf
puts the tree's 498 leaves at::

    bin 360: 19 leaves
    bin 370: 130 leaves
    bin 380: 115 leaves
    bin 390: 178 leaves
    bin 400: 40 leaves
    bin 410: 15 leaves
    bin 420: 1 leaves

and the 15 latest (411.3 to 420.6 ps) are all gated leaves of the register
file (``clkbuf_1_0__f_...`` and ``clkbuf_1_1__f_...`` of entries 0, 3, 5,
9, 10, 17, 19, 21, 23, 25 and 27); the earliest (364.9 ps) is
``clkbuf_leaf_65_clk_regs``. Global routing had read those leaves at most
446.4 ps with the rest padded to within 39.7 ps; extracted, the spread grew
by 16.0 ps at SS and 18.8 ps at FF, against the 8.9 and 7.5 ps that run v9
showed and that the padding after global routing allowed for (12 ps). Each
of these leaves is reached through the entry's ``ICGx1`` clock gate, the
weakest of the library's gates, which drove its gated net with 45 to 71 ps
of slew in the trials. Not yet tried: a stronger clock gate on the register
file's entries, or a larger allowance for extraction in the padding after
global routing.

After run v10
-------------

Commit c70a89b limits how far the mend of tree nets moves a far buffer (20
um; otherwise it adds a repeater). Trial x10h, the tree stage and global
routing of that flow on run v9's placement, judged the clock-pin slew at TT
on global-routing parasitics as run v9's trials had (0 pins over for run v9,
129 for run v10, whose sign-off found 139)::

    108.4 clknet_1_0__leaf_u_engine/u_regfile/g_entry[21].gated_clk
     71.5 clknet_1_0__leaf_u_engine/u_regfile/g_entry[7].gated_clk
     70.9 clknet_1_0__leaf_u_engine/u_regfile/g_entry[11].gated_clk
    ...
    clock pins over 60 ps: 41

The register tree's leaves are clear, but the split gates' leaves are not:
the tree builder gives each split gated net of about 29 registers two
leaves, and entry 21's west leaf drives 16 registers spread over 24 x 49 um
(x 72.6 to 95.7 um, y 93.8 to 142.7 um). The spread at global routing was
38.6 ps at SS and 43.5 ps at FF. Since that flow would still fail sign-off,
commit d21bf43 returned the flow to release 1.1's, and run v10's changes
wait in commits 9b79086 and c70a89b for a fix of the split gates' leaves
(for example the tree builder's cluster diameter on gated nets, or a mend
of leaves whose sinks spread too far), judged at global routing on the
clock-pin slew, the spread and Liberty's slew limit together.
