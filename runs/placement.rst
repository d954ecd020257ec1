Placement at 28 register-file entries
=====================================

Run base: the committed flow (commit ac6fb1e, RTL of commit 24fac81,
``RF_ENTRIES`` = 28) through synthesis, floorplan and global placement, which is
also what CI runs. The placed database was then taken on in a copy through
``repair_design``, detailed placement and one ``repair_timing`` pass of our own
(``scripts/report_timing.tcl``) to see the timing that placement can reach.
Timing is at the slow corner with placement parasitics, ideal clocks, the 30 ps
setup uncertainty and the 5% derates of the SDC.

.. image:: placement.png
   :width: 100%

Synthesis gave 77,267 cells, 25,156 of them SLVT (32.6%, under the 35% cap).
The floorplan script sized the core from 9,972 um2 of cells (every flop taken
as its scan flop) and 14,694 um2 of macros at 54%: die 308.88 x 154.44 um. The
floorplan and scan check passed, with seven ``clk`` chains of 1,022 or 1,023
flops and one ``hclk`` chain of 223, every one of the 7,379 flops in a chain.
Run once on a spoiled copy of the placed database (bank 1 flipped to MY and
``out_valid`` moved to the west edge), the same check failed as it should::

    FAIL  banks 0 and 1 face each other (MY, MY)
    FAIL  channel between banks 0 and 1 is 12 um (-21.248)
    FAIL  keep-out around u_osb/g_bank\[1\].u_bank/u_macro
    FAIL  every signal pin on its edge {out_valid on west, not east}

.. list-table::
   :header-rows: 1

   * - Point in the flow
     - WNS clk (ps)
     - TNS clk (ps)
     - Worst endpoints
   * - Global placement
     - -90.5
     - -4,063
     - multiplier stage A (``total_a``, ``difference_a``), ``out_data``
   * - After ``repair_design``, detailed placement and one ``repair_timing``
       pass (269 cells resized, 203 of them to a faster VT, 11 buffers, 6
       clones)
     - -12.8
     - -38.1
     - ``out_data[49]`` to ``out_data[55]`` only

At global placement the worst path starts at the sequencer's pass register
``u_engine/u_control/phase_2[0]``, fans out to 28 loads through two buffers
(165 ps), selects between the twiddle and the spectrum coefficient (350 ps), and
then runs the 17-bit coefficient adder of stage A, which ABC maps as a chain of
majority and AO gates (another 690 ps). The same stage-A adders limited the
trial run. After repair only the output stream's data pins miss, by up to
12.8 ps: the path from a copy of the ``out_ready`` flop through the byte
select and the output buffer takes 333 ps of the 320 ps that the 650 ps output
budget and the uncertainty leave.

Both remaining causes are understood. The coefficient select can move into the
twiddle lookup a cycle earlier, so that stage A starts from a registered
operand, and ABC's area recovery on the stage-A adders can be held off by a
tighter ABC delay target. The output pins need the ready copies and the slot
flops placed at the east edge, next to the pins. Neither was done in this
session. Not checked here: clock tree, hold, congestion after global routing,
the shift mode's timing and the SLVT share after repair.
