Clock tree spread: clock gates and tree nets across macros (trials before run v10)
==================================================================================

Run v9 missed the specification's clock-tree target (section Clock tree):
its clk sinks were 113.9 ps apart at SS and 90.6 ps at FF, against 50 ps
(``make own-checks`` on run v9's final database, `Run v9 <v9.rst>`_). This
record traces the cause further on run v9's databases and judges the fixes on
copies of run v9's placement (``3_place.odb``) at global routing, before run
v10 was started. The spreads below come from a scratch copy of
``scripts/check_clock_tree.tcl`` that reads global-routing parasitics
(``estimate_parasitics -global_routing``) in place of the extraction; the
padding lines are the flow's own log lines. None of the trials was routed in
detail.

Cause
-----

Run v9's own global route, read the same way, already put the clk sinks
105.0 ps apart at SS (370.2 to 475.2 ps) and 83.1 ps at FF; extracted, they
were 113.9 and 90.6 ps apart. Two things made the register file's sinks the
latest.

* The register file's 28 clock gates stood together west of working SRAM 0
  (x 93 to 99 um, y 112 to 125 um), while each entry's 36 registers lay on
  both sides of that SRAM (x 72 to 130 um on run v9's routed database). The
  placer puts a gate at the centre of its registers, which fell on the SRAM's
  west edge. Each gated net therefore crossed the SRAM, and the mend of leaves
  across macros after the tree gave each of them twin buffers east of it,
  whose input wires crossed it in turn.
* The net that feeds those gates' leaf buffers, ``clknet_1_0_0_clk``, ran
  from east of working SRAM 1 (156.1, 122.8) to them. The placement estimate
  that the leaf padding reads takes it as a straight line through both SRAMs,
  while the global route went north round them.

Fixes
-----

In the flow of commit 9b79086 (the flow on main went back to release 1.1's
after run v10, in commit d21bf43):

1. Clock gates at their registers (``flow/scripts/pre_cts.tcl``). A clock
   gate of under 100 registers whose registers lie across a macro from one
   another is split: the registers are grouped so that none is across a
   macro from another of its group, the gate moves to the centre of the
   largest group, and a copy on the same clock, enable and test-enable nets
   clocks each other group from its centre. ``signoff run --only equiv`` on
   trial x10d's tree database, as the final netlist, passed (6 of 6 items).
2. Tree nets across macros (``flow/scripts/post_cts.tcl``). Each load of a
   clock net that lies across one or more macros from its driver is driven
   past the macros' north or south edge (east or west for a vertical
   crossing), whichever detour is shorter: the driver moves there when all
   its loads take the detour, far load buffers move there when their own
   loads are then clear, and otherwise a repeater is added. Both wires of
   the detour then have a clear L-shaped route, which the placement estimate
   follows.
3. Delay buffers above the latest sink. While the latest clk sink lies below
   one of the tree builder's delay buffers, the one nearest the sink is
   removed.
4. The SRAM clock pins are padded with the registers.
5. Padding after global routing (``flow/scripts/post_global_route.tcl``, with
   the padding itself in ``flow/scripts/clock_padding.tcl``). The early
   leaves are padded again on global-routing parasitics, 12 ps inside the
   target, and setup and hold are repaired once more.
6. The pre-route slew check estimates clock wires with M5's resistance, as
   the tree was sized.

A seventh change rides along for ``make check-views``: each output port's
buffer moves to its pin before the tree (``flow/scripts/pre_cts.tcl``). Run
v9's scan-output buffers stood 22 to 148 um from their pins, and the timing
models read those clock-to-output arcs 2.1 to 7.7 ps early.

Trials
------

Each trial is the tree stage (and, where named, global routing) of the flow
at that point on run v9's ``3_place.odb``, 8 threads, in a scratch work
folder.

.. list-table:: clk spread by trial (ps); GRT = global-routing parasitics
   :header-rows: 1
   :widths: 10 42 16 16 16

   * - Trial
     - Flow
     - Padding's figure after the tree, placement estimate (registers; SRAM pins too from x10c)
     - GRT, SS
     - GRT, FF
   * - v9
     - run v9's own databases
     - 41.7
     - 105.0
     - 83.1
   * - x10
     - fix 2 with repeaters only (51 added); 1,101 pads
     - 42.0
     - 127.7
     - 74.5
   * - x10b
     - fix 2 with moves (42 buffers moved, 9 repeaters); 514 pads
     - 42.0; 58.1 with the SRAM pins, which were not padded and arrived 14 ps ahead
     -
     -
   * - x10c
     - fixes 2 to 4; 360 pads
     - 41.7
     - 75.4
     - 53.6
   * - x10d
     - fixes 1 to 4; stopped before global routing by the pre-route slew
       check (336 ps at the leaf buffers of ``clknet_4_15_0_clk_regs`` at
       the platform's clock estimate)
     - 41.9
     -
     -
   * - x10e
     - fixes 1 to 4 and 6, the grouping of fix 1 against every member,
       output buffers at their pins; 403 pads
     - 41.7
     - 53.3
     - 60.4
   * - x10g
     - x10e's tree database, then global routing with fix 5 (480 more pads)
     - 41.7
     - 39.7
     - 36.4

In trial x10c the latest leaves on global-routing parasitics were still the
register file's gated leaves (420 to 451 ps, against 390 to 410 ps for most
of the tree), which led to fix 1. In trial x10e the tree stage split 28
gates::

    Clock gates split across macros: 28 copies added
    Output buffers moved to their pins: 61
    Tree nets across macros: 18 buffers moved to a detour point, 0 detour repeaters added
    Delay buffers removed above the latest clk sink: 1
    Leaf padding: 403 buffers, clk sinks 363.2 to 404.9 ps late (41.7 apart), 205.7 to 243.5 ps early (37.8 apart)

and hold repair after the tree added 1,778 buffers (run v9: 1,696). Global
routing ended without overflow after 3 extra iterations; its setup repair
ended at +0.257 ps and its hold repair added 198 buffers (run v9: 461).

Trial x10g ran global routing with fix 5 on x10e's tree database::

    Leaf padding round 1: latest clk sink 434.0 ps late, 264.2 ps early, 254 leaves to pad, 0 drivers that feed more of the tree with early registers to pad and 119 leaves too near the latest left alone
    ...
    Leaf padding round 5: latest clk sink 446.4 ps late, 263.7 ps early, 132 leaves to pad, 0 drivers that feed more of the tree with early registers to pad and 0 leaves too near the latest left alone
    Leaf padding round 6: latest clk sink 446.4 ps late, 264.0 ps early, 6 leaves to pad, 0 drivers that feed more of the tree with early registers to pad and 0 leaves too near the latest left alone
    Leaf padding: 480 buffers, clk sinks 406.7 to 446.4 ps late (39.7 apart), 229.7 to 264.0 ps early (34.3 apart)

The latest sink rose by 12.4 ps over the rounds, so that round 5 padded 132
leaves that had been within the target; the pads' own delay on
global-routing parasitics, or the legaliser's moves around them, pushed
some leaves near the latest past it. This was seen and not changed before
run v10. After the padding, setup repair ended at +0.026 ps and hold repair
added 140 buffers; global routing ended without overflow (M2 38.7%, M3
33.6%, M4 27.4%, M5 12.2%, M6 12.2%, M7 2.3%) and with no pin over the slew
limit.

Run v9's extracted spread read 8.9 ps more than its global-routing figure at
SS and 7.5 ps more at FF; if run v10 behaves alike, x10g's figures put it at
about 49 ps at SS and 44 ps at FF, at the edge of the target. Trial x10f,
the tree stage of the committed flow (9b79086) on the same placement,
repeated x10e's padding and hold lines exactly.

Run v10 is ``make signoff`` on a clean checkout of commit 9b79086. These
trials did not read the clock-pin slew at TT at global routing, which run
v9's trials had: run v10's sign-off then failed it (90.6 ps, 139 pins), and
x10g's global route already read 129 pins over. The outcome, a further trial
(x10h) and the return of the flow to release 1.1's are in `Run v10
<v10.rst>`_.

Hold buffers after the tree
---------------------------

Trial x10e's tree stage added 1,778 hold buffers. Of those whose chain of
hold buffers first reaches a logic gate (1,158, the share that run v9's
record left untraced), every fourth (289) was followed to the endpoint of its
shortest path at FF on the placement estimate, in a scratch session on
x10e's tree database (``4_cts.odb``)::

    KIND    93 SRAM fakeram7_64x256 wd_in
    KIND    91 SDFHx1 D
    KIND    33 SRAM fakeram7_256x256 wd_in
    KIND    32 SRAM fakeregfile_128x64 wdata_in
    KIND    27 SRAM fakeram_256x128 wd_in
    KIND     6 SDFHx1 SI
    KIND     2 SRAM fakeregfile_128x64 waddr_in
    KIND     2 SRAM fakeram7_64x256 addr_in
    KIND     1 SRAM fakeregfile_128x64 raddr_in
    KIND     1 SRAM fakeram_256x128 we_in
    KIND     1 SRAM fakeram_256x128 addr_in

Two thirds of them (190 of 289) end at an SRAM input, mostly write data,
through a gate ahead of the pin. The SRAM views ask 50 ps of hold at every
pin (``library hold time 50.0`` in each of ten paths reported in full, every
40th of the 1,158, all of which end at an SRAM, nine at the history SRAM
and one at working SRAM 0, and hold by 13.7 to 53.4 ps with their buffers). The 91 that
end at a flop's ``D`` were not traced further.
