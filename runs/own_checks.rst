The project's own checks on bad inputs
======================================

Sign-off does not measure utilization, the SLVT share, the clock tree's skew
and insertion delay, the one-cycle register-file read, the nine-cycle loop or
the scan chains, so the project checks these itself (``make own-checks`` and
``make scan-check``). Each check was first run on the trial databases of
session one (``4_cts.odb``, a clock tree built by the stock flow, and its
``1_2_yosys.v``), where all passed, and then on a spoiled copy, where each
failed as it should. The spoiled copies were made in scratch folders and are
not in the repository.

Results on the trial databases
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the trial clock-tree database
   * - Utilization
     - 56.7% (cells 11,238.5 um\ :sup:`2`, macros 14,694.4 um\ :sup:`2`,
       core 45,720.5 um\ :sup:`2`); 53.7% on the placed database
   * - SLVT share
     - 23.0% (21,025 of 91,316 cells)
   * - Clock tree, slow corner
     - ``clk`` registers 363.3 / 406.5 / 464.1 ps (min, mean, max), skew
       100.8 ps, SRAM clock pins -26.4 to +42.5 ps from the register mean;
       ``hclk`` skew 6.1 ps
   * - Clock tree, fast corner
     - ``clk`` registers 239.9 / 267.7 / 322.7 ps, skew 82.8 ps
   * - Register-file read
     - all 144 operand flops reached from the 5 address flops of their own
       port through logic alone
   * - Nine-cycle loop
     - 30 pass changes over 3 blocks, SRAM write at +7, first landing of the
       next pass at +9
   * - Scan shift
     - ``SCAN SHIFT PASS: 8 chains, 7379 flops, 2110 cycles of each clock``
       (chains 0 and 1 of 1,023 flops, 2 to 6 of 1,022, chain 7 of 223)

Failures on spoiled inputs
--------------------------

Utilization, on a copy of the database with 40,000 extra buffers::

    UTILIZATION CHECK FAIL: utilization 65.6% against 54% (cells and macros over the core), more than 5 points off

SLVT share, on a copy with every cell of ``u_engine`` swapped to SLVT::

    SLVT CHECK FAIL: SLVT 64.8% of cells (59200 of 91316), cap 35%

Clock tree, on a copy with the spectrum store's clock pin cut off the tree,
and on the placed database, which has no tree::

    u_spectrum/u_macro/clk is reached by 0 clocks
    CLOCK TREE CHECK FAIL: 1 missing figures at the slow corner
    CLOCK TREE CHECK FAIL: no clock tree buffers in .../3_place.odb

Register-file read, on a copy of the netlist with a flop inserted after one
read-address bit::

    read_data[0]$_DFFE_PP_ (port 0) is not reached from u_engine/u_control/rf_read_address[0]$_DFFE_PP_ through logic alone
    REGFILE READ CHECK FAIL: 72 violations of the one-cycle read

Nine-cycle loop, on a copy of the RTL with one more stage between the
working-SRAM read and the register file::

    block 0 F0 to F1: write at +7, first landing at +10
    LOOP CHECK FAIL: 30 errors

Scan shift, on a netlist with two flops of chain 0 swapped, one flop of chain
5 bypassed and one clock gate's test enable tied low with its enable high::

    FAIL chain 0 (clk, 1023 flops): flop 100 (u_ddc/difference[0][10]$_DFF_P_) follows scan_in after 101 cycles, inverted, against the parity of its position
    FAIL chain 5 (clk, 1022 flops): scan_out differs in 551 of 1088 cycles, it follows scan_in after 1021 cycles, inverted, against the parity of the listed length
    SCAN SHIFT FAIL: 30 failures

and with the last flop of chain 7 dropped from the chain list::

    FAIL netlist registers in no chain: 1, such as ['u_fabric_regs/access_result[19]$_DFFE_PP_']
    SCAN SHIFT FAIL: 2 failures

The clock-tree check holds the ``clk`` spread over the registers and SRAM
clock pins to the specification's 50 ps target since run v6. On run v6's
final database it failed at the slow corner and passed at the fast one::

    clk spread, registers and SRAMs  77.8 ps, over the target of 50 ps
    CLOCK TREE CHECK FAIL: 1 failures at the slow corner
    clk spread, registers and SRAMs  45.8 ps, within the target of 50 ps
    CLOCK TREE CHECK PASS: figures reported, clk spread within target at the fast corner

The leakage report (``make leakage``, run v6 on) stops on a missing
database::

    LEAKAGE REPORT FAIL: no database at /nonexist

A constant-register check (``make check-constant-registers``) stood in for
sign-off's ``rtl`` random runs until those registers got a reset (commit
92c2f3d). Sign-off's ``rtl`` check then passed on run v5's floorplan netlist
(runs/rtl_compare.rst), so the check and its script were removed.

The hand-off view targets stop with an error on a database without routing
(no SPEF), on an SDC without the ``set_driving_cell`` line that they remove,
and on a design without M8 straps.

Limits of these checks
----------------------

* The utilization check holds any database to within 5 points of 54%, which
  suits the floorplan but not necessarily a routed database after repair.
* The clock-tree check holds only the ``clk`` spread to a limit (50 ps, the
  specification's section Clock tree); insertion delay, the SRAM offsets and
  the ``hclk`` skew are reported with no limit.
* The register-file check finds its flops by name and covers the engine's
  read ports, not the drain's.
* The loop testbench runs at 28 entries with the drain always ready, and reads
  engine signals by hierarchical name.
* The scan simulation is zero-delay and two-state, models the cells from
  Liberty through Yosys and the clock gate with a model of its own, and forces
  every clock gate's functional enable low.
