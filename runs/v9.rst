Run v9: release 1.1
===================

Run v9 is ``make signoff`` on a clean checkout of commit 4aff5dd (RTL of
commit 36373df, ``RF_ENTRIES`` = 28) with an empty build folder, on the
machine of runs v6 to v8 (15 cores), and is the run of release 1.1
(`Release 1.1 <release_1_1.rst>`_). Its flow is run v8's (`Run v8
<v8.rst>`_) with these changes, each from run v8's reports:

.. list-table::
   :header-rows: 1

   * - Miss in v8
     - Cause
     - Change in v9
   * - ``clocks``: 55 register clock pins of 9 gated leaves of the register
       file over 60 ps at TT, worst 72.9 ps
     - the leaf buffers stood on working SRAM 0's west edge and their sinks
       east of it, so the leaf wires ran round the SRAM
     - leaves with sinks across a macro are mended after the tree: the
       buffer moves to its sinks, or a copy of it drives the sinks across
   * - the spectrum store's leaf at 57.6 ps extracted, 64.0 ps at global
       routing
     - the SRAM clock pin, 16.9 um from the leaf buffer, loads the leaf as
       much as about 40 register pins
     - each SRAM clock pin on a buffer of its own, a copy of its nearest
       leaf's buffer
   * - own check: ``clk`` spread 54.9 ps extracted against the 50 ps target
     - the padding read 47.8 ps on placement parasitics
     - the padding aims 8 ps inside the target, pads registers that the
       tree builder hangs on an inner net, and has six rounds
   * - die 308.88 x 154.44 um, not the frozen outline
     - the floorplan script sized the die from the synthesised area
     - the frozen 309.96 x 154.98 um is set, the formula only checks it

The trials that decided these changes, and a first start of run v9 that was
stopped in global routing for its padding, are in `Clock-pin slew: leaves
across macros (trials before run v9) <clock_slew_v9.rst>`_.

Synthesis to global routing
---------------------------

The run started at 21:20 on the machine's clock and reached the final
database and GDS at 23:41. Synthesis took 2 minutes 54 seconds (76,851
cells, as in v8), global placement 3 minutes 17 seconds. The floorplan
script printed::

    Outline: cells 9966 um2 (flops as scan flops), macros 14694 um2, 53.6% of the frozen core of 46048 um2 (154.44 um high at 54%)
    Outline: die 309.96 x 154.98 um, core inset 2.16 um

The tree stage took 3 minutes 18 seconds::

    Leaves across macros: 1 buffers moved, 49 twin buffers added
    Leaf padding: 190 buffers, clk sinks 356.0 to 397.7 ps late (41.7 apart), 199.7 to 235.9 ps early (36.2 apart)
    Scan reorder: hops between leaves 3896 to 923, hop length 31204 to 22626 um, 44 scan buffers removed

Setup repair after the tree left one endpoint at -11.6 ps,
``u_engine/u_datapath_gate/u_icg/SE``, on a path from ``scan_en``, which
only the flow times (sign-off holds ``scan_en`` in both modes). Hold repair
found 1,614 endpoints and added 1,696 hold buffers (v8: 1,281), and left
``u_output/g_ready_copy[4].ready_flop`` short of its 10 ps margin. Where the
tree's hold buffers lead is in the trials' record.

Global routing with its repair took 9 minutes 46 seconds and ended with no
overflow after 5 extra iterations (M2 39.4%, M3 34.6%, M4 28.1%, M5 12.0%,
M6 11.4%, M7 2.0%) and 687,331 um. Setup repair found 730 endpoints and
ended at +0.005 ps, hold repair added 461 hold buffers, and the slew repair
after routing left::

    After global routing: 0 pins over max slew, 0 over max capacitance

Detailed routing
----------------

Detailed routing took 1 hour 50 minutes on twelve threads (33.7 GB peak;
v8: 1 hour 15 minutes), with 21,176, 2,591, 1,879, 172, 108, 51, 28, 28 and
0 violations after its passes, 545,572 um of wire (M2 94,335, M3 162,333,
M4 146,858, M5 74,438, M6 58,189, M7 9,419) and 828,846 vias. From the
fifth pass on, the violations all lay between x = 93.9 and 96.8 um and
y = 116.0 and 122.5 um, west of working SRAM 0: there the clock gates of
the register file's 28 entries and a column of their BUFx24 tree buffers
stand on every row at x = 97.04 um, against the SRAM's halo, and the
copies that now drive the sinks across the SRAM take their input from the
nets there. Each of those passes took 7 to 15 minutes on one or two
threads.

Timing ECO
----------

The three ECO sessions took 4 minutes (lines from their logs)::

    worst slack max -15.35
    worst slack min -8.01
    ECO hold round 1: 64 endpoints under 5 ps at FF
    ECO hold round 1: 60 cells swapped to RVT
    ECO hold round 2: 9 endpoints under 5 ps at FF
    ECO hold round 2: 6 cells swapped to RVT
    ECO hold round 3: 5 endpoints under 5 ps at FF
    ECO hold round 3: 0 cells swapped to RVT
    ECO hold endpoints left under 5 ps at FF: 5
    ECO cells swapped for hold: 66
    ECO setup: u_engine/slot_data_6\[24\]$_DFF_P_ to SDFHx1_ASAP7_75t_SL for u_engine/u_block_scale/point_maximum[13]$_DFF_P_/D, -15.32 to 8.12 ps
    ECO setup: u_engine/u_regfile/read_data\[55\]$_DFFE_PP_ to SDFHx1_ASAP7_75t_SL for u_engine/g_multiplier[1].u_multiplier/sum_a[19]$_DFF_P_/D, -0.50 to 13.63 ps
    ECO cells swapped for setup: 2
    ECO cells swapped: 68
    ECO timing after
    worst slack max 8.12
    worst slack min -0.43
    ECO after: 0 slew, 0 capacitance violations

The ECO touched 68 cells and moved no wire. Most of its hold swaps were on
working SRAM 0's write data (``slot_data_6`` flops to RVT). Its own report
ends at -0.43 ps of hold on one endpoint, ``u_ddc/long_word[23]/SI``, the
first flop of scan chain 1, reached from ``scan_in[1]`` through two buffers
that it had already swapped to RVT. Sign-off, which reads the port budget
from a reference register of its own, gives that endpoint +3.2 ps (its FF
timing in mode ``func``) and the block +2.4 ps. In a copy of the routed
database (trial x9e), an ECO that also swaps the capturing flop to RVT when
no path cell can take a twin ended at +2.39 ps by its own report, with 69
swaps; that change is not in the flow, since sign-off passes without it.

Sign-off
--------

``signoff run signoff/salalah_pc.toml --record`` inside ``make signoff``,
on the final database::

    SIGNOFF FAIL salalah_pc (not signed off): 26 passed; failed: clocks, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
    FAIL  clocks       16 of 17 items passed, 382 s
            fail pending/slew/*: nothing fails under the pending row salalah_pc:clocks:slew/*: remove the row

``clocks`` failed only on its pending row, which nothing failed under any
more, and ``rebuilt`` on the views that the run itself writes; both were
settled before the release run (`Release 1.1 <release_1_1.rst>`_).

.. list-table::
   :header-rows: 1

   * - Check
     - Run v9 (tool's lines)
     - Run v8
   * - ``slack``
     - ``setup/func/SS pass 0.008117 ns``, ``u_engine/slot_data_6[24]`` to
       ``u_engine/u_block_scale/point_maximum[13]``; ``hold/func/FF pass
       0.002391 ns``, ``u_engine/slot_data_6[47]`` to working SRAM 0's
       ``wdata_in[47]``
     - +5.7 ps, +5.0 ps
   * - ``clocks``
     - ``slew/func/TT pass 52.594 ps (at most 60),
       u_engine/u_regfile/g_entry[8].value[3]$_DFF_P_/CLK; 0 of 7379 pins
       over``; port skew at most 25.3 ps (``clk``, FF; 50 allowed)
     - 72.9 ps, 55 pins over
   * - ``electrical``
     - ``slew/func/SS pass 0 pins over; worst
       u_engine/u_regfile/_11950_/A 0.2776 ns``, 0 pins at TT and FF
     - 0 pins
   * - ``ir``
     - ``drop/VDD pass 2.194 %``, ``drop/VSS pass 1.6234 %``, both at
       working SRAM 1
     - 2.16%, 1.61%
   * - ``routing``, ``drc``, ``lvs``
     - 6, 3 and 7 items; ``gds/wires pass 0 wires, vias or pins of the
       database are missing from the GDS``; the deck on 100 of the die's
       496 windows (sign-off's sample)
     - the same
   * - ``goals``
     - ``die_area_um2 pass 48038 (at most 48100)``
     - 47,703
   * - ``power``
     - ``total pass 81.7 mW on the run test=workload, mode func, corner TT``
     - 81.1 mW
   * - ``rtl``, ``bench``, ``coverage``, ``mutants``
     - 0 differences in 64 random runs; 16 of 16; lines 99.0%, branches
       98.4%; 28 of 30 and 20 of 20
     - the same

Own checks
----------

From ``make signoff``, on the final database::

    UTILIZATION CHECK PASS: utilization 54.6% against 54% (cells and macros over the core)
    SLVT CHECK PASS: SLVT 26.0% of cells (20622 of 79172), cap 35%
    clk registers   7156 pins  min  331.1  mean  362.5  max  445.0  skew  113.9 ps
    clk SRAMs         10 pins  min  343.8  mean  365.9  max  396.7  skew   53.0 ps
    clk spread, registers and SRAMs  113.9 ps, over the target of 50 ps
    CLOCK TREE CHECK FAIL: 1 failures at the slow corner
    clk registers   7156 pins  min  214.7  mean  240.2  max  305.3  skew   90.6 ps
    clk SRAMs         10 pins  min  231.3  mean  251.9  max  281.9  skew   50.6 ps
    clk spread, registers and SRAMs  90.6 ps, over the target of 50 ps
    CLOCK TREE CHECK FAIL: 1 failures at the fast corner
    REGFILE READ CHECK PASS: each of the 144 operand flops is one register stage from the 5 address flops of its port
    LOOP CHECK PASS: 30 pass changes at 9 cycles (0 held for the drain), 3 with the headroom set by the last write
    OWN CHECKS FAIL: clock-tree
    SCAN SHIFT PASS: 8 chains, 7379 flops, 2110 cycles of each clock
    CHECK VIEWS FAIL: 27 problems
    Leakage at SS: standard cells 1.537 mW, SRAM macros 1.031 mW (typical-only Liberty), total 2.568 mW

The 27 problems of the views' read-back are all clock-to-output arcs of the
scan outputs, 2.1 to 7.7 ps earlier in the models than in the database, the
known limitation of run v8 (Salalah-PC integration notes, section Known
limitations).

The ``clk`` spread is a miss, and a worse one than run v8's 54.9 ps. The
latest registers are on the register file's gated trees. The latest of all,
``u_engine/u_regfile/g_entry[21].value[6]`` at 445.0 ps (a scratch session
with sign-off's SS parasitics), takes its clock through two stages that the
placement estimate did not foresee::

     10   23.2   29.9   93.6  272.0 ^ clkbuf_leaf_0_clk/Y (BUFx24_ASAP7_75t_L)
      1    3.2   51.9   54.1  326.1 ^ u_engine/u_regfile/g_entry[21].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
      4   26.7   22.8   39.9  366.0 ^ clkbuf_0_u_engine/u_regfile/g_entry[21].gated_clk/Y (BUFx24_ASAP7_75t_L)
      8   17.9   23.5   70.3  436.3 ^ clkbuf_2_2_0_u_engine/u_regfile/g_entry[21].gated_clk/Y (BUFx24_ASAP7_75t_L)

(fanout, capacitance in fF, slew, delay and arrival in ps): 93.6 ps into the
leaf that feeds ten of the register file's clock gates, and 70.3 ps into a
leaf of entry 21, where a BUFx24 stage is 25 to 40 ps elsewhere. Both nets
start in the crowded column west of working SRAM 0 where detailed routing
spent its last passes, and their extracted wires are much slower than the
tree stage's placement estimate (the padding read the latest sink at
397.7 ps). Sign-off's timing, slew and port-skew checks pass on these
arrivals; the spread is a target of the specification's, set for margin.
Where the time goes, from the final database: ``clkbuf_1_0_0_clk`` stands
at (156.1, 122.8) um, east of working SRAM 1, and drives the three buffers
that feed the register file's clock gates, at (95.4 to 97.0, 117.7 to
121.2) um, west of working SRAM 0. Its net crosses both SRAMs' band
(y = 103.7 to 137.3 um), which blocks M1 to M4, and its global route
(``route.guide``) climbs to M7 at x = 97 um, runs north round both SRAMs
and then east on M4 at y = 146 um from x = 101 to 144 um: about twice the
straight distance, much of it on M4. It is the same fault as the leaves
across macros, on an inner net of the tree, which the mend after the tree
does not treat (it treats leaves only). Run v8's tree had no such net
(its gate leaves were fed from x = 153 to 163 um at y = 122 um through
other buffers).

The same scratch session on ``5_1_grt.odb`` with global-routing parasitics
already reads those stages at 90.7 and 77.4 ps and the latest register at
475.2 ps, so the spread can be judged at global routing; the trials before
run v9 judged clock slew there, not the spread. Next to try: the mend for
every net of the tree, not only leaves, and the ``clk`` spread read at
global routing before detailed routing starts.
