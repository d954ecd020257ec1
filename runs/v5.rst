Run v5: new upper grid, slew repair of constant-held nets, timing ECO
======================================================================

Run v5 is the flow of commit 0d5d4d8 on the RTL of commit 92c2f3d
(``RF_ENTRIES`` = 28), rebuilt from synthesis on an empty build folder. It
takes on the four misses of run v4's sign-off (`Run v4 <v4.rst>`_), each at
its cause:

.. list-table::
   :header-rows: 1

   * - Miss in v4
     - Cause
     - Change in v5
   * - ``rtl``: 97 differences in the random runs
     - eight register bits load only constants and had no reset
     - the six registers get a synchronous reset (RTL commit 92c2f3d,
       `Comparison with the RTL <rtl_compare.rst>`_)
   * - ``electrical``: 643 pins over the 320 ps slew limit
     - ``repair_design`` passes over nets whose driver the timer holds
       constant, and the drain's constant write-address bits make 16 of the
       register file's write selects such nets
     - ``flow/scripts/repair_slew.tcl`` runs the resizer's per-net repair on
       them before global routing and again in the ECO
   * - ``ir``: VSS 4.53%, VDD 3.59%
     - a sparse upper mesh (M7 and M8 at 20 um, M9 at 40 um) spreading each
       bump's current
     - M7 every 5.4 um, M8 and M9 1.8 um wide every 8 um per net (`Static
       IR drop of the new power grid <ir_grid.rst>`_)
   * - ``slack``: hold -0.47 ps at FF
     - the flow's hold margin is judged on estimated parasitics
     - a timing ECO stage on the routed database (``flow/scripts/eco.tcl``)

Synthesis, floorplan and placement
----------------------------------

Synthesis took 7 minutes and gave 77,570 cells (v4: 77,499; the resets add
71). The floorplan, with the new grid, took 2 minutes, and placement with its
repair 22 minutes.

Clock tree
----------

The tree step took 9 minutes 40 seconds. Setup repair after the tree ended at
-18.0 ps on ``u_engine/u_datapath_gate/u_icg/SE``, a ``scan_en`` path that
sign-off holds by case analysis. Hold repair found 3,297 endpoints below its
10 ps margin and left ``u_output/g_ready_copy[6].ready_flop/D`` at -13.1 ps.
The database then held 3,186 hold buffers (the repair's own last line counts
1,848). The ``clk`` spread was 61.5 ps at SS and 57.2 ps at FF with the SRAM
clock pins (`Clock tree of run v5 <clock_tree_v5.rst>`_).

With placement parasitics, 586 pins at SS and 590 at FF were over their slew
limit after the tree, all but three on the 16 constant-held write selects.

Global routing
--------------

Before global routing, ``repair_slew.tcl`` found 505 nets held constant, added
110 cells on them and left 0 pins over at both corners::

    Cells added on constant nets: 110
    Pins over max slew: 0, over max capacitance: 0

Global routing with its repair took 22 minutes 43 seconds and ended with no
overflow (M2 39.3%, M3 34.8%, M4 27.7%, M5 11.8%, M6 11.2%, M7 2.2% used) and
684,464 um of estimated wire. Its repair ended with setup +0.16 ps in the flow
and hold at its margin after 415 more hold buffers.

A scratch session on ``5_1_grt.odb`` with global-routing parasitics then
showed 36 pins over at SS (35 at FF), every one a ``scan_en`` pin (``SE``) of
``u_ddc``'s sample registers, 1 to 34 ps over. Why the repair after global
routing left them was not traced. The ECO repairs slew once more on the
extracted layout.

Detailed routing
----------------

Detailed routing ran on twelve threads and took 2 hours 12 minutes (34.4 GB
peak). It converged as v4's did::

    pass   violations
    0      20,355
    1       2,145
    2       1,628
    3          58
    4           0

It ended with 543,350 um of wire (M2 93,975, M3 163,143, M4 145,709, M5
73,772, M6 57,025, M7 9,723; nothing on M1, M8 or M9), 830,408 vias and no
antenna violation.

Timing ECO
----------

Extraction of the routed database, read into both corners, with the flow
SDC (``scan_en`` free)::

    ECO timing before
    worst slack max -29.16
    worst slack min -9.06
    u_engine/g_work[0].u_work/u_macro/wdata_in[54] (fakeregfile_128x64)  372.51  363.45   -9.06 (VIOLATED)
    ECO before: 75 slew, 0 capacitance violations

The 75 slew pins sit on three nets, 1 to 27 ps over: one in the output
stage (``u_output/_4240_/A`` and its neighbours), the ``scan_en`` net of
``u_ddc``'s sample registers, and one net of the register file.

The first ECO inserted buffers. ``repair_slew.tcl`` on the extracted
parasitics took the slew pins to 0 (35 buffers, 11 resized cells), hold
repair added 19 hold buffers for 18 endpoints, and the 54 new cells
legalised with every other cell locked (no placement failure, 121 nets to
reroute). Its incremental detailed route then reported 915,452 violations at
half of its first pass after 14 minutes, as if every net were routed again
on top of its old wires, so it was stopped. The cause was not found.

The ECO that stands swaps cells for their twins of another threshold
voltage, which share their footprint and pins, so nothing is rerouted. An
attempt to mend slew by swapping the three drivers to SLVT changed nothing
(the loads' slew comes from the wire), so it was dropped. For hold, each
fast-corner path under 5 ps moves its first data-path cell from the launch
end to RVT, unless that leaves a setup path through the cell under 5 ps at
SS. Two rounds swapped 20 cells (19 launch flops, one buffer)::

    ECO hold round 1: 18 endpoints under 5 ps at FF
    ECO hold round 1: 18 cells swapped to RVT
    ECO hold round 2: 2 endpoints under 5 ps at FF
    ECO hold round 2: 2 cells swapped to RVT
    ECO hold endpoints left under 5 ps at FF: 0
    ECO timing after
    worst slack max -29.16
    worst slack min 5.00
    ECO after: 75 slew, 0 capacitance violations

The setup figure of -29.16 ps is the flow SDC's, with ``scan_en`` free. The
report above lists only hold endpoints, so the setup endpoint was not read;
after the tree the flow's worst setup path was a ``scan_en`` path, which
sign-off holds by case analysis, but whether this one is was not checked.

Final database and what was lost
--------------------------------

The finish step wrote ``6_final.odb`` and its GDS. The project's own checks
on it gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Run v5
   * - Utilization (cells and macros over the core)
     - 55.0% (standard cells 10,619.8 um2 in 81,022 cells, macros 14,694.4 um2)
   * - SLVT share of the cells
     - 26.3% (21,334 of 81,022)
   * - ``clk`` insertion at SS, registers (min / mean / max)
     - 383.3 / 407.1 / 462.9 ps, skew 79.6 ps
   * - SRAM clock pins against the registers' mean
     - -9.8 to +52.2 ps
   * - ``hclk`` skew
     - 9.8 ps

The full sign-off run on this database had passed ``bench``, ``coverage``
and ``equiv`` when the machine that held the build was replaced. The build,
the rest of that run and the other own checks were lost with it, so run v5
has no sign-off verdict. Its slew misses (75 pins after routing) and the
clock-tree record (`Clock tree of run v5 <clock_tree_v5.rst>`_) decided the
changes of run v6 (`Run v6 <v6.rst>`_).
