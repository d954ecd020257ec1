Comparison with the RTL: registers that load only constants
============================================================

Sign-off's ``rtl`` check proves the netlist's outputs, next states, clocks,
resets and macro inputs equal to the RTL's, and leaves what it can't prove to
64 random runs of 20,000 cycles. On runs v3 and v4 those runs found 97 to 98
differences, the five that the report names on bank 3's SRAM address pins in
cycle 0.

The cause was in the RTL. Eight register bits can only ever load a constant
(``fs_zero[0..1]``, ``fs_slots[11]`` and ``drain_first[8]`` in the engine's
control, ``read_zero[0..1]`` in the output buffer, ``drain_max[16]`` in the
drain and ``start_max[16]`` in the output stage), because the scheduler never
drives the bits that feed them. Synthesis keeps each as its constant, but the
RTL left them without a reset, so their power-up value reached bank 3's
address before the first block loaded them. A register that can hold only one
value serves no function before its first load, so we gave the six registers
a synchronous reset (commit 92c2f3d). The other bits of the same registers
load real values and are reset too, which costs a few gates.

The RTL bench passed 16 of 16 items after the change (``signoff run ... --only
lock,design,bench``). The check was then run on run v5's floorplan netlist
(``signoff run`` with ``files.odb`` on ``2_floorplan.odb``, ``--only rtl``):

.. code-block:: text

    PASS  rtl          7 of 7 items passed, 680 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 2 of 24119 compare points rest on 20000 random cycles (u_scheduler.blocks_dropped[1], u_scheduler.blocks_dropped[2])

.. list-table::
   :header-rows: 1

   * - Item
     - Run v4 (final netlist)
     - Run v5 (floorplan netlist)
   * - outputs
     - proved
     - 102 of 102 proved equal
   * - registers
     - proved but nine
     - 7,499 of 7,501 next states proved equal
   * - random
     - 97 differences in 64 runs
     - 0 differences in 64 runs of 20,000 cycles
   * - verdict
     - OPEN (pending row)
     - PASS

Two compare points still rest on the random runs, the scheduler's
``blocks_dropped[1]`` and ``[2]``, two bits of a registered sum of 17 reset
flags. The random runs found no difference on them. Why the prover leaves
them open was not traced.

The pending row for ``rtl`` is removed, and so is the project's own stand-in
check for the constant registers, since sign-off now measures them itself.
