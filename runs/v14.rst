Run v14: the RTL mends at the ports, placed at a density of 0.48
================================================================

Run v14 is ``make signoff`` on a clean checkout of commit 8e1dda3 with an
empty build folder, on the machine of run v13 (15 cores, 47 GB, about 2.1
times slower than run v12's). Its RTL is that of run v13 (commit 535b460,
the three mends at the ports, ``RF_ENTRIES`` = 28), and its flow is run
v13's with one change: the placement density falls from 0.56 to 0.48
(commit 8e1dda3).

Why the density
---------------

In run v13 the standard cells took 36.5% of the free area (GPL-0019, the
minimum feasible density 0.37), yet the placer, aiming at 0.56, packed them
into part of the core, and in the register file the 10 um tiles held 55 to
74% of cell area once the tree and the hold repair had added theirs. All 18
tiles with the most violations after two passes of detailed routing lay
there (`Run v13 <v13.rst>`_), with the register file's data nets and its
entries' gated clocks on M2 to M5, and in run v12 the router's last four
passes (104 minutes) worked on one spot there. A lower target gives those
nets more room; since ``flow/scripts/macros.tcl`` sizes the register file's
gap between the working SRAMs at the same density, that gap widens from 29.5
to 34.4 um.

The tile maps below come from ``scripts/tile_cells.tcl`` and
``scripts/tile_map.py`` (commit dbf9d50) on the global-routing databases of
runs v13 and v14, x 50 to 170 um and y 80 to 150 um, the register file
and the working SRAMs (the columns at 100 and 140 um)::

    cell area, % of the tile          run v13                        run v14
      y\x   50  60  70  80  90 100 110 120 130 140    50  60  70  80  90 100 110 120 130 140
      140    1   0   4  28  36  29  31  48  56  51     5  50  53  55  50  57  56  52  43  43
      130    1   0  42  57  64   2  50  59  47   0    23  54  53  51  43   0  68  51  51   4
      120    1   0  58  56  65   2  55  68  42   0    28  53  45  68  41   0  47  49  52   3
      110    1   8  56  54  65   2  49  57  49   0    23  53  45  46  42   0  40  43  47   3
      100   19  53  64  57  59  23  49  50  46  20    38  54  56  53  53  18  43  43  47  20
       90   16  47  61  59  59  58  53  51  53  54    41  49  53  52  50  50  46  47  43  44

    fullest tiles of the core, % of cell area
      run v13: 74 71 68 67 65 65 64 64 63 63
      run v14: 68 68 67 63 63 57 56 56 56 55

The register file now spreads west into tiles that were empty, and most of
its tiles hold 41 to 56%. Two tiles stay at 68%: x 80 y 120, where all 28 of
the entries' clock gates stand with 32 BUFx24 tree buffers (61 clock cells
in 100 um2), and x 110 y 130 beside working SRAM 0's pins (42 clock cells,
34 leaf pads at the tree stage).

Synthesis to global routing
---------------------------

The run started at 12:43 on the machine's clock. Synthesis gave 77,160 cells in 6
minutes, the netlist of run v13 but for the clone's folder name in its
source attributes. The floorplan printed::

    Register file: 1068 um2 of cells, 34.4 um wide in a band 64.7 um high

and global placement reached its target in 373 seconds (run v13: 414). The
tree stage's lines::

    Clock gates split across macros: 15 copies added
    Wide leaves: 100 split, 100 twin buffers added
    Tree nets across macros: 8 buffers moved to a detour point, 4 detour repeaters added
    Leaf padding: 516 buffers, clk sinks 379.0 to 420.3 ps late (41.3 apart), 216.2 to 254.5 ps early (38.3 apart)
    [INFO RSZ-0032] Inserted 502 hold buffers.

Hold repair after the tree needed 502 buffers, against 1,778 in run v13:
the longer wires of the wider placement delay the short paths.

Global routing stopped at once, in the slew repair before the router::

    u_reset_sync/_8_/B                    320.00  375.71  -55.71 (VIOLATED)
    u_reset_sync/_9_/A2                   320.00  375.69  -55.69 (VIOLATED)
    Error: global_route.tcl, 121 slew repair left 2 pins over max slew and 0 over max capacitance

Both pins hang on ``test_mode``, which the flow SDC holds at 0. The wider
placement put the reset synchroniser near the north edge, some 220 um of
wire from the pin on the south edge, and no buffer stood on the net:
``buffer_ports`` skips an input under case analysis, and the slew repair's
own pass over constant nets took only nets driven by a cell. Commit dbf9d50
adds the nets of input ports held constant to that pass; the clone was
brought to it and ``make signoff`` started again, which reran global routing
alone (the stamps of the earlier stages matched). The slew repair then
buffered the net (2 buffers) and left 0 pins over. Global routing took 25
minutes; its lines::

    Leaf padding: 194 buffers, clk sinks 408.4 to 446.1 ps late (37.7 apart), 227.3 to 257.0 ps early (29.7 apart)
    [INFO RSZ-0032] Inserted 63 hold buffers.
    After global routing: 0 pins over max slew, 0 over max capacitance

No incremental route ended congested this time, so the fallback to a full
route was not needed. The padding after global routing added 194 pads
(run v13: 504). The setup repair after it ended with no endpoint under 0
(worst +0.04 ps, on ``u_output/u_stage0_gate/u_icg/SE``), against -6.7 ps
in run v13, and hold repair ended at +10.01 ps, its margin.

Detailed routing
----------------

Detailed routing started at 13:58 on twelve threads::

    pass   time (min)   violations after it   run v13 (time, violations)
       1       43.4          21,263             51, 21,984
       2       65.5           2,314             over 73, 2,935 (the diagnostic route v13d)
       3       48.3           1,527
       4       30.7              52
       5       34.0               5
       6        1.3               5
       7       12.3               0

Detailed routing took 3 hours 56 minutes (DRT-0267; 4 hours 2 minutes for
the stage), from 13:58 to 18:00, 35.3 GB at its peak, and ended with 0
violations, 565,734 um of wire and 825,097 vias. Run v12 took 4 hours 16
minutes on a machine 2.1 times faster; it left 1,873 violations after its
third pass, 168 after its fourth and 53 after its fifth, and took 28.6,
18.3, 8.0 and about 49 minutes more for the last 12. Run v14's fifth pass
used 43 minutes of processor time in its 34, so most of it ran on one
thread, on one spot, which was not read.

The ECO, stopped
----------------

The ECO stage stopped at once, on its swap session::

    [ERROR STA-0341] incomplete command at end of file.

Commit 620016f, which added the ECO's hold buffers, had dropped the end of
the apply step (``check_placement``, writing ``5_3_fillcell.odb``, ``exit``
and the block's closing brace), so ``flow/scripts/eco.tcl`` no longer
parsed. Its trial on the platform's gcd design had exercised the hold
buffers' script and not the committed ECO script as a whole. Commit f834439
puts the lines back; the clone was brought to it at 18:06 and ``make
signoff`` started again, and the stage stamps sent it straight to the ECO
on the routed database. Its lines (flow SDC, extracted parasitics at both
corners; slacks in ps)::

    ECO before: 0 slew, 0 capacitance violations
    ECO clock spread before: 50.6 ps at SS, 30.9 ps at FF, excess 107.1 ps
    ECO clock spread after 1 swaps: 45.6 ps at SS, 30.8 ps at FF, excess 0.0 ps
    ECO hold round 1: 3 endpoints under 5 ps at FF
    ECO hold endpoints left under 5 ps at FF: 0
    ECO setup endpoints left under 2 ps at SS: 0
    ECO cells swapped: 4

The swaps left no endpoint under the hold margin, so the hold buffers of
``flow/scripts/eco_hold_buffers.tcl`` had nothing to do and have still not
run on the block. The worst setup slack before the swaps read -4.17 ps
(the ECO's setup section leaves paths from the scan ports aside, which
sign-off holds); the worst hold slack at FF went from +3.91 to +5.92 ps.

Final database, views and sign-off
----------------------------------

The final stage wrote the GDS, and ``make views`` the hand-off views, by
18:29. ``signoff run signoff/salalah_pc.toml --record`` inside ``make
signoff`` then ran from about 18:30 to 19:07::

    FAIL  rebuilt      0 of 3 items passed, 0 s
            fail views/salalah_pc.lef: differs from build/views/salalah_pc.lef
    PASS  slack        36 of 36 items passed, 285 s
    PASS  clocks       16 of 16 items passed, 831 s
    PASS  ir           2 of 2 items passed, 1332 s
    PASS  drc          3 of 3 items passed, 1892 s
    PASS  rtl          7 of 7 items passed, 2015 s
    figures: bench_block_cycles=1847 bench_rf_entries=28 synth_cells=77152 die_area_um2=48038 core_area_um2=46048 cell_area_um2=10614 wire_length_um=5.6573e+05 power_mw=82.972 period_ns=1 setup_slack_ns=0.002972 hold_slack_ns=0.006002 ...
    SIGNOFF FAIL salalah_pc (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` compared release 1.1's committed views, which this run
replaces, and failed on nothing else. The slack items read, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (func)
     - Hold (func and shift)
   * - SS
     - +2.97, ``u_engine/u_regfile/read_data[72]`` to
       ``u_engine/g_multiplier[2].u_multiplier/sum_a[19]``
     - +23.2
   * - TT
     - +146.8
     - +14.3
   * - FF
     - +194.1
     - +6.00, ``u_engine/g_multiplier[1].u_multiplier/product_real[1]``
       to ``u_engine/g_multiplier[2].u_multiplier/imag_a[10]/SI``, a scan
       hop

Run v12 missed hold at FF by 5.84 ps. The other figures: clock-pin slew
38.0 ps at TT (0 of 7,431 pins over 60), port registers within 14.9 ps of
the mean arrival, worst slew 282 ps at FF against 320, IR drop 2.70% on
VDD and 2.06% on VSS at working SRAM 0 (82.97 mW at TT), and ``rtl`` with 4
of 24,275 compare points resting on its 20,000 random cycles.

Own checks
----------

All pass on the final database::

    UTILIZATION CHECK PASS: utilization 55.0% against 54% (cells and macros over the core)
    SLVT CHECK PASS: SLVT 26.1% of cells (20922 of 80241), cap 35%
    clk spread, registers and SRAMs  45.6 ps, within the target of 50 ps     (SS)
    clk spread, registers and SRAMs  30.9 ps, within the target of 50 ps     (FF)
    REGFILE READ CHECK PASS: each of the 144 operand flops is one register stage from the 5 address flops of its port
    LOOP CHECK PASS: 30 pass changes at 9 cycles (0 held for the drain), 3 with the headroom set by the last write
    SCAN SHIFT PASS: 8 chains, 7431 flops, 2124 cycles of each clock
    CHECK VIEWS PASS
    Leakage at SS: standard cells 1.579 mW, SRAM macros 1.031 mW (typical-only Liberty), total 2.610 mW

The `clk` registers arrive at 352.2 to 397.8 ps at SS, and the SRAM clock
pins at -15.5 to +11.9 ps from the register mean. The views' read-back
puts every arc within 1 ps or 0.5% of the database, the scan outputs'
clock-to-output within 0.60 ps. ``make signoff`` ended at 19:13.

The release run on this build, with the views committed, is recorded in
`Release 1.2 <release_1_2.rst>`_.
