Static IR drop of the new power grid
====================================

Run v4 failed sign-off's ``ir`` check with 4.53% of the supply on VSS and
3.59% on VDD, against the specification's 3%, both worst at working SRAM 0
(``u_engine/g_work[0].u_work/u_macro``). Run v5 is built with a new grid: M7
straps of 0.544 um every 5.4 um, and M8 and M9 straps of 1.8 um every 8 um
for each net, where v4 had M7 and M8 at 20 um and M9 at 40 um. We measured
both grids with sign-off's own check on the same cells, moved the feed points
onto the new straps, and broke the drop down by layer to see where the rest
of it sits. The aim is 2.7% on each rail.

How the grids were compared
---------------------------

Sign-off can't judge a placed database. Its ``ir`` check takes its power
from the ``power`` check, and that needs parasitics extracted from routed
wires. With ``files.odb`` on v4's and on v5's ``3_3_place_gp.odb``, ``signoff
run ... --only ir`` stopped both times, v5's with::

    ERROR ir           0 of 1 items passed, 512 s
            error run: extraction found no routed net; see .../parasitics/SS.log

No setting gives the check its power in another way, so we took v4's routed
database (``6_final.odb``) instead. In a scratch OpenROAD session its grid
was removed with ``pdngen -ripup`` and built again, once with v4's
``pdn.tcl`` and once with the new one, and ``signoff run --only ir`` judged
each copy. The two copies have the same cells and signal wires, and
sign-off's power came to 81.63 and 81.64 mW. The rebuilt old grid has v4's
shape and via counts on every layer and gave exactly v4's sign-off figures,
so the rebuild changes nothing else.

v5's floorplan has the same M7 to M9 straps and the same V5 to V8 via counts
as the rebuilt v4 copy. Its working SRAMs sit 0.216 um further apart (x 101.628
and 141.156 um), and each still has the same core M5 straps over it: one of
each net on SRAM 0 (x 105.06 um for VSS, 105.25 um for VDD) and two on SRAM 1.

Feed points
-----------

The new M9 straps are 1.8 um wide and lie at 3.16 + 8k um (VSS) and
7.16 + 8k um (VDD). The configuration's feed points, at 12.16 + 40k um and
32.16 + 40k um, were set for the old straps and now lie 0.1 um past the edge
of the nearest strap of their net, so none of the 60 was on a wire. They
have moved 1 um west onto the strap centre lines:

.. list-table::
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
     - Points
   * - VSS
     - 11.16 + 40k, k = 0 to 7
     - 17.22 + 40j, j = 0 to 3
     - 32
   * - VDD
     - 31.16 + 40k, k = 0 to 6
     - 17.22 + 40j, j = 0 to 3
     - 28

Each rail keeps one point for each bump on a 40 um lattice, with VDD 20 um
east of VSS, and these lists are now under ``[power]`` in the sign-off
configuration. A scratch script checked every point against the straps of
the v5 floorplan and of the rebuilt copy, and it flagged all 60 old points
on the new grid.

Results
-------

.. list-table:: Sign-off ``ir``, typical corner
   :header-rows: 1

   * - Rail
     - v4 routed database, old grid
     - v4 routed database, new grid
   * - VSS
     - 4.53%, 31.7 mV
     - 2.04%, 14.3 mV
   * - VDD
     - 3.59%, 25.1 mV
     - 2.58%, 18.0 mV
   * - Power
     - 81.63 mW
     - 81.64 mW

Sign-off's lines for the old grid, and its items for the new grid from
``report.json``::

    FAIL  ir           0 of 2 items passed, 1194 s
            fail drop/VSS: 4.5343 % (at most 3), 31.7 mV at u_engine/g_work[0].u_work/u_macro (106.024, 122.4)
            fail drop/VDD: 3.5881 % (at most 3), 25.1 mV at u_engine/g_work[0].u_work/u_macro (106.024, 122.784)

    PASS  ir           2 of 2 items passed, 1165 s
            drop/VSS: 2.0407 % (at most 3), 14.3 mV at u_engine/g_work[0].u_work/u_macro (106.024, 122.4)
            drop/VDD: 2.5759 % (at most 3), 18 mV at u_engine/g_work[0].u_work/u_macro (106.024, 122.784)

Both rails now meet the 2.7% aim on v4's cells, VDD by 0.12 points (0.85 mV).

Drop by layer
-------------

Sign-off's ``ir/NET.voltage.csv`` holds only instance pins, and
``NET.current.csv`` gives currents without resistances, so the drop by layer
came from OpenROAD's own grid analysis in a scratch session. It was given the
same inputs (instance power from sign-off's ``power/instances.tsv`` plus the
specification's macro power, the layer resistances and the feed points),
``write_pg_spice`` wrote its network, and a sparse solve of that network gave
the voltage of every node. This is an analysis of the grid, not a sign-off
figure: the verdicts above are sign-off's.

Highest drop on each level within 25 um of SRAM 0's pin at (106.0, 122.4) um,
in mV (the feed points are at 0):

.. list-table::
   :header-rows: 1

   * - Level
     - VSS, old grid
     - VSS, new grid
     - VDD, old grid
     - VDD, new grid
   * - M9
     - 14.21
     - 5.38
     - 6.89
     - 9.03
   * - M8
     - 21.11
     - 5.43
     - 9.44
     - 9.06
   * - M7
     - 23.90
     - 6.14
     - 11.53
     - 9.78
   * - M6
     - 26.82
     - 8.59
     - 20.39
     - 12.82
   * - M5
     - 30.45
     - 12.95
     - 24.08
     - 16.87
   * - SRAM 0 (M4 stripes and pin)
     - 31.74
     - 14.28
     - 25.11
     - 18.03
   * - M2 rails
     - 27.82
     - 9.80
     - 18.22
     - 14.37
   * - Cells (M1 pins)
     - 27.86
     - 9.84
     - 18.26
     - 14.41

Net current through each via level within the same 25 um, in mA:

.. list-table::
   :header-rows: 1

   * - Via level
     - VSS, old grid
     - VSS, new grid
     - VDD, old grid
     - VDD, new grid
   * - V8 (M8 to M9)
     - 5.41
     - 6.97
     - 8.32
     - 10.36
   * - V7
     - 9.70
     - 10.93
     - 8.91
     - 12.26
   * - V6
     - 10.84
     - 12.27
     - 11.04
     - 12.52
   * - V5
     - 11.54
     - 12.64
     - 11.74
     - 12.86
   * - V4
     - 12.73
     - 12.98
     - 12.67
     - 13.09
   * - V1
     - 2.38
     - 2.47
     - 2.36
     - 2.50

Over the whole die each of V4 to V8 carries all 116.6 mA of a rail, and V1
to V3 the cells' 40.1 mA. SRAM 0 alone draws 10.8 mA on each rail.

With the old grid, 21 of VSS's 31.7 mV were spent by M8. In sign-off's
network, the piece of M9 strap that holds a feed point joins the rest of the
grid only at the next M8 crossing of its net to the north. None of the feed
points read had a resistor to a crossing on the south side.
VSS's M8 straps (7.16 + 20k um) passed 10 um north of the feed rows, so each
VSS feed current first ran 9 um along a 1.6 um strap, which gave 13.2 mV at
the crossing north of (132.16, 97.22) um. VDD's M8 straps (17.16 + 20k um)
ran through the feed rows, and VDD had lost only 9.4 mV by M8. Its worst
step was on M6 instead (8.9 mV), because its M7 straps, at x 97.16 and
117.16 um, lay 9 and 11 um either side of SRAM 0.

With the new grid, the steps from M9 down to M7 take under 1 mV near SRAM 0
on either rail. What is left sits in two places:

* At the feed points. The next VDD crossing north of each feed row is 5.9 um
  away (23.16 + 40j um) and VSS's is 1.9 um away (19.16 + 40j um). So up to
  5.9 mV is lost along M9 at a VDD feed point, against 1.1 mV at a VSS one,
  and that is most of VDD's 9.0 mV at M9.
* In SRAM 0's own supply. From M7 down to its pin it loses 8.1 mV (VSS) and
  8.3 mV (VDD), half of it on M5. Only one M5 strap of each net crosses the
  8.36 um wide macro, so the whole 10.8 mA of a rail goes through one 0.12 um
  strap and its V4 and V5 cuts. SRAM 1 has two of each and stays lower.

Margin
------

No change is needed for the 2.7% aim on these cells. v5's cells and power
differ from v4's, though, and VDD has 0.85 mV in hand, so we tried two
changes on copies of the same database, rebuilt and judged in the same way.

.. list-table:: Sign-off ``ir`` on the v4 routed database
   :header-rows: 1

   * - Grid
     - VSS
     - VDD
     - Worst point
   * - New grid
     - 2.04%
     - 2.58%
     - SRAM 0 on both rails
   * - New grid with M5 straps over every SRAM, 0.12 um every 1.08 um for
       each net in the SRAM grid, joined to M4 and M6
     - 1.44%
     - 2.10%
     - ``u_engine/u_regfile/delaybuf_11_clk`` (113.13, 124.74) on both rails
   * - New grid with the M8 offset at 3.06 um, so that VDD's M8 crossings
       lie on the feed rows
     - 2.30%
     - 1.81%
     - SRAM 0 on both rails
   * - Both changes
     - 1.72%
     - 1.28%
     - the register-file cell above (VSS), ``clkload72`` at (87.43, 84.51)
       (VDD)

With M5 straps over the SRAMs, SRAM 0 falls to 8.4 mV (VSS) and 12.2 mV (VDD)
in our solve, and sign-off's worst point moves to the register file's cells beside
it, where the M2 followpins take 3.4 to 3.9 mV below M5. The straps would
take about 29% of the M5 tracks over each SRAM. Moving the M8 offset costs no
tracks. It puts VDD's crossings on the feed rows and VSS's 4 um north of
them, so VDD gains 5.4 mV and VSS loses 1.8 mV. If v5's sign-off reads VDD
above 2.7%, the SRAM straps come first.

Not run or estimated
--------------------

* Sign-off on a placed database, v4's or v5's, which stops for want of
  routed wires (above). v5's own figure waits for its routed database.
* The layer breakdown comes from our scratch session and solve, not from
  sign-off.
* The changes were not routed, and their effect on routing, DRC and timing
  was not checked. pdngen warned that it could not place 109 V4 vias on VDD at
  the spectrum SRAM (x 226.7 um) and removed seven M2 to M5 stacks at
  y 51.035 um.
* Each bump is a single feed point, as the configuration states. A bump pad
  that covers several straps was not modelled.
* Current density was not judged, since ASAP7 gives no limits.
* The rip-up, probe, solve and source-check scripts ran in a scratch folder
  and are not in the repository.
