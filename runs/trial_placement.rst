Trial placement at 32 register-file entries
===========================================

The first placement of the real RTL, at ``RF_ENTRIES`` = 32, taken through the
flow's floorplan, global placement, ``repair_design`` and detailed placement,
then a ``repair_timing`` pass of our own to see where the design stands. The
netlist was synthesized from the working tree between commits 8f6625e and
81ec4c7, while the engine's last edits (later committed in 81ec4c7) were still
going in, so the figures describe the design of that day and not a committed
state. Timing is at the slow corner with placement parasitics, ideal clocks,
30 ps of setup uncertainty and the 5% derates of the SDC
(``scripts/report_timing.tcl``).

.. image:: trial_placement.png
   :width: 100%

Synthesis gave 77,504 cells (23,955 um2 with the macros) against the planned
50,000. The engine takes 56,300 of them: the nine Booth multipliers 24,100, the
register file 8,800, the two butterflies 11,900. SLVT cells were 32.1% of the
netlist (24,867 of 77,369 standard cells), under the 35% cap but close to it.
The outline came out at 309.96 x 154.98 um (core 45,810 um2 at 54%).

.. list-table::
   :header-rows: 1

   * - Point in the flow
     - WNS clk (ps)
     - Worst endpoint
   * - Global placement
     - -83.3
     - ``u_engine/g_multiplier[3].u_multiplier/sum_a[20]``
   * - After ``repair_design`` and detailed placement
     - -86.5
     - the same
   * - After one ``repair_timing`` pass (235 cells resized, 199 of them to a
       faster VT, one cloned)
     - +2.5
     - none failing

The worst path runs from a register-file read flop through the operand select
into the stage-A adder ``sum_a = data_real + data_imag`` of the complex
multipliers::

    u_engine/u_regfile/read_data[126]/QN   89.8
    u_engine/_5759_ (AO21, operand select)  299.6
    u_engine/.../_4301_ .. _4318_ (MAJx2)   970.6   18 majority gates in series
    .../sum_a[20]/D                         1020.8  required 937.5, slack -83.3

Yosys maps the adder as Kogge-Stone, but ABC, mapping against a 1,000 ps
target with no wires and no uncertainty, recovers area on it and turns it
into a ripple of majority gates. ``repair_timing`` then closes it by VT swaps.
The global-placement overflow ended below 0.1 at iteration 432, and the cells
grew 3.4% in timing-driven placement. The logic gathers north of the banks as
planned, with the south-east corner east of the spectrum store left empty.

Not checked here: clock tree, hold, congestion after global routing, and the
shift mode.
