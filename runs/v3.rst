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

Detailed routing
----------------

Detailed routing on eight threads took 50 minutes for its first pass and
ended it with 31,012 violations, almost all on M2 and M3, and most of them
end-of-line keep-out, shorts and spacing around cell pins::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   1696      0    406      0    229      0     33
    Metal Spacing      142    704      0   1721      0    512      0    160
    Recheck             18   4835      0   2937      0    609      0    101
    Short                0   2647     97    780     12    457     20    134
    eolKeepOut           0   9276      0   1341      0   1063      0    213

Its second pass ran at about the same pace (23,715 violations at 30%, 18
minutes in) and could not end in the time left, so v3 has no routed database
yet. The placement packs the logic at its density target of 0.62 and leaves
the north-west and south-east corners empty (see the picture in the README),
and hold repair added about 12,000 buffers, most on scan hops. Spreading the
cells over the core, fewer hold buffers (chains stitched by clock-tree leaf)
and a global-route adjustment that keeps M2 freer are the next things to try
before routing again.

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

Own checks on the v3 database
-----------------------------

``make own-checks`` and ``make scan-check`` on the same globally routed
database (and a netlist written from it) all pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Utilization
     - 56.1%, cells 11,146.6 um\ :sup:`2` (89,783 cells)
   * - SLVT share
     - 23.7% (21,270 of 89,783; LVT 15,941, RVT 52,572)
   * - Clock tree, slow corner
     - ``clk`` registers 382.9 / 407.6 / 464.0 ps (min, mean, max), skew
       81.1 ps; SRAM clock pins +2.8 to +58.5 ps from the register mean;
       ``hclk`` skew 12.5 ps
   * - Clock tree, fast corner
     - ``clk`` registers 242.4 / 264.4 / 320.2 ps, skew 77.8 ps; SRAM clock
       pins +4.2 to +57.8 ps from the mean; ``hclk`` skew 13.0 ps
   * - Register-file read
     - each of the 144 operand flops is one register stage from the 5
       address flops of its port
   * - Nine-cycle loop (RTL)
     - 30 pass changes at 9 cycles
   * - Scan shift
     - ``SCAN SHIFT PASS: 8 chains, 7379 flops, 2110 cycles of each clock``

Not run at this point: the detailed route's result, extraction, the timing,
layout and deck checks, power and IR drop.
