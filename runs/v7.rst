Run v7: clock nets from M5, stopped in global routing
=====================================================

Run v7 was ``make signoff`` on a clean checkout of commit 02af2a8, the flow
of run v6 (`Run v6 <v6.rst>`_) with four changes: a slew margin of 30%
(``SLEW_MARGIN``), the ECO in three sessions so that no database is written
after an extraction, at most one SRAM clock pin on a leaf, and clock nets
globally routed on M5 to M7 (``set_routing_layers -clock M5-M7`` before
global routing).

Placement and the tree
----------------------

The 30% margin changed placement repair (4,809 cells resized and 4,039
buffers added in its last pass), and with it the tree: the padding needed
37 buffers (v6: 216) and left the ``clk`` sinks 47.8 ps apart at SS with
placement parasitics::

    Leaf padding: 37 buffers, clk sinks 353.7 to 401.5 ps late (47.8 apart), 193.3 to 238.2 ps early (44.8 apart)

Each SRAM clock pin went to a leaf of its own (working SRAM 0's ``wclk`` on
``clknet_leaf_88_clk_regs`` and ``rclk`` on ``clknet_leaf_85_clk_regs``).
Setup repair after the tree ended at +0.08 ps. Hold repair found 1,727
endpoints and added 1,281 hold buffers (v6: 195), and left
``u_output/g_ready_copy[1].ready_flop`` 14.3 ps short of its 10 ps margin.

Global routing
--------------

Global routing did not converge. Its extra iterations ran to 29 of 30 and
started again after the router took the non-default rule off a gated clock
(``GRT-0273``). The congestion report of its 25th iteration put every
overflow in the register file, about x = 95 to 103 um and y = 120 to 137 um,
all horizontal, the worst tile with capacity 18 and usage 206 among the
gated clocks of the register-file entries::

    srcs: net:clknet_0_u_engine\/u_regfile\/g_entry\[16\].gated_clk net:clkpad_1411924 net:u_engine/u_regfile/g_entry\[11\].gated_clk net:u_engine/u_regfile/g_entry\[3\].gated_clk
    comment: capacity:18 usage:206 overflow:188

On M5 to M7 a clock net has only M6 for horizontal wire, and the 28 gated
clocks of the register file meet in that band. The run was stopped about
12 minutes into global routing. Run v8 keeps the other three changes and
routes clock nets on the platform's M4 to M7 again.
