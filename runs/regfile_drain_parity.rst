Drain write ports of the register file split by parity
=======================================================

Run v4's sign-off found 643 pins over the 320 ps slew limit, and 16 of the 21
nets were the register file's drain write selects (`Run v4 <v4.rst>`_). The
drain lands each even position and its odd neighbour together. Port 0 starts
every block on queue slot 0 and port 1 on slot 1, and both step by two, so in
the 8-entry queue of ``RF_ENTRIES`` = 28 the lowest address bit of each port
never changes. Run v5's synthesised netlist (``1_2_yosys.v``) shows it in
``spc_drain``. ``rf_write_address[0]`` is a ``BUFx2`` driven by a ``TIELO``
and ``rf_write_address[3]`` one driven by a ``TIEHI``, while the other four bits
come from flops. The flow synthesises the modules apart, so the register file
still decoded the full address. Eight of its 16 drain write selects could
never fire, and the other eight carried the constant through a gate, each
select driving 36 data multiplexers. ``repair_design`` passes over nets that
the timer holds constant, which is why run v5 added ``repair_slew.tcl``, and
there it put 110 cells on constant nets (record "Run v5: new upper grid, slew
repair of constant-held nets, timing ECO", section Global routing).

The RTL now matches the use. With an even queue (``RF_ENTRIES`` mod 4 = 0 or
2), queue slot *s* of the register file decodes only drain port *s* mod 2, at
address *s* / 2, and the drain passes *s* / 2, one bit fewer a port. An odd
queue keeps the full decode, because its ring wraps at an odd count and each
port then visits both parities (port 0 of a 9-entry queue lands on 0, 2, 4, 6,
8, 1, 3 and so on). The engine's unit testbench gained a check that, with an
even queue, drain port *p* only ever holds a slot of parity *p*, since the
register file drops that bit unseen.

Tests
-----

The engine's unit testbench (``tb/unit/engine_tb.sv``, Verilator) ran on the
old and the new RTL at ten sizes, covering each queue size, with three runs
each: the default run, ``+stall=30`` and ``+timing``. All 60 runs printed
``BENCH PASS``, and every block time was the same on both:

.. list-table::
   :header-rows: 1

   * - ``RF_ENTRIES``
     - Queue entries
     - Cycles a block (default, stall=30, timing)
   * - 16, 17, 18, 19
     - 8, 9, 10, 11
     - 2,225, 3,123, 2,499
   * - 28, 29, 30, 31
     - 8, 9, 10, 11
     - 1,658, 2,534, 1,876
   * - 47, 48
     - 11, 8
     - 1,487, 2,416, 1,688

The timing run at 28 entries gives 1,876 cycles on both, one more than the
table in the specification (section Transform engine implementation), which
was measured at commit 81ec4c7. The difference was not traced.

The new check was seen to fail twice in scratch copies. A drain whose port 0
starts on slot 1 gave ``drain port 0 lands on queue slot 1`` and ``BENCH FAIL
1573 errors`` at 28 entries, with no data error, because the register file
takes only slot / 2. With the check forced on at 29 entries (a 9-entry queue)
it reported ``drain port 1 lands on queue slot 0``, which confirms that an odd
queue can't be split. Verilator's lint with ``-Wall`` gave no warning at any
size from 16 to 48, and the four-state reset check (``make reset-check``)
passed.

Sign-off on the new RTL, ``signoff run signoff/salalah_pc.toml --only
lock,design,bench`` and then ``--only coverage,mutants``, each with its own
``--out``::

    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        16 of 16 items passed, 54 s
    figures: bench_block_cycles=1847 bench_rf_entries=28

    PASS  coverage     3 of 3 items passed, 89 s
    PASS  mutants      2 of 2 items passed, 388 s

The lock check was not applicable in this working copy, so it compared
nothing. Lines were 99.0% covered and branches 98.4%. The mutants were 28 of
30 caught over all modules and 20 of 20 in control logic. The two survivors are the ones
explained in `First sign-off runs of the testbench, coverage and mutants
<first_function_runs.rst>`_ (``waiting_maximum`` cleared on accept, and the
reset term of working SRAM 1's read enable).

Cells
-----

Cells come from a scratch copy of the mapping in ``scripts/count_cells.sh``
(Yosys onto the RVT cells at SS), run on chosen units at 28 entries.
``read_slang`` flattens a unit unless it is given ``--keep-hierarchy``, and the
flow keeps the hierarchy, so the engine was mapped both ways.

.. list-table::
   :header-rows: 1

   * - Unit at 28 entries
     - Old RTL
     - New RTL
   * - ``spc_regfile`` alone
     - 5,695 cells, 845.4 um\ :sup:`2`
     - 5,124 cells, 808.0 um\ :sup:`2`
   * - ``spc_drain`` alone
     - 1,117 cells
     - 1,108 cells
   * - ``spc_engine``, hierarchy kept
     - 37,306 cells
     - 36,739 cells
   * - ``spc_engine``, flattened
     - 35,507 cells
     - 35,491 cells

The flops are unchanged (1,224 in the register file). The flattened engine
barely moves because flattening already folded the constants, and the
hierarchical engine loses 567 cells, nearly all in the register file. In the
hierarchical netlist the drain's write address holds no constant bit any more.

Not run
-------

No flow run has been made on the new RTL, so the slew misses, the cells that
``repair_slew.tcl`` adds, and the effect on placement and timing are not yet
measured. The comment in ``repair_slew.tcl`` still names the drain's constant
address bits as the cause, and the electrical row in ``signoff/pending`` stays
until a run shows it gone. ``make cells`` was not run as it is, because it maps
ten units five at a time, and the gate-level runs were not made.
