Clock-pin slew: leaves across macros (trials before run v9)
============================================================

Run v8's release run failed ``clocks`` on one item, the clock-pin slew at TT:
72.9 ps against 60 ps on 55 register clock pins of 9 gated leaves of the
register file (`Run v8 <v8.rst>`_). This record traces the cause on run v8's
databases and judges the fixes on copies of placement, at global routing,
before run v9 was started. The figures come from scratch OpenROAD sessions
on the databases named, with the TT Liberty and either sign-off's TT
parasitics of run v8 or global-routing parasitics (``estimate_parasitics
-global_routing``); they are not part of the flow.

Cause
-----

Each of the 9 leaf buffers sat at x = 98.55 um, on the west edge of the
halo of working SRAM 0 (x 102.3 to 110.7 um, y 103.7 to 137.3 um), while
all the registers that it clocked lay east of that SRAM, within its span.
For entry 20 on run v8's tree database (``4_cts.odb``), the leaf net's loads
were::

    clkload256 BUFx4f_ASAP7_75t_R seq 0 in 1 1 98805 118395
    u_engine/u_regfile/g_entry\[20\].value\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L seq 1 in 1 1 126565 121100
    ...
    u_engine/u_regfile/g_entry\[20\].value\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L seq 1 in 1 1 127051 124059
    clkbuf_2_2_0_u_engine\/u_regfile\/g_entry\[20\].gated_clk BUFx24_ASAP7_75t_L seq 0 in 0 1 99718 122715

(coordinates in nm): the buffer and the tree builder's dummy load west of
the SRAM, nine registers east of it. The builder clusters sinks without
regard to the macros and places a leaf's buffer at its branch point; that
point lay on the SRAM, and the legaliser moved the buffer to the SRAM's
west edge. The SRAM blocks M1 to M4, so the leaf wire ran round it. In run
v8's tree, 29 leaves had sinks across a macro from their buffer (the test
below), 25 of them gated leaves of the register file, among them all 9 over
the limit.

Run v8's global routing already showed the miss. Clock-pin slew at TT with
global-routing parasitics on ``5_1_grt.odb``, worst pin of each leaf::

    70.4 clknet_2_2__leaf_u_engine/u_regfile/g_entry[6].gated_clk
    66.0 clknet_2_2_0_u_engine/u_regfile/g_entry[24].gated_clk
    65.7 clknet_2_2_0_u_engine/u_regfile/g_entry[20].gated_clk
    64.0 clknet_leaf_164_clk_regs
    ...
    clock pins over 60 ps: 35

against 72.9 ps and 55 pins extracted, so that global routing is where a
fix can be judged. ``clknet_leaf_164_clk_regs`` is the spectrum store's
leaf: 18 registers and the SRAM clock pin 16.9 um away, 57.6 ps extracted.

Fixes
-----

Three changes to ``flow/scripts/post_cts.tcl``:

1. Leaves across macros. A sink lies across a macro from its leaf buffer
   when the two are on opposite sides of it and both within its span. If
   every sink of a leaf lies across, the buffer and its dummy loads move to
   the sinks' centre; if some do, a copy of the buffer on the same input net
   drives them from their centre. The sinks keep their depth in the tree.
2. Each SRAM clock pin is driven by a buffer of its own, a copy of the
   nearest ungated leaf's buffer on that leaf's input net, placed at the pin,
   rather than hanging on the leaf itself (the spectrum store's leaf).
3. The leaf padding aims 8 ps inside the 50 ps target, since run v8's
   padding read 47.8 ps with placement parasitics where the extracted
   database gave 54.9 ps (its earliest registers 21 ps and its latest 14 ps
   earlier than estimated).

Trials on run v8's placement
----------------------------

Run v8's ``3_place.odb``, the tree stage and global routing of the committed
flow with the changes, in a scratch work folder.

With the first fix alone (trial x9), the tree stage mended 29 leaves::

    Leaves across macros: 16 buffers moved, 13 twin buffers added

and global routing ended without overflow after 11 extra iterations (run
v8: 4). Clock-pin slew at TT with global-routing parasitics::

    64.0 clknet_leaf_164_clk_regs
    57.6 clknet_leaf_88_clk_regs
    54.6 clknet_leaf_125_clk_regs
    51.2 clknet_leaf_124_clk_regs
    51.0 clknet_2_3__leaf_u_engine/u_regfile/g_entry[8].gated_clk
    ...
    clock pins over 60 ps: 1

The register file's leaves fell from 62 to 70 ps to 51 ps or less; the one
pin left over was on the spectrum store's leaf, and the next four leaves
were the other SRAM leaves and one of working SRAM 0's neighbours.

With all three (trial x9c)::

    Leaves across macros: 16 buffers moved, 13 twin buffers added
    Leaf padding: 118 buffers, clk sinks 360.1 to 402.6 ps late (42.5 apart), 200.9 to 238.5 ps early (37.6 apart)

Hold repair after the tree added 817 buffers (run v8: 1,281), and global
routing ended without overflow after 2 extra iterations. Clock-pin slew at
TT with global-routing parasitics::

    40.3 clknet_2_3__leaf_u_engine/u_regfile/g_entry[18].gated_clk
    37.5 clknet_3_1__leaf_u_output/stage1_clk
    ...
    clock pins over 60 ps: 0

Setup repair at global routing left -11.8 ps on one endpoint,
``u_output/u_start_gate/u_icg/SE``, a path from ``scan_en`` that exists only
in the flow, which leaves ``scan_en`` free; sign-off holds ``scan_en`` in
both modes. The next path was -1.1 ps, within what the ECO's setup swaps
mend.

First run v9, stopped at global routing
---------------------------------------

``make signoff`` on a clean checkout of commit 2a34e56 (the three fixes and
the frozen outline, which moves every cell) built a different tree. The
tree stage mended 50 leaves, and the padding did not reach its target::

    Leaves across macros: 1 buffers moved, 49 twin buffers added
    Leaf padding round 4: latest clk sink 397.7 ps late, 235.9 ps early, 20 leaves to pad, 1 early drivers that feed more of the tree and 0 leaves too near the latest left alone
    Leaf padding: 174 buffers, clk sinks 318.5 to 397.7 ps late (79.2 apart), 188.9 to 235.9 ps early (47.0 apart)

The tree builder had hung one register, ``u_ddc/newer[7]``, on an inner net
(``clknet_4_0_0_clk_regs``, which drives 15 leaf buffers), where it arrived
79 ps ahead of the latest; the padding left such drivers alone. And padding
a leaf lightens its parent net, so that its siblings arrive earlier and need
padding in turn: the count of leaves to pad went 112, 28, 14, 20 over the
four rounds. The run was stopped in global routing. Commit 4aff5dd pads
registers on an inner net on their own, all the early ones of a net behind
one buffer, and allows six rounds.

Trial x9d, on that run's placement (``3_place.odb``) with commit 4aff5dd's
flow::

    Leaf padding round 6: latest clk sink 397.7 ps late, 235.9 ps early, 9 leaves to pad, 0 drivers that feed more of the tree with early registers to pad and 0 leaves too near the latest left alone
    Leaf padding: 190 buffers, clk sinks 356.0 to 397.7 ps late (41.7 apart), 199.7 to 235.9 ps early (36.2 apart)

Hold repair after the tree added 1,696 buffers. Global routing ended without
overflow after 5 extra iterations (M2 39.4%, M3 34.6%, M4 28.1%, M5 12.0%,
M6 11.4%, M7 2.0%); its setup repair ended at +0.005 ps and its hold repair
added 461 buffers. Clock-pin slew at TT with global-routing parasitics::

    51.1 clknet_2_1__leaf_u_engine/u_regfile/g_entry[8].gated_clk
    45.1 clknet_2_1__leaf_u_engine/u_regfile/g_entry[6].gated_clk
    44.4 clknet_2_0__leaf_u_engine/u_regfile/g_entry[13].gated_clk
    ...
    clock pins over 60 ps: 0

Run v9 is ``make signoff`` on a clean checkout of commit 4aff5dd
(`Run v9 <v9.rst>`_).

Hold buffers after the tree
---------------------------

Where trial x9d's 1,693 hold buffers after the tree (``HB*`` cells) lead,
following each through further hold buffers to the first other load: 529
to a scan flop's ``SI``, 155 to SRAM inputs (83 to the history SRAM's write
data, 63 to the banks' write data, 7 to the spectrum store's address, 2 to
working SRAM 0), and about 1,000 to logic gates spread over the
downconverter, the engine's control and drain, and the register file.
Run v8's tree database holds 1,627 such cells, which split in much the same
way (466 to ``SI``, 111 to SRAMs, 1,044 to logic). Why the logic-gate paths need them was not traced further.
