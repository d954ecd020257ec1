Clock tree and the first global route
=====================================

Run base took the committed flow of commit e7ee5b3 (RTL of commit 81ec4c7,
``RF_ENTRIES`` = 28) through the clock tree and global routing. Its detailed
routing was stopped at 80% of the first pass, once run v2 carried the fixes
below and memory would not hold three routers, so base has no routed
database. Timing below comes from OpenROAD sessions on the saved databases:
slow corner, placement parasitics, propagated clocks, and mode ``func`` as
sign-off reads the SDC (``scan_en`` and ``test_mode`` held at 0).

Clock tree
----------

The tree builder took 3,732 ungated registers on one tree and the 36 clock
gates on a second that reaches them earlier. With the SRAM clock pins off the
tree, ``post_cts.tcl`` first hung three SRAMs on leaves whose names ended in
``_clk`` but which belonged to a gated branch (``clknet_leaf_114_u_engine/datapath_clk``).
That would have clocked the buffer banks only while the engine ran. The run
was stopped before repair, and the hook now follows each candidate leaf back
to the root through buffers alone and takes only leaves that drive flops. On
the rerun every SRAM clock pin landed on an ungated register leaf 4.5 to
22.9 um away.

Setup and hold after the tree
-----------------------------

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ps)
     - TNS (ps)
     - Worst endpoints
   * - After repair, flow SDC
     - -99.6
     - -5,266
     - ``scan_en`` into the ``hclk`` chain's enable pins
   * - After repair, sign-off SDC
     - -46.4
     - -1,103
     - stage A of multiplier 3 (``total_a``, ``difference_a``), ``out_data``

In the flow ``scan_en`` is free so that its tree is built and the shift paths
get hold repair. Its input delay counts the mean ``clk`` arrival (about
420 ps), and the latency-free crossing bound of 1,000 ps to ``hclk`` then
failed on the hclk chain's enable pins. Repair spent most of its 17 minutes
there, and again at global routing, where 1,480 such endpoints held it for
28 minutes. These paths are false in the flow only, since sign-off holds
``scan_en`` in both modes, and the SDC now says so for the flow alone.

The real worst paths were two. Stage A of the multipliers started from the
engine's pass register, which fans out through five buffers to a select
between twiddle and spectrum coefficients ahead of a 17-bit adder that ABC
maps as a ripple (934 ps of logic)::

    u_engine/u_control/phase_2[0]$_DFF_P_/QN   505.9
    u_engine/rebuffer13041/Y                   656.4
    u_engine/_3316_/Y (AO21x2)                 744.1
    ... 20 adder stages ...
    u_engine/g_multiplier[3].u_multiplier/total_a[15]/D  1371.2   slack -46.4

The output pins missed by up to 45.2 ps, because each ready copy reached its
byte select through three buffers and the select sat far from its pin.

Hold repair inserted 11,916 buffers (+3.5% area) from 8,139 violating
endpoints, with a 20 ps margin at the fast corner. Of the buffers whose load
could be named, 5,253 feed a scan flop's ``SI``, 729 an SRAM input and 283 a
flop's ``D``; most of the rest sit in chains ahead of those. A scan hop from
``QN`` to the next ``SI`` is shorter than the scan flop's hold time plus the
uncertainty and margin wherever the two flops hang on different leaves.

Global routing
--------------

Global routing of base ended with no overflow (M2 30.4%, M3 28.5%, M4 18.7%,
M5 8.8%, M6 11.1%, M7 1.7%), 686,836 um of wire for 90,505 nets, and 895 more
hold buffers after its repair.

Fixes taken into run v2
-----------------------

* Stage A forms the twiddle and the spectrum sums side by side and selects
  after the adders (a Yosys equivalence proof of the old and new module
  passed, and failed on a copy with one subtraction reversed).
* The output pins stand together in bus order around ``out_ready``.
* ``scan_en``'s paths into ``hclk`` are false in the flow only.

After v2's tree the multipliers no longer appear among the worst paths. The
worst register endpoint is a downconverter input path at -16.5 ps (``bf_start``
to ``u_ddc/sample_low``, through two hold buffers that the input got at the
fast corner) and the output pins miss by up to 47.5 ps. In v2 the pins were
together but the byte selects and pin buffers sat about 100 um west, beside
the slot flops, so run v3 also holds the 134 slot flops beside the pins
during global placement.
