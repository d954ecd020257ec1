Run v12: main's flow to sign-off
================================

Run v12 is ``make signoff`` on a clean checkout of commit d3f7220 (RTL of
commit 36373df, ``RF_ENTRIES`` = 28) with an empty build folder, on a
machine of the same size (15 cores, 47 GB). Its flow is run v11's (`Run v11
<v11.rst>`_) with the fallback of commit f0c31eb: an incremental global
route that ends congested is followed by a full global route. Commit
d3f7220 only renames the flow variant to v12. This is the first run of the
flow with the halved wide leaves and the ECO's clock section through
detailed routing, the ECO and sign-off.

Synthesis to global routing
---------------------------

The run started at 14:52 on the machine's clock; a CI run of commit
d3f7220 ran beside it from 15:05 to 15:16. Up to the end of global routing
it repeated run v11 and trial v11b line for line, as a run at a fixed
thread count does: 76,851 cells from synthesis, and the tree stage's lines::

    Clock gates split across macros: 28 copies added
    Wide leaves: 67 split, 67 twin buffers added
    Tree nets across macros: 3 buffers moved to a detour point, 6 detour repeaters added
    Leaf padding: 628 buffers, clk sinks 369.1 to 411.1 ps late (42.0 apart), 211.6 to 249.5 ps early (37.9 apart)
    [INFO RSZ-0032] Inserted 1692 hold buffers.

and in global routing::

    Leaf padding: 977 buffers, clk sinks 446.1 to 484.0 ps late (38.0 apart), 248.5 to 281.1 ps early (32.6 apart)
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Incremental global route ended congested (GRT-0116); routing every net again
    Full global route after the incremental one: no overflow
    After global routing: 0 pins over max slew, 0 over max capacitance

The setup repair after the padding ended at -22.7 ps on
``u_engine/u_datapath_gate/u_icg/SE`` (the clock gate's ``scan_en`` input,
which sign-off holds), and hold repair added 277 and 183 buffers. Times:
synthesis 2 minutes 37 seconds, the tree 4 minutes 19 seconds, global
routing 20 minutes 18 seconds (trial v11b's 46 minutes ran beside other
work).

Detailed routing
----------------

Detailed routing took 4 hours 16 minutes on twelve threads (40.2 GB peak;
run v10: 2 hours 28 minutes), from 15:28 to 19:46, and left 22,139, 2,967,
1,873, 168, 53, 12, 7, 7 and 0 violations after its nine passes, which
took 23.7, 43.0, 39.9, 27.3, 14.2, 28.6, 18.3, 8.0 and about 49 minutes.
The second and third passes were the slowest of the first five, as in run
v10; the sixth to ninth worked on one spot, the sixth and seventh on one
thread. It ended with 549,848 um of wire and 837,948 vias. The router's report
after its fifth pass names the 12 violations left then::

    violation type: Short
        srcs: net:u_engine/u_regfile/net9301 net:clkpad_grt_41315638
        bbox = (120.6940, 128.7000) - (120.7310, 128.7180) on Layer M2
    violation type: Metal Spacing
        srcs: net:clkpad_29212643 net:clkpad_grt_31215537
        bbox = (120.5170, 128.3760) - (120.6010, 128.4000) on Layer M4
    violation type: Metal Spacing
        srcs: net:clkpad_38812739 net:clkpad_grt_37115596
        bbox = (118.8950, 121.0860) - (118.9190, 121.1040) on Layer M2
    ...

Eleven of the twelve lie in the register file at x 118.9 to 121.5 um, y
118.5 to 128.7 um, the very gcells that global routing's incremental route
left over by one track (GRT-0116, `Run v11 <v11.rst>`_), and most involve
a leaf pad, from the tree stage (``clkpad_...``) or from the padding after
global routing (``clkpad_grt_...``), beside the register file's own data
nets and the supply rails. The padding places each pad beside its leaf's
driver, so a spot where several gated leaves of the register file meet
gathers pads from both rounds in a few gcells that were full before.

Timing ECO
----------

The ECO stage first stopped on its first rejected clock swap::

    ECO clock spread before: 61.2 ps at SS, 43.0 ps at FF, excess 2871.3 ps
    [ERROR STA-0116] lib_cell must be a single lib cell.

With the slow and fast libraries loaded, the name of the cell's old master
matched one library cell in each, and the swap back was given both.
Commit 8b535ce takes the first, as the hold and setup sections already
did. ``make signoff`` was then started again in the same clone, brought to
8b535ce at 19:52; the stage stamps saw no change in the inputs of the
stages before the ECO, so it reran the ECO and everything after it on run
v12's routed database. The ECO's lines (flow SDC, extracted parasitics at
both corners; slacks in ps)::

    ECO timing before
    worst slack max -41.22
    worst slack min -13.89
    ECO clock spread before: 61.2 ps at SS, 43.0 ps at FF, excess 2871.3 ps
    ECO clock: clkbuf_leaf_2_clk_twin BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL (140 sinks), spread 55.9 / 43.0 ps, excess 1677.4 ps
    ECO clock: clkbuf_detour_4 BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL (140 sinks), spread 52.6 / 42.9 ps, excess 1288.8 ps
    ECO clock: clkbuf_1_1_0_clk_regs BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL (1664 sinks), spread 51.6 / 41.8 ps, excess 924.3 ps
    ECO clock: delaybuf_2_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL (481 sinks), spread 48.3 / 41.8 ps, excess 76.5 ps
    ECO clock: clkbuf_2_2_0_clk_regs BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL (615 sinks), spread 47.9 / 40.5 ps, excess 25.7 ps
    ECO clock: clkbuf_0_u_engine\/u_regfile\/g_entry\[26\].gated_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL (30 sinks), spread 47.0 / 40.5 ps, excess 11.1 ps
    ECO clock: clkbuf_leaf_6_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL (264 sinks), spread 46.5 / 40.5 ps, excess 1.8 ps
    ECO clock: clkbuf_0_u_engine\/u_regfile\/g_entry\[14\].gated_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL (26 sinks), spread 45.7 / 40.5 ps, excess 0.0 ps
    ECO clock spread after 8 swaps: 45.7 ps at SS, 40.5 ps at FF, excess 0.0 ps
    ECO hold round 1: 24 endpoints under 5 ps at FF
    ECO hold round 1: 24 cells swapped to RVT
    ECO hold round 2: 3 endpoints under 5 ps at FF
    ECO hold round 2: 1 cells swapped to RVT
    ECO hold round 3: 2 endpoints under 5 ps at FF
    ECO hold round 3: 0 cells swapped to RVT
    ECO hold endpoints left under 5 ps at FF: 2
    ECO setup round 1: 0 endpoints under 2 ps at SS
    ECO swap list: 33 cells in .../5_eco_swaps.txt
    ECO timing after
    worst slack max -40.25
    worst slack min -5.84

The extracted spread, 61.2 ps at SS, stood 3.4 ps above the 57.8 ps that
the scratch reading of trial v11b gave on global-routing parasitics, and
43.0 ps at FF against 41.0. Eight swaps of clock buffers to SLVT, all
above the late sinks, took it to 45.7 ps at SS and 40.5 ps at FF by the
ECO's own reading. The worst setup slack of -40.25 ps is on the flow's
timing of the clock gates' ``scan_en`` inputs, which sign-off holds; the
flow's SDC leaves ``scan_en`` free. Hold is not closed: 25 cells went to
RVT for hold (13 of them on scan hops, the rest mostly working SRAMs'
write data), and two endpoints stay under the ECO's 5 ps margin at FF, one
of them missed::

    u_scheduler/long_lp_q[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  294.58  288.74   -5.84 (VIOLATED)
    u_engine/u_regfile/g_entry[20].value[34]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  286.38  288.41    2.03 (MET)

The first is a scan hop from ``u_engine/slot_data_6[63]``, a register of
the engine, to the scheduler (-13.89 ps before the ECO), whose launch flop
is already RVT after round 1, so the ECO, which only swaps cells for twins
of another threshold voltage, has nothing left to swap on it. A hold
buffer on that hop needs a new cell and routing, which this ECO does not
do (`Run v5 <v5.rst>`_).

Sign-off
--------

``signoff run signoff/salalah_pc.toml --record`` inside ``make signoff``
(the second start), on the final database, from 20:05 to 20:25::

    FAIL  rebuilt      1 of 3 items passed, 0 s
            fail views/salalah_pc_ss.lib: 1245 entries differ from build/views/salalah_pc_ss.lib: ...
            fail views/salalah_pc_ff.lib: 1248 entries differ from build/views/salalah_pc_ff.lib: ...
    FAIL  slack        34 of 36 items passed, 153 s
            fail hold/func/FF: -0.005843 ns (at least 0), u_engine/slot_data_6[63]$_DFF_P_/QN to u_scheduler/long_lp_q[3]$_DFF_P_/SI; 2 of 16447 endpoints miss, by 0.005882 ns in all
            fail hold/shift/FF: -0.005843 ns (at least 0), u_engine/slot_data_6[63]$_DFF_P_/QN to u_scheduler/long_lp_q[3]$_DFF_P_/SI; 2 of 16447 endpoints miss, by 0.005882 ns in all
    PASS  clocks       16 of 16 items passed, 442 s
    SIGNOFF FAIL salalah_pc (not signed off): 26 passed; failed: slack, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` compares the committed views, which are release 1.1's (run
v9), with this run's, so it fails until a run's views are committed.
``slack`` fails on hold at FF: the scan hop that the ECO's report named,
by 5.84 ps, and a second endpoint by 0.04 ps (5.882 ps in all). Every
other check passes, ``clocks`` among them (the check that failed run
v10)::

    clocks pass slew/func/TT 55.868 ps (at most 60), u_engine/u_regfile/g_entry[7].value[7]$_DFF_P_/CLK; 0 of 7379 pins over
    clocks pass port_skew/func/SS/clk 0.018319 ns (at most 0.05), ...; 0 of 417 port registers over
    slack pass setup/func/SS 0.014999 ns (at least 0), u_engine/u_regfile/read_data[36]$_DFFE_PP_/QN to u_engine/g_multiplier[1].u_multiplier/sum_a[19]$_DFF_P_/D
    slack pass hold/func/SS 0.012801 ns (at least 0), u_engine/u_drain/drain_info[38]$_DFFE_PP_/QN to u_output/start_info[38]$_DFF_P_/D
    electrical pass slew/func/SS 0 pins over; worst u_engine/u_control/_2087_/A 0.2748 ns (at most 0.32)
    ir pass drop/VSS 1.6416 % (at most 3), 11.5 mV at u_engine/g_work[1].u_work/u_macro (144.472, 122.4)
    ir pass drop/VDD 2.2281 % (at most 3), 15.6 mV at u_engine/g_work[1].u_work/u_macro (144.472, 122.784)
    power pass total 83.83 mW on the run test=workload, mode func, corner TT
    figures: ... synth_cells=76851 die_area_um2=48038 core_area_um2=46048 cell_area_um2=10639 wire_length_um=5.4985e+05 power_mw=83.833 period_ns=1 setup_slack_ns=0.014999 hold_slack_ns=-0.005843 ...

``rtl`` passes with one compare point of 24,119 left to its random runs,
``u_scheduler.blocks_dropped[1]`` (run v9: two points).

Own checks
----------

``make own-checks`` on the final database::

    clk registers   7156 pins  min  390.6  mean  421.4  max  436.3  skew   45.7 ps
    clk SRAMs         10 pins  min  401.8  mean  419.5  max  433.3  skew   31.6 ps
    clk spread, registers and SRAMs  45.7 ps, within the target of 50 ps
    CLOCK TREE CHECK PASS: figures reported, clk spread within target at the slow corner
    clk registers   7156 pins  min  259.4  mean  273.5  max  296.2  skew   36.8 ps
    clk spread, registers and SRAMs  36.8 ps, within the target of 50 ps
    CLOCK TREE CHECK PASS: figures reported, clk spread within target at the fast corner
    UTILIZATION CHECK PASS: utilization 55.0% against 54% (cells and macros over the core)
    SLVT CHECK PASS: SLVT 25.6% of cells (20683 of 80742), cap 35%
    REGFILE READ CHECK PASS: each of the 144 operand flops is one register stage from the 5 address flops of its port

The ``clk`` spread meets the specification's 50 ps target at both corners
for the first time: 45.7 ps at SS and 36.8 ps at FF (release 1.1: 113.9
and 90.6 ps; run v10: 55.7 and 55.2 ps), with the registers' insertion
delay at 390.6 to 436.3 ps at SS and the SRAM clock pins -19.6 to +12.0 ps
from the register mean. The fourth attempt (halved wide leaves and the
ECO's clock swaps on the extracted tree) closes it.

``make scan-check`` passed (8 chains, 7,379 flops, every flop in place),
``make check-views`` passed (``CHECK VIEWS PASS``; scan outputs within
0.60 ps), and ``make leakage`` read::

    Leakage at SS: standard cells 1.583 mW, SRAM macros 1.031 mW (typical-only Liberty), total 2.614 mW

The views check's own timing of the netlist with the fast SPEF in mode
``shift`` read its worst hold at +5.13 ps, where sign-off reads -5.84 ps
at FF on the scan hop above; the two were not compared path by path.
The pictures of the final database are ``v12_floorplan.png`` (``make
floorplan-picture``: macros, cells by unit, pins) and ``v12_routed.png``
(``scripts/layout_picture.py`` on the final DEF).

Not released, and what is next
------------------------------

Run v12 is not released: sign-off fails on hold at FF, and its views were
not committed. Release 1.1 (run v9) stays the block's release. The hold
miss is the only failure of sign-off that the design has; every own check
passes on this run. Global routing's hold repair works to a 10 ps margin
on global-routing parasitics, and this scan hop read about 24 ps worse
once extracted (-13.89 ps before the ECO), which the ECO's threshold-voltage
swaps cannot make up once the path has no faster cell left. Sign-off's path
report at FF (mode ``func``) shows why::

    0.2331 ^ u_engine/slot_data_6[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.2657 v u_engine/slot_data_6[63]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    0.2881 v hold14326/Y (BUFx2_ASAP7_75t_R)
    0.2887 v u_scheduler/long_lp_q[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    0.2827 ^ u_scheduler/long_lp_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.2946   data required time
    -0.0058   slack (VIOLATED)

The hop launches from a leaf of the engine's gated datapath tree, behind
``u_engine/u_datapath_gate/u_icg`` and three leaf pads, and captures on a
leaf of the register tree, behind four leaf pads; the capture clock
arrives 49.6 ps after the launch clock on this path (early launch, late
capture), and the data path is one flop and one buffer, both RVT. A hold
buffer
inserted by the ECO on the routed database, with incremental global and
detailed routing, is the fix to build next; run v5's attempt at such an
ECO met 915,452 router violations in its first pass, whose cause was not
found. Nothing of that was tried in this run.
