==============================
Salalah-PC integration notes
==============================

Salalah-PC is the pulse compressor of the dual-polarization weather-radar SoC,
and the SoC carries two instances of it, one for each polarization, between
the digital beamformer and the moment estimator. Each instance is the same
flat ASAP7 hard macro (``salalah_pc``), closed at 1.0 GHz at SS (0.63 V,
100 C) with eight SRAM macros inside. The behaviour at the ports and the
registers is given in the Salalah-PC interface document, and the design
behind them in the Salalah-PC specification.

This is release 1.2 of the block, laid out in run v14 (README, section
Release 1.2). It replaces release 1.1, and its RTL carries three mends at the
ports (README, section RTL mends after run v12). Sign-off of run v14 passed
every check that applies except ``rebuilt``, which compared the views of
release 1.1 that were committed at the time, and the release run, with run
v14's views committed, gives ``SIGNOFF PASS`` with nothing pending. The project's own checks pass, the
clock-tree check among them, and so does ``make check-views``. The figures
below come from run v14 unless a table names another run.


Hand-off views
==============

``make views`` writes every view from the final database into
``build/views``, one OpenROAD session a view, and ``make check-views`` then
reads them back as an SoC flow reads them. Only the LEF and the
two Liberty files are kept in the repository (``views/``, copied there by
``make views-commit``), and sign-off's ``rebuilt`` check holds them equal to
what the run rebuilds.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - File
     - Contents
     - In the repository
   * - ``salalah_pc.lef``
     - abstract: outline, signal pins, supply pins, blockages
     - ``views/``
   * - ``salalah_pc.gds``
     - layout, SRAM cells empty (see Known limitations)
     - no
   * - ``salalah_pc.v``
     - netlist without fill, tap and decap cells
     - no
   * - ``salalah_pc_slow.spef``, ``salalah_pc_fast.spef``
     - extracted parasitics, one file a corner
     - no
   * - ``salalah_pc_ss.lib``, ``salalah_pc_ff.lib``
     - timing models (section Timing models)
     - ``views/``
   * - ``salalah_pc_func.sdc``, ``salalah_pc_shift.sdc``
     - the block's constraints in each mode, as sign-off reads them
     - no

Each committed file starts with a comment that names the make target that
wrote it and says what in it is an estimate. The SDC views count the port
budgets from a register clock pin near the mean clock arrival, so they name
leaf pins of the netlist and serve for timing the block's netlist, not its
models.


Outline and placement
=====================

The block is a rectangle twice as wide as tall, with its origin at the lower
left corner. The LEF gives no symmetry, and the views are written for the
``R0`` orientation.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Value
     - Run
   * - Outline (LEF ``SIZE``)
     - 309.96 x 154.98 um, the outline fixed at RTL freeze
     - v14
   * - Area
     - 48,038 um\ :sup:`2`
     - v14
   * - Core inside the outline
     - 305.64 x 150.66 um, 2.16 um from each edge
     - v14

Both instances are meant to be placed in ``R0``, so that each has its beamformer input on
the west, its output stream on the east and its AHB port and clocks on the
north. A mirrored instance is electrically the same netlist, and its models
stay valid, but its pins change edge (``MY`` puts the beamformer input on the
east, ``MX`` the AHB port on the south) and its M9 straps move against the
bump grid, so the bump landing below must be checked again for it.

Nothing of the SoC may be placed inside the outline. The block's own cells
stay 2.16 um inside it, so SoC cells may abut it.

Routing over the block
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Layer
     - Inside the block
     - In the LEF
   * - M1 to M7
     - cell rails, signal routing, supply straps on M5 to M7
     - blocked over the whole outline
   * - M8
     - horizontal supply straps, 1.8 um wide, one for each net every 8 um
     - each strap as an obstruction
   * - M9
     - vertical supply straps, 1.8 um wide, one for each net every 8 um
     - the straps are the pins ``VDD`` and ``VSS``

The SoC must not route on M1 to M7 over the block. On M8 and M9 the straps
leave 2.2 um gaps, which the LEF keeps open, but the SoC should use M8 and
M9 over the block only for its supply, which lands on the M9 straps.


Pins
====

All signal pins are 0.024 um wide and 0.084 um deep, on the layer of their
edge. The pin placer puts them, so their positions follow the placement of
each run. The spans below are run v14's, from its LEF.

.. list-table::
   :header-rows: 1
   :widths: 10 38 8 8 36

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (run v14)
   * - west
     - ``bf_data[127:0]``, ``bf_valid``, ``bf_start``
     - 130
     - M4
     - y = 50.99 to 93.90 um, above the history SRAM
   * - east
     - ``out_data[63:0]``, ``out_valid``, ``out_first``, ``out_last``,
       ``out_ready``
     - 68
     - M4
     - y = 141.71 to 148.14 um
   * - north
     - ``ahb_*``, ``irq``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - 92
     - M5
     - x = 161.20 to 309.13 um
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - 18
     - M5
     - x = 236.84 to 276.88 um, east of the SRAM row

The east pins stand side by side in bus order: ``out_data[31:0]``, then
``out_valid``, ``out_first``, ``out_ready`` and ``out_last``, then
``out_data[63:32]``. The block keeps 320 ps of the cycle for the stream
inside, and the SoC has the rest for the path across the die to the moment
estimator.

The supply pins are ``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``), on
M9 only. Their straps alternate across the whole width, 4 um apart centre to
centre, so each net has a strap every 8 um.

.. list-table::
   :header-rows: 1
   :widths: 12 14 40 34

   * - Pin
     - Straps
     - Centres (x, block coordinates)
     - Extent (y)
   * - ``VDD``
     - 38
     - 7.16 + 8\ *k* um, up to 303.16 um
     - 2.151 to 152.829 um
   * - ``VSS``
     - 39
     - 3.16 + 8\ *k* um, up to 307.16 um
     - 2.151 to 152.829 um

These positions are from run v14's LEF. The grid is built at the floorplan
and does not change after it.


Supply and IR drop
==================

The block is one flat level, and its static IR analysis runs from the SoC's
bumps down to the cells, so it takes the whole 3% drop that the specification
allows on each rail. The SoC therefore has no share of the drop left between a
bump and the block's M9 straps.

The analysis assumes one bump for each rail every 40 um in both directions
over the block, each landing on an M9 strap of its own net. The straps repeat
every 8 um and 40 um is five times that, so one alignment serves every bump:
the instance must be placed so that one VDD bump column falls on a VDD strap
(within 0.9 um of its centre), and the VSS columns must then sit 4 um plus a
multiple of 8 um from the VDD columns. For example, VDD columns at block
x = 31.16, 71.16 and so on put the VSS columns at 11.16, 51.16 and so on. The
straps run the full height, so the bump rows may sit anywhere along them.

.. list-table::
   :header-rows: 1
   :widths: 36 22 22 20

   * - Static IR drop (limit 3% of 0.7 V)
     - VDD
     - VSS
     - Run
   * - Run v4's grid (M9 1.6 um every 40 um)
     - 3.59%
     - 4.53%
     - v4 sign-off
   * - Grid of this release (M8 and M9 1.8 um every 8 um), rebuilt on run
       v4's routed cells
     - 2.58%
     - 2.04%
     - v4, grid rebuilt
   * - Grid of this release, run v6's layout
     - 2.34%
     - 1.61%
     - v6 sign-off
   * - Grid of this release, run v8's layout
     - 2.16%
     - 1.61%
     - v8 release
   * - Grid of this release, run v9's layout
     - 2.19%
     - 1.62%
     - v9 release
   * - Grid of this release, run v14's layout
     - 2.70%
     - 2.06%
     - v14 release

In run v14 both rails are worst at working SRAM 0, near (104.2, 122.8) um
for VDD and (104.2, 122.4) um for VSS, at the typical corner with 83.0 mW,
which is where the sign-off tool reads the drop. The drop rests on the SRAMs'
abstract power figures, so it is an estimate. The rebuilt grid is described
in the run record Static IR drop of the new power grid.


Clocks and resets
=================

``clk`` (1.0 GHz) and ``hclk`` (400 MHz) are asynchronous to each other, and
every path between them inside the block is a synchronizer or a qualified
payload. The SoC times them as asynchronous groups and needs no phase
relation between them.

The SoC's share of each port path is the input or output delay given in the
Salalah-PC specification, section Timing targets, and it counts from the mean
clock arrival at the block's registers. To balance the SoC's tree, the clock
at an instance's ``clk`` pin must therefore lead the SoC registers that talk
to it by the block's mean insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 30 22

   * - Clock
     - Corner
     - Insertion delay in the model, rising edge (run v14)
     - Registers with the SDC's derates, min / mean / max (run v14, own
       checks)
     - Skew at the registers (run v14, own checks)
   * - ``clk``
     - SS
     - 305.6 to 361.9 ps
     - 352.2 / 375.2 / 397.8 ps
     - 45.6 ps
   * - ``clk``
     - FF
     - 204.7 to 244.4 ps
     - 232.6 / 246.2 / 263.5 ps
     - 30.9 ps
   * - ``hclk``
     - SS
     - 95.2 to 109.3 ps
     - 125.0 / 130.5 / 134.1 ps
     - 9.1 ps
   * - ``hclk``
     - FF
     - 64.1 to 77.9 ps
     - 78.8 / 84.7 / 89.7 ps
     - 10.9 ps

The model's figures are its ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, taken over every clock pin of the tree without
derates. The own checks take the registers alone in mode ``func``. The SRAM
clock pins lie within -15.5 to +11.9 ps of the register mean at SS and -6.6
to +16.3 ps at FF (run v14, own checks). The specification's target for the
``clk`` spread over registers and SRAMs together is 50 ps, and run v14 meets
it with 45.6 ps at SS and 30.9 ps at FF. The port registers, which set the
SoC's side of each port path, lie within 14.9 ps of the mean at every corner
(run v14, sign-off's ``clocks``, 50 ps allowed).

``rst_n`` is the core reset, active low and asynchronous. A two-flop
synchronizer inside asserts and releases the core reset on ``clk``, so
``rst_n`` may change at any time, but it must stay low for at least two
``clk`` cycles with ``clk`` running. ``hresetn`` is the fabric reset, and it
is synchronous to ``hclk`` as AMBA defines it. The SoC must assert and release
it on ``hclk`` and hold it for at least one rising ``hclk`` edge, because the
block has no release synchronizer on that side.

At power-up the block expects this order:

#. VDD up, ``test_mode`` and ``scan_en`` at 0.
#. ``clk`` and ``hclk`` running, with both resets low.
#. Both resets released, in either order.
#. Firmware waits for STATUS.CORE_RESET, writes both spectra and the
   configuration, and sets CTRL.ENABLE (section Firmware between dwells).

Each reset acts on its own domain only. What each does at the ports is given
in the Salalah-PC interface document, section Resets.


Timing models
=============

``salalah_pc_ss.lib`` and ``salalah_pc_ff.lib`` are written by OpenSTA's
``write_timing_model`` from the final database and its extracted parasitics,
each in a session that holds only its own corner's libraries. The SS model
is the setup view and the FF model the hold view.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - In the models
   * - Corner
     - SS: 0.63 V, 100 C. FF: 0.77 V, 0 C. The SRAM macros have typical
       timing only (0.7 V, 25 C), which both models use, so both are
       estimates.
   * - Clock latency
     - propagated through the block's tree and inside every arc, so the SoC
       gives the clock at the pin and nothing more
   * - Derates
     - None. ``write_timing_model`` leaves out the SDC's 5% on cells and
       nets and the 10% on the SRAMs.
   * - Clock uncertainty
     - None. The SoC applies its own.
   * - Input driver and output load
     - None. The constraints the models are written from have no
       ``set_driving_cell`` and no ``set_load``, so the SoC's own driver
       and load set the edge rates and output delays.
   * - Output arcs
     - one clock-to-output table per edge, from the latest path, indexed by
       the SoC's load on the pin
   * - Supply pins
     - ``VDD`` and ``VSS`` as ``pg_pin`` groups, with a ``voltage_map`` at
       the corner's voltage
   * - Mode
     - functional, ``test_mode`` at 0 and ``scan_en`` free, so that the
       scan ports keep their arcs
   * - Ports without arcs
     - ``ahb_haddr[1:0]`` and ``ahb_htrans[0]`` (not read), ``test_mode``
       (held at 0)

``write_timing_model`` itself gets two things wrong, and ``make views``
mends both after it. It lists the supply pins as plain inputs, which are
rewritten as ``pg_pin`` groups. It also indexes each output table by the
driver's whole load, so the block's own wire and pins on the output net drop
out. Each table is read again at its index plus that capacitance, which took
run v4's worst output error at SS from 63.5 ps (``scan_out[4]``) to 6.8 ps
(``scan_out[3]``). What is left is the resistance of the block's own wire
between the output buffer and the pin, which the tables cannot hold, so an
output with a long wire inside the block reads slightly early (by at most
0.60 ps in run v14, on the scan outputs).

Three limits follow, and the SoC must allow for them:

* The derates are missing, so every arc is optimistic against the block's
  own sign-off by the margins in the table below.
* An output's arc gives its latest path only, and its earliest path can be
  much earlier (``ahb_hrdata`` is a wide read mux). Hold at the SoC registers
  that the block drives must be checked with the earliest figures below, or
  flat.
* The ``rst_n`` arc counts the block's clock latency, while the block bounds
  ``rst_n`` as an asynchronous input with ``set_max_delay``. The SoC must not
  time ``rst_n`` from the model.

Flat timing of the SoC with each instance's netlist and SPEF (``read_spef
-path`` for each instance) has none of these limits, and it is the
recommended way to sign off hold at the top.

The table gives, for each interface, how much the models are optimistic
against the block's own timing with its sign-off derates, and how far the
earliest clock-to-output lies below the model's value. The figures are from
``make check-views`` on run v14's views and final database (in ps).

.. list-table:: Models against the block's own timing (run v14)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Interface
     - Optimism against derates, SS
     - Optimism against derates, FF
     - Earliest clock-to-output below the model, FF
   * - Beamformer input
     - 35.1 (``bf_start`` setup)
     - 23.3
     -
   * - ``out_ready``
     - 24.4 (hold)
     - 15.2
     -
   * - Stream outputs
     - 29.1
     - 18.2
     - 72.7 (``out_data[55]``)
   * - AHB inputs and ``hresetn``
     - 29.6 (``hresetn`` setup)
     - 17.8
     -
   * - AHB outputs and ``irq``
     - 28.9
     - 16.3
     - 161.6 (``ahb_hrdata[11]``)
   * - Scan inputs
     - 35.7 (``scan_en`` setup)
     - 25.3
     -
   * - Scan outputs
     - 35.1
     - 21.9
     - 37.2 (``scan_out[1]``)
   * - Clock insertion delay
     - 19.9 (``clk``, latest)
     - 13.1
     -

``make check-views`` compares every arc of both models with the block's own
timing at the same corner, read from the database with the extracted
parasitics, and fails when they differ by more than 1 ps or 0.5%. It also
checks the LEF's pins and blockages against the database and the pin table,
and loads the netlist, the SPEF of each corner and the SDC of each mode in
OpenSTA.


Scan
====

Scan is full, with eight chains that each stay in one clock domain. Chain
*i* runs from ``scan_in[i]`` to ``scan_out[i]``. The chains are stitched after
synthesis, and the flop order of each is listed in ``scan_chains.txt`` beside
the final database.

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 28 22

   * - Chain
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
     - Run
   * - 0 to 4
     - ``clk``
     - 1,030 each
     - not inverted
     - v14, ``make scan-check``
   * - 5 and 6
     - ``clk``
     - 1,029 each
     - inverted
     - v14, ``make scan-check``
   * - 7
     - ``hclk``
     - 223
     - inverted
     - v14, ``make scan-check``

Every scan flop (``SDFHx1``) drives only ``QN``, so each flop inverts what it
shifts on, and a chain of odd length inverts as a whole.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Port
     - Functional value
     - In test
   * - ``test_mode``
     - 0
     - 1 for the whole test. The core reset is then ``!rst_n`` directly,
       without the synchronizer, so the tester drives it on ``clk``.
   * - ``scan_en``
     - 0
     - 1 to shift. It selects ``SI`` on every scan flop and opens every
       clock gate.
   * - ``clk``, ``hclk``
     - 1.0 GHz, 400 MHz
     - both at 5 ns (200 MHz) to shift

The tester has 40% of the shift period at each end of a chain (2 ns in and
2 ns out at 200 MHz).


Firmware between dwells
=======================

The filter spectra can only be written while the core is idle, so firmware
stops the core between dwells. The registers are given in the Salalah-PC
interface document, section Registers.

#. Write CTRL.ENABLE = 0. HOPS and PULSE must hold valid values first, since
   a copy with an invalid H or Lp is rejected whole, ENABLE included.
#. Wait for STATUS.COPY_BUSY to read 0, then for STATUS.IDLE to read 1. The
   line in progress ends and the queued blocks are sent first.
#. Write the 1,024 spectrum words at 0x1000 to 0x1FFF. Each access holds
   ``ahb_hreadyout`` low until the core answers, and one that gets ERROR
   means the core was not idle.
#. Write HOPS, PULSE and SHIFT for the next dwell. They take effect at the
   next line start.
#. Write 1 to the STATUS bits to clear them, then set CTRL.ENABLE = 1. The
   next ``bf_start`` starts the first line of the dwell.

After power-up the same steps apply from step 3, with ENABLE still 0 from
reset, because the spectrum store's contents are unknown until written. A core
reset or a fabric reset leaves the store as it was.


Power
=====

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Workload run (``test=workload``, mode ``func``, TT corner)
     - Power
     - Run
   * - Total
     - 83.0 mW
     - v14 release
   * - SRAM macros
     - 53.5 mW
     - v14 release
   * - Clock network
     - 9.4 mW
     - v14 release
   * - Leakage
     - 1.30 mW
     - v14 release
   * - Leakage at SS (0.63 V, 100 C), an estimate
     - 2.61 mW (cells 1.58, SRAMs 1.03)
     - v14, ``make leakage``

The workload keeps the block at full input rate with *H* = 2. The activity
comes from a simulation without cell delays, so glitch power is left out, and
the SRAM power is what their Liberty and the specification's macro figures
give, so it is an estimate. The leakage at SS comes from
``scripts/report_leakage.tcl``: OpenSTA's power report on the final database
with only the SS libraries loaded. Cell leakage depends on no activity, so
none is read. The SRAMs' Liberty is typical only and gives them the same
leakage at every corner, so their share is the typical one.

Known limitations
=================

* The ``clk`` spread is 45.6 ps at SS and 30.9 ps at FF (run v14, own
  checks). It meets the specification's 50 ps, with 4.4 ps to spare at SS.
  Release 1.1 missed the target with 113.9 ps at SS.
* Hold inside the block has +6.00 ps at FF, +14.3 ps at TT and +23.2 ps at
  SS (run v14). The worst path is a scan hop between two multipliers
  (``u_engine/g_multiplier[1].u_multiplier/product_real[1]`` to the ``SI``
  pin of ``u_engine/g_multiplier[2].u_multiplier/imag_a[10]``). Flat timing
  of the SoC may read a block's internal hold a few ps worse than the
  block's own sign-off, so the SoC's flat hold timing should include the
  paths inside the block.
* The SRAMs are the kit's fakeram macros. Their timing is typical only, which
  makes both models estimates, and their layout is empty, so the GDS has
  empty SRAM cells and the SoC's DRC and LVS cannot cover them.
* The models carry no derates and one output value per edge (section Timing
  models).
* ``make check-views`` passes on run v14's views. Every arc agrees with the
  database within 1 ps or 0.5%, and no output arc reads more than 0.60 ps
  early, the scan outputs being the worst. Release 1.1's views failed there,
  their scan outputs 2.1 to 7.7 ps early.
* The SDC has two modes, ``func`` and ``shift``. Capture cycles
  (``test_mode`` at 1, ``scan_en`` at 0) have no mode of their own and are
  not timed as such. Their data paths are the functional ones, which
  ``func`` times at 1 ns.
* The LEF has no antenna information. The kit has no antenna rules, so
  nothing is checked across the block's edge.
* Power and IR drop are judged at the typical corner.
