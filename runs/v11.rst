Run v11: stopped at global routing
==================================

Run v11 is ``make signoff`` on a clean checkout of commit 30013dd (RTL of
commit 36373df, ``RF_ENTRIES`` = 28) with an empty build folder, on a new
machine of the same size (15 cores, 47 GB). It stopped in its
global-routing stage, so it has no routed database, no sign-off run and no
own checks. Release 1.1 (run v9) stays the block's release. Its flow is run
v10's (`Run v10 <v10.rst>`_) with the far-buffer limit of commit c70a89b and
these changes, from run v10's reports and the trials in `Clock tree spread
after run v10 <clock_tree_v11.rst>`_:

.. list-table::
   :header-rows: 1

   * - Miss in v10
     - Cause
     - Change in v11
   * - ``clocks``: the clock-pin slew at TT 90.6 ps on 139 of 7,379
       register clock pins; 41 pins over at global routing with the
       far-buffer limit (trial x10h)
     - the mend of tree nets moved leaf buffers far from their registers
       (limited by c70a89b), and the split gates' leaves spread over 48 to
       85 um
     - a leaf whose sinks span more than 40 um (half perimeter) is halved
       once after the tree, the second half driven by a twin of its buffer
   * - own check: ``clk`` spread 55.7 ps at SS and 55.2 ps at FF extracted,
       against the 50 ps target
     - global routing reads the register file's gated sinks some 13 ps
       later against the rest than extraction does, so the padding there
       cannot aim at the extracted spread
     - the timing ECO on the routed database first swaps clock-tree cells
       for twins of another threshold voltage, on extracted parasitics at
       both corners, to bring the spread to 46 ps

Synthesis to the tree
---------------------

The run started at 09:13 on the machine's clock, with a CI run of the same
commit beside it until 09:42, which slowed synthesis (7 minutes 38
seconds; run v10: 2 minutes 41 seconds) and global placement (10 minutes
12 seconds; run v10: 4 minutes 20 seconds). Synthesis gave 76,851 cells, as
in runs v9 and v10. The tree stage took 9 minutes 1 second and wrote::

    Clock gates split across macros: 28 copies added
    Output buffers moved to their pins: 61
    Leaves across macros: 0 buffers moved, 6 twin buffers added
    Wide leaves: 67 split, 67 twin buffers added
    Tree nets across macros: 3 buffers moved to a detour point, 6 detour repeaters added
    Delay buffers removed above the latest clk sink: 2
    Leaf padding: 628 buffers, clk sinks 369.1 to 411.1 ps late (42.0 apart), 211.6 to 249.5 ps early (37.9 apart)
    Scan reorder: hops between leaves 3781 to 968, hop length 31187 to 22395 um, 44 scan buffers removed

62 of the 67 wide leaves are gated leaves of the register file, split gates
and their side copies (``..._side1``), spanning 41.2 to 85.5 um (half
perimeter); the others are three leaves of the register tree (41.4 to 51.4
um) and two leaves of the output stage's start gate (58.2 and 98.3 um). Hold repair after the tree
added 1,692 buffers (run v10: 1,778), and its setup repair ended at -18.8 ps
on ``u_engine/u_datapath_gate/u_icg/SE``, the test enable of a clock gate,
a ``scan_en`` path that the flow times and sign-off holds.

Global routing: GRT-0116
------------------------

The stage's first, full route ended without overflow after extra
iterations (M2 40.0%, M3 35.4%, M4 28.7%, M5 12.5%, M6 11.2%, M7 2.3%).
After its repairs, the padding on global-routing parasitics converged in
five rounds::

    Leaf padding round 1: latest clk sink 489.1 ps late, 285.3 ps early, 517 leaves to pad, ...
    Leaf padding round 3: latest clk sink 484.0 ps late, 281.1 ps early, 60 leaves to pad, ...
    Leaf padding round 5: latest clk sink 484.0 ps late, 281.1 ps early, 0 leaves to pad, ...
    Leaf padding: 977 buffers, clk sinks 446.1 to 484.0 ps late (38.0 apart), 248.5 to 281.1 ps early (32.6 apart)

Setup repair after it ended at -22.7 ps, again on the clock gate's test
enable, and hold repair added 183 buffers. The incremental route of those
changes then failed the stage after 42 minutes 43 seconds::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its congestion report names three gcells, each over by one horizontal
track (capacity 20 or 21), side by side in the register file at x 119.1 to
121.4 um, y 128.8 to 129.4 um, whose nets are the entries' gated clock
nets, two leaf pads (``clkpad_grt_...``), a pad from the tree stage and the
register file's data nets. The incremental router reroutes only the
changed nets and gives up on any overflow left; the full route had removed
its own overflow in 3 extra iterations. This is also the error that ended
trial x11c's global-routing stage before run v11 (`Clock tree spread after
run v10 <clock_tree_v11.rst>`_), whose cause was not read then. Run v10's
padding after global routing had added 480 pads, run v11's 977: the halved
leaves are lighter and therefore earlier, so more of them are padded.

The fallback and global routing again (trial v11b)
--------------------------------------------------

Commit f0c31eb follows an incremental route that ends congested with a
full global route with the stage's own arguments, and still fails the stage
if that route ends congested. Trial v11b is the global-routing stage of
that commit, run on run v11's tree database in its own build folder (the
same ``do-5_1_grt`` step, 8 threads). It repeated run v11's lines up to the
error, then::

    Incremental global route ended congested (GRT-0116); routing every net again
    [INFO GRT-0101] Running extra iterations to remove overflow.
    Total          4935917        955273           19.35%             0 /  0 /  0
    Full global route after the incremental one: no overflow
    After global routing: 0 pins over max slew, 0 over max capacitance

in 46 minutes 17 seconds, with M2 39.3%, M3 34.5%, M4 27.8%, M5 12.3%, M6
12.1% and M7 2.4% used. The slew repair after it added 37 buffers on 21
nets.

Trial v11b's database was then read in a scratch session at TT, SS and FF
(the flow's SDC in mode ``func``, 4 threads each), which routed it again
with ``pin_access`` and ``global_route -congestion_iterations 30`` and read
the register clock pins on those global-routing parasitics::

    CLKPIN SLEW TT: worst 38.6 ps at u_engine/u_regfile/g_entry[24].value[23]$_DFF_P_/CLK, 0 pins over 60 ps
    CLKPIN SLEW SS: worst 40.7 ps at u_engine/u_regfile/g_entry[19].value[19]$_DFF_P_/CLK, 0 pins over 60 ps
    CLKPIN SLEW FF: worst 35.1 ps at u_engine/u_regfile/g_entry[19].value[19]$_DFF_P_/CLK, 0 pins over 60 ps
    CLK SPREAD SS registers: 7156 pins 425.7 to 483.5 ps (57.8 apart)
    CLK SPREAD TT registers: 7156 pins 333.7 to 379.7 ps (46.0 apart)
    CLK SPREAD FF registers: 7156 pins 282.2 to 323.2 ps (41.0 apart)

The halved leaves clear the clock-pin slew at global routing: 0 pins over
60 ps at TT, worst 38.6 ps, where trial x10h read 41 pins and 108.4 ps on
the same kind of estimate. The spread is another matter. The padding's
last line read 38.0 ps at SS on the route before the fallback; the full
route that followed it moved the tree's wires again, and the scratch
session, on a route of its own, reads 57.8 ps at SS (the latest sink, 483.5
ps, agrees with the padding's 484.0 ps, the earliest does not) and 41.0 ps
at FF. A second reading at SS in the same way (8 threads) sorted the
7,156 register clock pins::

    EARLY 425.7 u_engine/u_regfile/g_entry[18].value[28]$_DFF_P_/CLK clknet_1_0__leaf_u_engine/u_regfile/g_entry[18].gated_clk_split0
    EARLY 426.1 u_engine/u_regfile/g_entry[25].value[30]$_DFF_P_/CLK clknet_1_0__leaf_u_engine/u_regfile/g_entry[25].gated_clk
    ...
    LATE 483.5 u_output/g_fifo_entry[2].stored_beat[50]$_DFF_P_/CLK clknet_3_4__leaf_u_output/g_fifo_entry[2].entry_clk
    BIN 420 32
    BIN 430 215
    BIN 440 966
    BIN 450 1079
    BIN 460 3480
    BIN 470 1259
    BIN 480 125

The 30 earliest (425.7 to 429.6 ps) are all register-file registers of
entries 1, 15, 18 and 25, most on halved gated leaves (``..._split0``), and
the ten latest (482.9 to 483.5 ps) are registers of the output store's
FIFO entry 2, behind its own clock gate. On run v10 extraction put the
register file's gated sinks some 13 ps later against the rest of the tree
than global routing did; if run v11's tree behaves alike, its earliest
sinks move toward the rest once extracted, but that was not measured. The ECO's clock
section, which works on the extracted tree, would have to take the spread
from there to 46 ps; on run v10's database it took 13.5 ps off at SS with
three swaps. A first reading of this scratch script, which took the routes
from the guides file instead of routing again, gave arrivals some 90 ps
early at SS against the flow's and was set aside.

Not done in this run
--------------------

Detailed routing, the ECO, the views, sign-off and the own checks did not
run. A run of the whole flow takes about four hours on this machine, more
than was left of the time available after trial v11b; the next run of ``make
signoff`` on main starts from the committed flow with the fallback.
