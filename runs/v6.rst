Run v6: clock tree to its target, drain write ports by parity, slew margin
==========================================================================

Run v6 is ``make signoff`` on a clean checkout of commit 784867d (flow and
RTL, ``RF_ENTRIES`` = 28) with an empty build folder, on a machine of 15
cores; it is the release run (`Release 1.0 <release_1_0.rst>`_). It takes
on what run v5 left (`Run v5 <v5.rst>`_):

.. list-table::
   :header-rows: 1

   * - Left by v5
     - Cause
     - Change in v6
   * - ``clk`` spread 61.5 ps at SS and 57.2 ps at FF after the tree, against
       the specification's 50 ps; 3,186 hold buffers, most on scan hops
     - clock gates clustered within 168 um behind delay buffers, leaves of
       unequal load, scan hops between distant leaves
     - gate clusters within 30 um (``CTS_ARGS``), early leaves padded with a
       buffer, chains reordered by leaf after the tree
       (``flow/scripts/post_cts.tcl``, ``flow/scripts/scan_reorder.tcl``;
       `Clock tree of run v5 <clock_tree_v5.rst>`_)
   * - 505 nets held constant, 16 of them register-file write selects of 36
       loads
     - the drain's write address bits that are constant per port
     - the drain's two write ports split by queue parity (RTL commit 36373df,
       `Drain write ports by queue parity <regfile_drain_parity.rst>`_)
   * - 36 ``scan_en`` pins over the slew limit after global routing, 75 pins
       on three nets after detailed routing
     - ``repair_design`` left no margin for the extracted wire, and ran
       only before the last hold repair
     - ``SLEW_MARGIN`` = 20 in every ``repair_design``, and the slew repair
       again after global routing (``flow/scripts/post_global_route.tcl``)
   * - the ECO that inserted buffers sent the incremental detailed route
       into 915,452 violations
     - not found
     - the ECO swaps cells for their RVT twins, so nothing is rerouted

The machine of this run has 15 cores and was faster than the one of runs v4
and v5: the whole flow took 1 hour 49 minutes.

Synthesis to the tree
---------------------

Synthesis took 2 minutes 33 seconds and gave 76,859 cells (v5: 77,570; the
drain's split write ports took about 570 off the register file), and the
floorplan 76,705 instances. Global placement took 3 minutes 48 seconds.

The tree stage took 4 minutes 15 seconds. The builder clustered the 36 clock
gates within 30 um (``CTS_ARGS``) and needed 7 delay buffers (v5: 19). The
padding and the reorder in ``post_cts.tcl``::

    Leaf padding: 216 buffers, clk sinks 364.6 to 417.2 ps late (52.7 apart), 204.0 to 249.2 ps early (45.2 apart)
    Scan reorder: hops between leaves 3893 to 862, hop length 29487 to 23701 um, 32 scan buffers removed

Setup repair after the tree ended at +0.04 ps. Hold repair found 1,672
endpoints (v5: 3,297) and added 195 hold buffers (v5: 1,848 by its own
count), leaving ``u_output/g_ready_copy[1].ready_flop`` 7.1 ps short of its
10 ps margin.

Slew on the tree's database, with placement parasitics, in a scratch
OpenROAD session (``report_check_types -max_slew -max_capacitance``), one
session a corner::

    corner SS: 0 pins over max slew, 0 over max capacitance
    corner TT: 0 pins over max slew, 0 over max capacitance
    corner FF: 0 pins over max slew, 0 over max capacitance

Global routing
--------------

Global routing with its repair took 8 minutes 32 seconds, with no overflow
(M2 39.7%, M3 34.7%, M4 27.2%, M5 11.5%, M6 10.8%, M7 1.9%) and 670,049 um.
The flow's repair with the 20% margin added 8 buffers on 4 nets before
routing and 25 on 15 nets after it; setup repair ended at +0.05 ps and hold
repair at its margin after 172 hold buffers. The slew repair before routing
found 179 nets held constant (v5: 505) and added nothing on them; the one
after routing added 2 buffers on one net::

    After global routing: 0 pins over max slew, 0 over max capacitance

The same scratch session on ``5_1_grt.odb`` with global-routing parasitics
read 0 pins over at SS, TT and FF.

Detailed routing and the ECO
----------------------------

Detailed routing took 1 hour 15 minutes on twelve threads (34.4 GB peak),
with 20,659, 2,612, 1,715, 74, 4, 3, 3 and 0 violations after its passes,
532,831 um of wire and 831,675 vias.

The ECO extracted the routed database::

    ECO timing before
    worst slack max 4.73
    worst slack min -2.57
    ECO before: 14 slew, 0 capacitance violations

and swapped 22 launch flops to RVT::

    ECO hold endpoints left under 5 ps at FF: 0
    ECO cells swapped for hold: 22
    worst slack min 5.14

The 14 slew pins are the far loads of one net, ``place11354`` (a
``BUFx10`` left by placement repair) driving the output stage's
``shift_position[0]`` to 123 loads. Its far loads read 244 ps at global
routing and 326 ps extracted, 33% more, where the margin allowed 25%.

Sign-off
--------

``signoff run signoff/salalah_pc.toml --record`` inside ``make signoff``::

    SIGNOFF FAIL salalah_pc (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack, clocks, rebuilt; open: electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Run v6
     - Cause
   * - ``slack``
     - setup +4.7 ps at SS, hold +5.1 ps at FF; fails only on its pending
       row, which nothing fails under any more
     - the ECO closed hold
   * - ``ir``
     - VSS 1.61%, VDD 2.34% (at most 3%); fails only on its pending row
     - the new grid (`Static IR drop of the new power grid <ir_grid.rst>`_)
   * - ``electrical``
     - 14 pins over at FF on the net above, worst 325.8 ps
     - the margin
   * - ``clocks``
     - clock-pin slew 81.7 ps at TT against 60 ps, 45 of 7,379 pins
     - leaf nets routed on M2 and M3 (below)
   * - ``routing``
     - 23,424 M2 minimum-area and 6,527 corner-spacing violations
     - the ECO wrote its database after ``extract_parasitics``, which drops
       the router's patch wires
   * - ``drc``
     - 30,719 V1 enclosures by M2 and 1,834 M2 and M3 corner spacings in
       the deck's sample of 100 windows
     - the same lost patches
   * - ``lvs``
     - 12 M2 shapes of the database missing from the GDS
     - not traced; run v7 shows whether it follows the patches
   * - ``rebuilt``
     - no committed views to compare
     - expected in this run: the views come from it
   * - ``rtl``, ``equiv``, ``gatesim``, ``bench``, ``mutants``, ``power``,
       ``grid``, ``macros`` and the rest
     - pass
     -

The ECO's sessions were split so that no database is written after an
extraction. Run on a copy of this run's routed database, the split ECO
swapped the same 22 cells, reached the same +5.14 ps and kept the router's
patches: the written database holds 143,311 patch rectangles in its nets,
where this run's final database held none.

Clock-pin slew
~~~~~~~~~~~~~~

A scratch session on the final database with sign-off's TT parasitics put the
45 pins on 12 leaf nets. Two are leaves that carry SRAM clock pins:
``clknet_leaf_89_clk_regs`` holds both of working SRAM 0's (``wclk`` and
``rclk``) and 16 registers, 58 fF of pins, and reaches 76.1 ps at its far
registers. The rest are the register file's gated leaves, 8 to 10 sinks
with 16 to 20 fF of wire, whose driver slew is 10 to 12 ps and whose far
sinks read 62 to 82 ps. The one leaf read in the final DEF,
``clknet_leaf_89_clk_regs``, runs on M2 and M3 between its sinks, with about
30 M2 to M3 vias and no wire above M4, while ``pre_cts.tcl`` sizes the tree
with M5's resistance. Global
routing of the tree's database with ``set_routing_layers -clock M5-M7``
moved that leaf's guides from M4 (30) and M5 (11) to M4 (18), M5 (31) and
M6 (13). Run v7 routed clock nets from M5 and put at most one SRAM clock
pin on a leaf; its global routing overflowed (`Run v7 <v7.rst>`_), and run
v8 keeps only the second change.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run v6
   * - Utilization
     - 54.9% (cells and macros over the core)
   * - SLVT share
     - 26.2% (20,638 of 78,722)
   * - ``clk`` at SS, registers min / mean / max
     - 341.3 / 367.6 / 419.1 ps; spread with the SRAMs 77.8 ps, over the
       50 ps target
   * - ``clk`` at FF
     - 225.4 / 241.2 / 271.2 ps; spread 45.8 ps, within the target
   * - SRAMs from the register mean
     - -10.5 to +25.1 ps (SS), -1.2 to +29.3 ps (FF)
   * - ``hclk`` skew
     - 13.4 ps (SS), 14.1 ps (FF)
   * - Register-file read, nine-cycle loop
     - pass
   * - Scan shift
     - 8 chains, 7,379 flops, pass
   * - Views read back
     - fail: the scan outputs' clock-to-output is 1.6 to 7.7 ps early in
       both models; every other arc within 1 ps or 0.5%
   * - Leakage at SS
     - 2.565 mW (cells 1.534, SRAMs 1.031 from typical-only Liberty)

At SS the latest registers are the register file's, on the slow gated
leaves above; at FF the spread meets the target.
