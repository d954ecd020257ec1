Run v4: spread placement, fewer hold buffers, M2 kept for pin access
=====================================================================

Run v4 is the flow of commit 72ecd21 on the RTL of commit 9b7195b
(``RF_ENTRIES`` = 28), rebuilt from synthesis on an empty build folder. Its
synthesis netlist is the same as v3's (77,499 cells). It changes four things
against v3, each aimed at one cause of v3's detailed-routing violations
(`Run v3 <v3.rst>`_):

.. list-table::
   :header-rows: 1

   * - Setting
     - v3
     - v4
     - Why
   * - ``PLACE_DENSITY``
     - 0.62
     - 0.56
     - v3 packed the logic into the middle of the core and left two corners
       empty
   * - ``HOLD_SLACK_MARGIN``
     - 20 ps
     - 10 ps
     - v3's hold repair added about 12,000 buffers, most on scan hops
   * - Hold buffers
     - barred (the platform bars every ``*xp*`` cell)
     - ``HB1xp67`` to ``HB4xp67`` freed for the hold repair after the tree
       only (``flow/scripts/post_cts.tcl``)
     - one hold buffer gives a scan hop the delay of several ``BUFx2``
   * - Global-route capacity
     - 0.25 on every layer
     - M2 0.6, M3 0.45, M4 0.2, M5 to M7 0.15 (``pre_global_route.tcl``)
     - v3's router met most violations on M2 and M3 around cell pins, while
       M5 to M7 were under 11% used

Detailed routing also runs on twelve threads (eight before) and stops after
32 iterations.

Placement
---------

At 0.56 the placer spreads the logic further west and south than v3 did, but
the south-east corner east of the SRAM row and the north-west corner stay
nearly empty: the logic that drives the output pins on the east edge and the
SRAMs along the south edge pulls toward the middle.

Clock tree and repair
---------------------

The tree step (``4_1_cts``) took 9 minutes 48 seconds. Every SRAM clock pin
hung on an ungated register leaf 4.4 to 16.1 um away. After the tree, with
the flow SDC (``scan_en`` free), both corners loaded and placement
parasitics:

* setup: -14.7 ps, at ``u_engine/u_datapath_gate/u_icg/SE``, a ``scan_en``
  path that sign-off holds by case analysis; repair left two endpoints
  failing, with -16.1 ps of endpoint TNS;
* hold: 3,323 endpoints below the 10 ps margin before repair, most on scan
  hops (worst -64.6 ps at a scan ``SI``); repair added 2,801 hold buffers,
  almost all ``HB4xp67``, against about 12,000 ``BUFx2`` in v3, and left one
  endpoint, ``u_output/g_ready_copy[3].ready_flop`` (the ``out_ready`` input),
  at -16.9 ps against the margin, since more delay there would fail its
  setup.

Global routing
--------------

Global routing with its repair took 21 minutes 33 seconds. The router needed
seven extra iterations to clear overflow under the lower M2 and M3 capacity,
and ended with none:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Demand (v4)
     - 172,945
     - 277,281
     - 248,055
     - 142,539
     - 102,377
     - 15,323
   * - Usage of the derated capacity (v4)
     - 39.6%
     - 35.6%
     - 27.8%
     - 12.5%
     - 11.5%
     - 1.6%
   * - Usage (v3, at 0.25 everywhere)
     - 30.1%
     - 28.4%
     - 19.4%
     - 8.7%
     - 10.3%
     - 1.9%

Wire length was 693,974 um (v3 691,552 um). The repair after global routing
ended with setup met in the flow (+0.05 ps at
``u_engine/g_multiplier[2].u_multiplier/sum_a[19]``, the ``scan_en`` paths
aside) and hold met with its 10 ps margin after 613 more hold buffers. The
database then held 86,554 cells, 5,458 of them taps, 3,126 ``HB4xp67`` and
3,791 ``BUFx2``.

Sign-off's ``structure``, ``equiv`` and ``crossings`` passed on this
database's netlist (``signoff run`` with ``files.odb`` on ``5_1_grt.odb``),
and ``rtl`` on the floorplan's netlist gave the same 98 differences in its
random runs as on v3 (``signoff/pending``).

Detailed routing
----------------

The first pass took 34 minutes on twelve threads (v3: 50 minutes on eight)
and ended with 20,649 violations (v3: 31,012)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    279      0    306      0     22      0     18      0
    EOL                  0    767      0    104      0    157      0     27      0      7      0      2
    Metal Spacing      147    323      0    910      0    449      0    214      0     40      0      3
    Recheck             16   4372      0   2397      0    569      0    134      0     13      0      1
    Short                0    906     14    190      6    361     24    242      1     54      2      5
    eolKeepOut           0   6189      0    383      0    823      0    141      0     24      0      6

The later passes converged::

    pass   violations   minutes
    0      20,649       33.9
    1       2,271       46.1
    2       1,539       31.2
    3          24       17.1
    4           1        3.1
    5           1        0.0
    6           0        1.6

Detailed routing took 2 hours 13 minutes in all (2 hours 20 minutes for the
stage, 33.2 GB peak) and ended with no violation, 552,149 um of wire (M2
94,698, M3 165,864, M4 145,377, M5 78,421, M6 58,712, M7 9,073; nothing on
M1, M8 or M9) and 833,108 vias. ``check_antennas`` found no violation, so no
diode was inserted.

Final database, GDS and hand-off views
--------------------------------------

Fill, the final report and the GDS merge took 9 minutes (``6_1_fill``,
``6_report``, ``6_1_merge``). ``make views`` then wrote the LEF, netlist,
both SPEF files, the SS and FF Liberty (each in a session of its own, from the
SDC without ``set_driving_cell``) and the SDC to ``build/views``; these are
build results and are not committed. The routed picture in the README is
``runs/v4_routed.png``.

Sign-off
--------

``signoff run signoff/salalah_pc.toml --record --out build/signoff/full -j
10`` on the final database and GDS took 33 minutes and ended
``SIGNOFF FAIL``: 24 checks passed, ``ir``, ``slack`` and ``electrical``
failed, ``rtl`` is open on its pending row, and ``frozen``, ``antenna`` (the
kit has no antenna rules), ``rebuilt``, ``levels``, ``faults`` and
``record`` (written, not compared) had nothing to judge. Its figures are in
``runs/signoff.csv``::

    PASS  lock, placement, design, size, structure, bench, coverage, grid,
          equiv, parasitics, corners, crossings, lvs, exceptions,
          constrained, clocks, sdc, macros, power, gatesim, routing,
          mutants, drc, goals
    FAIL  electrical   slew/func|shift/SS|TT|FF: 643 pins over at SS; worst
                       u_engine/u_regfile/_08798_/A2 1.029 ns (at most 0.32)
    FAIL  slack        hold/func/FF and hold/shift/FF: -0.000469 ns,
                       u_engine/slot_data_6[24]$_DFF_P_/QN to
                       u_engine/g_work[0].u_work/u_macro/wdata_in[24];
                       1 of 16419 endpoints
    FAIL  ir           drop/VSS 4.5343 % (at most 3), drop/VDD 3.5881 %,
                       both at u_engine/g_work[0].u_work/u_macro
    OPEN  rtl          random: 97 differences in 64 random runs
    figures: setup_slack_ns=0.006188 hold_slack_ns=-0.000469
             power_mw=81.633 cell_area_um2=10613 wire_length_um=5.5215e+05

``drc`` ran the kit's deck on 100 of the die's 496 windows (sign-off's
sample) and passed; 39,543 markers in 18 rules that stock blocks also break
were not judged by it. ``lvs`` traced the GDS's metal and vias to the cells'
pins, since the kit has no LVS deck. ``clocks`` passed, so the registers at
the ports lie near the mean clock arrival.

Worst paths by mode
~~~~~~~~~~~~~~~~~~~

From sign-off's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` (slack in
ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - func, SS
     - +0.0062, ``u_engine/u_regfile/read_data[2]`` to
       ``u_engine/u_butterfly/result_real[8]``
     - +0.0059, ``u_output/slot_b[3]`` to
       ``u_output/g_fifo_entry[3].stored_beat[39]``
   * - func, FF
     - +0.1529, ``u_output/g_ready_copy[3].ready_flop`` to ``out_data[25]``
     - -0.0005, ``u_engine/slot_data_6[24]`` to working SRAM 0's
       ``wdata_in[24]``
   * - shift, SS
     - +2.6964, ``scan_in[4]`` to ``u_osb/read_beam[1]``
     - +0.0059, as in func
   * - shift, FF
     - +2.8071, ``scan_in[0]`` to ``u_ddc/older[25]``
     - -0.0005, as in func

Setup is met at every corner in both modes on the extracted layout, 6.2 ps
to spare at SS, where the flow saw 0.05 ps at global routing.

The misses
~~~~~~~~~~

* Slew: 21 nets carry the 643 pins. Sixteen are the register file's write
  selects, each a single x1 gate (``NAND2x1``, ``AND3x1``, ``OR3x1`` and the
  like) driving 36 to 40 loads spread over about 45 x 50 um; one is a
  ``BUFx10`` from placement repair with 110 loads. ``_02085_`` carries 46 fF
  of extracted wire and 11 to 19 fF of pins. The flow's ``repair_design``
  at global routing, with its estimated parasitics, found only 6 slew
  violations, so its estimate falls short of extraction on such nets; an
  OpenSTA session on the final database with the flow's SPEF also reports 643
  pins over. The estimate is not the whole cause: in an OpenROAD session on
  ``4_cts.odb`` with placement parasitics and the slow corner alone,
  ``report_check_types -max_slew`` showed 586 pins over (903 ps on the
  write-select loads, 50 to 57 fF on ``_02085_``), and ``repair_design``
  visited every net and repaired none of them; with ``set_max_transition
  320`` on the design it still repaired none, and with ``set_max_fanout 20``
  it buffered 866 nets and left 805 pins over. The ASAP7 Liberty gives input
  pins a 320 ps limit and output pins only the 4,000 ps default, which may be
  what ``repair_design`` judges; this was not confirmed. These sessions were
  scratch runs and changed no database.
* Hold: one endpoint, 0.47 ps short at FF. The flow repaired hold to its
  10 ps margin with global-route parasitics; extraction took the rest.
* IR drop: both rails fail at working SRAM 0, in the middle of the core.
  Sign-off's ``ir/VSS.voltage.csv`` puts the worst nodes at the two working
  SRAMs' supply pins (31.7 and 29.8 mV on VSS, at x = 106.0 and 145.1 um,
  y = 122.4 um) and then at clock buffers and tap cells of the register file
  between them (27.9 mV at x = 113.1 um), the densest logic of the core. The
  grid there is the core's (M5 and M6 at a 5.4 um pitch, M7 and M8 at 20 um,
  M9 at 40 um) and its feed points are those of the first floorplan; this
  reading is all that was done, and no change to the grid has been tried.

Each stands in ``signoff/pending``. The first two are for an ECO on the
routed database (``repair_design`` and a hold buffer with the extracted
parasitics, then an incremental route), and the flow should repair slew
with a margin; none of these has been run.

Own checks on the final database
--------------------------------

``make own-checks`` and ``make scan-check`` on ``6_final.odb`` all pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Utilization
     - 55.0%: cells 10,613.1 um\ :sup:`2` (81,088 cells), macros
       14,694.4 um\ :sup:`2`, core 46,047.7 um\ :sup:`2`
   * - SLVT share
     - 26.2% (21,241 of 81,088)
   * - Clock tree, slow corner
     - ``clk`` registers 401.8 / 430.2 / 501.9 ps (min, mean, max), skew
       100.1 ps, 635 tree buffers; SRAM clock pins -11.0 to +37.3 ps from
       the register mean; ``hclk`` skew 14.8 ps
   * - Clock tree, fast corner
     - ``clk`` registers 253.3 / 282.7 / 331.9 ps, skew 78.6 ps; SRAM clock
       pins -9.5 to +28.8 ps from the mean; ``hclk`` skew 17.6 ps
   * - Register-file read
     - each of the 144 operand flops is one register stage from the 5
       address flops of its port
   * - Nine-cycle loop (RTL)
     - 30 pass changes at 9 cycles
   * - Scan shift
     - ``SCAN SHIFT PASS: 8 chains, 7379 flops, 2110 cycles of each clock``
       (also on the globally routed database)
