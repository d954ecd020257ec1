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
  path that sign-off holds by case analysis; the two other endpoints left
  failing sum to -16.1 ps;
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
