Clock tree spread after run v10: extraction, wide leaves and the ECO (trials before run v11)
============================================================================================

Run v10 left the ``clk`` spread at 55.7 ps at SS and 55.2 ps at FF on its
final database (``make own-checks``, `Run v10 <v10.rst>`_), against the
specification's 50 ps target, and failed sign-off's clock-pin slew at TT on
the register file's split gated leaves. This record gives the cause of the
difference between global routing and extraction, the trials of a fix of
the wide leaves at global routing, and the tests of a clock section in the
timing ECO on run v10's routed database, all made before run v11 was
started. The trials' scratch folders were on the machine that the project
used until run v11 and were not kept with it; the figures below are the
ones read from their logs at the time, and no trial database is left to
read again.

Global routing against extraction
---------------------------------

On run v10's databases the late clock arrival at each ``clk`` sink at SS was
read twice, on the global-routing parasitics of ``5_1_grt.odb`` and on the
extraction of the final database, and the clock path of a sample of sinks was
compared stage by stage. Extracted, every sink arrives 30 to 52 ps earlier
than global routing estimated, but not evenly: the register file's gated
sinks by 30 ps on average and the rest of the tree by 43 ps. The root wires
and each buffer stage of the register tree read slower at global routing
than extracted, while the gated leaves' own wires read about 6 ps faster.
The padding after global routing had evened the sinks to 39.7 ps on its
parasitics; the gated sinks, the latest there too, then stood some 13 ps
further from the rest, and the spread became 55.7 ps extracted.

A larger allowance in that padding would need the same difference in every
run; the fix taken instead reads the routed, extracted tree itself, in the
ECO.

Wide leaves of the split clock gates
------------------------------------

Trial x10h (`Run v10 <v10.rst>`_) read 41 register clock pins over sign-off's
60 ps clock-pin slew at TT at global routing, all on the register file's
split gated leaves, whose 13 to 17 registers spread over 48 to 85 um (half
perimeter). The fix in ``flow/scripts/post_cts.tcl`` halves a leaf whose
sinks span more than a limit, once, at the median of its longer side: the
buffer and its dummy loads move to the centre of the half nearest them, and
a twin of the buffer on the same input net drives the other half from its
centre. Four limits were tried, each as the tree stage and global routing of
the flow on run v9's placement (``3_place.odb``), 8 threads:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Trial
     - Halving
     - Outcome
   * - x11a
     - again and again, down to 36 um: 75 leaves split, 144 twins; 714
       pads after the tree
     - the padding at global routing did not converge: the latest sink
       rose from 516 to 560 ps over its rounds, the twins' inputs loaded
       the gated nets' first buffers to 120 ps of slew, and a detour
       repeater was added; stopped
   * - x11b
     - again and again, down to 28 um: 228 twins
     - the same divergence; stopped
   * - x11c
     - once, at 40 um: 67 twins; 628 pads after the tree
     - the padding at global routing converged with 985 pads, latest sink
       484.1 ps (run v10: 446.4); its make then ended with an error in the
       global-routing stage whose cause was not read before the machine
       was replaced; run v11 met the same error (`Run v11 <v11.rst>`_)
   * - x11d
     - once, at 50 um: 50 twins; 442 pads after the tree
     - the padding at global routing converged with 1,019 pads, latest sink
       480.5 ps

Both x11c and x11d put the spread on global-routing parasitics between 30.7
and 38.8 ps at SS and at FF after their padding. The clock-pin slew at TT
was not read on either trial's global route. The flow took x11c's limit,
40 um, the smaller of the two that converged.

The spread measured on the routed tree: a clock section in the ECO
------------------------------------------------------------------

Since global routing misjudges the register file's gated sinks against the
rest by some 13 ps, the timing ECO on the routed database (``flow/scripts/eco.tcl``)
gained a section that runs before its hold and setup swaps, on extracted
parasitics at both corners. It swaps clock-tree cells for twins of another
threshold voltage: a faster twin for a cell above the latest sinks, a slower
one (L to R, never a leaf buffer) for a cell above the earliest, skipping a
cell whose cone holds more than a quarter of the sinks. A swap is kept only
if the sinks' total excess (late arrivals over a window above the earliest
sink plus short of a window below the latest, at both corners) falls and
neither corner's spread widens; it aims at 46 ps. It was tested twice on
copies of run v10's routed database (``5_2_route.odb``), in a scratch work
folder:

* e10, the section as first written, which read FF through the early
  arrivals scaled by the derates' ratio: 3 swaps
  (``clkbuf_1_0_0_clk``, ``delaybuf_4_clk`` and ``clkbuf_leaf_1_clk``, L to
  SLVT, above 1,008, 1,008 and 260 sinks), then 7 hold swaps and no setup
  swap. ``scripts/check_clock_tree.tcl`` on its final database read 42.2 ps
  at SS and 48.8 ps at FF, both within the target, but the section's own
  estimate for FF had read 38.5 ps.
* e10b, with the early derates set to the late ones (1.05) for the section,
  so that the early arrivals are FF's late ones: before, 55.7 ps at SS and
  48.5 ps at FF; after the same 3 swaps, 42.2 ps at SS and 42.5 ps at FF,
  the section's own lines. The flow took this version (commit 30013dd).

These tests show the section on run v10's tree only; on a tree whose
spread lies further from the target the swaps may not be enough, and the
section then leaves the rest for ``make own-checks`` to report.
