Run v3: output slots at the pins, to global routing and the logic checks
========================================================================

Run v3 is the flow of commit b8adcaf (RTL of commit 9b7195b,
``RF_ENTRIES`` = 28). It shares v2's synthesis
and floorplan and differs from v2 only in placement: the 134 output slot flops
are held in the rows level with their pins while the placer runs, so the byte
selects and pin buffers follow them to the east edge.

Flow timing
-----------

The flow's own repair runs with the flow SDC (``scan_en`` free, both corners
loaded, hold margin 20 ps).

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Worst setup endpoint
     - Hold
   * - v2 after the tree
     - -60.8
     - ``out_data[31]``
     - 12,237 buffers, met with margin
   * - v3 after the tree
     - -6.5
     - ``u_engine/u_datapath_gate/u_icg/SE`` (``scan_en``, held in sign-off)
     - -31.0 ps against the 20 ps margin at ``u_output/slot_a[14]`` ``SI``
   * - v3 after global routing and repair
     - +0.1
     - none failing
     - +5.7 ps (335 more buffers; the 20 ps margin not reached everywhere)

Holding the slots at the pins removed the output pins from the worst paths:
in v2 each select crossed about 100 um to the slots and the pin buffer came
back, three buffers deep on the ready copy's side.

Global routing ended with no overflow (M2 30.1%, M3 28.4%, M4 19.4%, M5 8.7%,
M6 10.3%, M7 1.9%) and 691,552 um of wire on 89,695 nets. The design then had
89,783 cells and 11,146.6 um\ :sup:`2` of cell area, 56.1% utilization of the
core with the macros (``scripts/check_utilization.tcl``).

Logic and function checks on the v3 netlist
-------------------------------------------

Detailed routing changes no logic, so the function and logic checks of
sign-off were run on v3's globally routed database while the router ran
(``signoff run`` with ``files.odb`` on ``5_1_grt.odb``, ``--only
gatesim,equiv,rtl,structure,crossings``)::

    PASS  structure    7 of 7 items passed, 73 s
    PASS  crossings    10 of 10 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  gatesim      24 of 24 items passed, 794 s
    FAIL  rtl          6 of 7 items passed, 898 s
            fail random: 98 differences from the RTL in 64 random runs of 20000 cycles:
            u_osb.g_bank[3].u_bank.u_macro/addr_in[0] in cycle 0, ... and 93 more
            note: not a full proof: 9 of 24129 compare points rest on 20000 random cycles

Crossings sorted all 164 crossings (one reset, seven synchronisers, 156
qualified payload bits). The proof part of ``rtl`` passed for every output,
every register's next state but nine, every clock, reset and all 1,764 macro
inputs. The random runs that stand in for the nine undecided registers
(``u_engine.u_control.fs_zero[0]`` and ``[1]``, ``fs_slots[11]``,
``u_osb.read_zero[0]`` and ``[1]`` and four others) found bank 3's address
pins different in cycle 0 of the runs, and in no later cycle that the report
names. Bank 3's address is a function of ``fs_zero`` and ``fs_slots``, so the
difference most likely comes from start states that only the random runs
reach, but this has not been shown, and the item is listed as a miss in
``signoff/pending``. The bench passes on the same netlist from three random
starts and from all ones (``gatesim``).

Not run at this point: the detailed route's result, extraction, the timing,
layout and deck checks, power and IR drop, and the own checks on the final
database.
