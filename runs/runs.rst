Salalah-PC runs
===============

One row a run of the implementation flow. WNS and TNS are for ``clk`` at the
slow corner in mode ``func`` (ps), from ``scripts/report_timing.tcl`` until
sign-off times the routed layout. Hold, DRC and routing overflow are blank
until a stage reports them. Area is the standard-cell area after the stage
(um\ :sup:`2`, macros excluded).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - trial
     - working tree between 8f6625e and 81ec4c7, 32 entries
     - detailed placement, then one ``repair_timing`` pass
     - -86.5, +2.5 after repair
     - -2,666, 0 after repair
     -
     - global placement below 0.1
     -
     - 10,869
     - `Trial placement at 32 register-file entries <trial_placement.rst>`_

   * - base
     - 24fac81, 28 entries
     - global placement (CI's stage); then, in a copy, detailed placement and
       one ``repair_timing`` pass
     - -90.5 at global placement, -12.8 after repair
     - -4,063, -38.1 after repair
     -
     - global placement below 0.1
     -
     - 10,795
     - `Placement at 28 register-file entries <placement.rst>`_

   * - base, second run
     - 81ec4c7 (flow of e7ee5b3)
     - clock tree and global routing; detailed routing stopped at 80% of
       its first pass
     - -46.4 after the tree (sign-off SDC, placement parasitics)
     - -1,103
     - 11,916 buffers at the tree, 895 at global routing
     - 0 at global routing
     -
     - 11,220
     - `Clock tree and the first global route <clock_tree.rst>`_

   * - v2
     - 9b7195b (stage A selects after its adders)
     - clock tree and global routing; detailed routing stopped in its first
       pass to free memory and cores for v3
     - -47.5 after the tree, output pins only; -16.5 at register endpoints
     - -1,284
     - 12,237 buffers at the tree, 733 at global routing
     - 0 at global routing
     -
     - 11,180
     - `Clock tree and the first global route <clock_tree.rst>`_

   * - v3
     - 9b7195b (flow of b8adcaf, slots at the pins)
     - global routing; detailed routing in its second pass when stopped
     - -6.5 after the tree, +0.1 after global routing (flow SDC, both on
       ``scan_en`` paths that sign-off holds)
     - 0 after global routing
     - +5.7 ps after global routing
     - 0 at global routing
     - 31,012 router violations after the first pass
     - 11,147
     - `Run v3 <v3.rst>`_

   * - v4
     - 9b7195b (flow of 72ecd21: density 0.56, hold margin 10 ps with hold
       buffers, lower M2 and M3 global capacity)
     - final database and GDS; full sign-off run
     - -14.7 after the tree (``scan_en`` only), +0.05 after global routing;
       sign-off on the extracted layout: setup met in both modes at SS, TT
       and FF
     - 0 at sign-off
     - 2,801 hold buffers at the tree and 613 at global routing; sign-off:
       one endpoint at -0.47 ps (FF)
     - 0 at global routing
     - 0 router violations after 7 passes
     - 10,613
     - `Run v4 <v4.rst>`_

   * - v5
     - 92c2f3d (flow of 0d5d4d8: denser upper grid, slew repair of
       constant-held nets, timing ECO)
     - final database and GDS; the sign-off run was lost with the machine
     - -18.0 after the tree (``scan_en``), +0.16 after global routing;
       -29.16 in the ECO's extraction (flow SDC, endpoint not read)
     -
     - 3,186 hold buffers at the tree and 415 at global routing; the ECO
       took FF hold from -9.06 to +5.00 ps with 20 cells swapped to RVT
     - 0 at global routing
     - 0 router violations after 5 passes
     - 10,620
     - `Run v5 <v5.rst>`_

   * - v6
     - 36373df, drain write ports by queue parity (flow of 784867d: clock
       gates clustered, leaves padded, scan reordered by leaf, 20% slew
       margin, slew repair after global routing)
     - final database and GDS; full sign-off run (``make signoff`` on a
       clean checkout)
     - +0.04 after the tree, +0.05 after global routing; sign-off: +4.7 at
       SS
     - 0 at sign-off
     - 195 hold buffers at the tree and 172 at global routing; the ECO
       took FF hold from -2.57 to +5.14 ps with 22 swaps; sign-off: +5.1 ps
     - 0 at global routing
     - 0 router violations after 8 passes; sign-off: 23,424 M2
       minimum-area violations, the router's patches lost in the ECO
     - 10,395 (sign-off)
     - `Run v6 <v6.rst>`_

   * - v7
     - 36373df (flow of 02af2a8: 30% slew margin, ECO in three sessions,
       one SRAM clock pin a leaf, clock nets on M5 to M7)
     - global routing, stopped with overflow over the register file
     - +0.08 after the tree
     -
     - 1,281 hold buffers at the tree
     - 188 in one tile after 29 extra iterations
     -
     -
     - `Run v7 <v7.rst>`_

   * - v8 (release 1.0)
     - 36373df (flow of b4525d8, then c8861e3 from the ECO on: 30% slew
       margin, ECO in three sessions with setup swaps, one SRAM clock pin a
       leaf)
     - final database and GDS; full sign-off run and the release run
     - +0.08 after the tree, +0.14 after global routing, -3.69 in the ECO's
       extraction before its setup swaps; sign-off: +5.7 at SS
     - 0 at sign-off
     - 1,281 hold buffers at the tree and 186 at global routing; the ECO
       swapped 12 flops to RVT for hold and 2 to SLVT for setup; sign-off:
       +5.0 ps at FF
     - 0 at global routing
     - 0 router violations after 7 passes; sign-off: 0 in ``routing`` and
       ``drc``
     - 10,379 (sign-off)
     - `Run v8 <v8.rst>`_, `Release 1.0 <release_1_0.rst>`_

   * - x9, x9c, x9d, x9e (trials)
     - 36373df; copies of run v8's placement (x9, x9c), of the first run
       v9's (x9d) and of run v9's routed database (x9e)
     - global routing (x9, x9c, x9d); the ECO (x9e)
     - x9c: -11.8 at global routing on a flow-only ``scan_en`` path, -1.1
       next; x9d: +0.005 at global routing
     -
     - x9c: 817 hold buffers at the tree; x9d: 1,696
     - 0 after 11 (x9), 2 (x9c) and 5 (x9d) extra iterations
     -
     -
     - `Clock-pin slew: leaves across macros (trials before run v9)
       <clock_slew_v9.rst>`_
   * - v9 (release 1.1)
     - 36373df (flow of 4aff5dd: leaves across macros mended, SRAM clock
       pins on buffers of their own, padding 8 ps inside the target, frozen
       outline)
     - final database and GDS; full sign-off run and the release run
     - +0.005 after global routing, -15.35 in the ECO's extraction before
       its setup swaps; sign-off: +8.1 at SS
     - 0 at sign-off
     - 1,696 hold buffers at the tree and 461 at global routing; the ECO
       swapped 66 cells to RVT for hold and 2 flops to SLVT for setup;
       sign-off: +2.4 ps at FF
     - 0 at global routing
     - 0 router violations after 9 passes; sign-off: 0 in ``routing`` and
       ``drc``
     - 10,448 (sign-off)
     - `Run v9 <v9.rst>`_, `Release 1.1 <release_1_1.rst>`_

   * - v10
     - 36373df (flow of 9b79086: clock gates split across macros, tree nets
       across macros mended, delay buffers above the latest sink removed,
       SRAM pins padded, padding again after global routing, output buffers
       at their pins)
     - final database and GDS; full sign-off run (``SIGNOFF FAIL`` on
       ``clocks``: clock-pin slew 90.6 ps at TT, 139 pins); not released
     - +0.026 after global routing; the ECO's extraction +12.18; sign-off:
       +12.2 at SS
     - 0 at sign-off
     - 1,778 hold buffers at the tree and 338 at global routing; the ECO
       swapped 12 cells to RVT; sign-off: +5.2 ps at FF
     - 0 at global routing
     - 0 router violations after 10 passes; sign-off: 0 in ``routing`` and
       ``drc``
     - 10,514 (sign-off)
     - `Run v10 <v10.rst>`_, `Clock tree spread (trials before run v10)
       <clock_tree_v10.rst>`_

   * - v11
     - 36373df (flow of 30013dd: run v10's with the far-buffer limit, wide
       leaves halved after the tree, clock-tree swaps in the ECO)
     - global routing, stopped by GRT-0116 (3 gcells over by one track
       after the padding's repairs); the same stage with the fallback of
       commit f0c31eb (trial v11b) ended without overflow; not routed in
       detail
     - -22.7 after global routing, on a clock gate's ``scan_en`` input,
       which sign-off holds
     - -25.9 (endpoint TNS of the repair)
     - 1,692 hold buffers at the tree and 460 at global routing
     - 0 after the fallback's full route (trial v11b)
     -
     -
     - `Run v11 <v11.rst>`_, `Clock tree spread after run v10 (trials before
       run v11) <clock_tree_v11.rst>`_

   * - v12
     - 36373df (flow of d3f7220, run v11's with the global-route fallback;
       ECO of 8b535ce)
     - final database and GDS; full sign-off run (``make signoff`` on a
       clean checkout, started again from the ECO after its fix)
     - -22.7 after global routing on a clock gate's ``scan_en`` input;
       sign-off: +15.0 at SS
     - 0 at sign-off
     - 1,692 hold buffers at the tree and 460 at global routing; the ECO
       swapped 25 cells to RVT for hold; sign-off: -5.84 ps at FF on one
       scan hop, 2 endpoints
     - 0 after the fallback's full route
     - 0 router violations after 9 passes
     - 10,639 (sign-off)
     - `Run v12 <v12.rst>`_
   * - v13
     - 535b460, the three mends at the ports (flow of run v12; clone brought
       to c60a551, with the ECO's hold buffers, during the tree stage)
     - detailed routing, stopped in its second pass: the machine runs the
       flow about 2.1 times slower than run v12's
     - -6.7 after global routing on a clock gate's ``scan_en`` input
     -
     - 1,778 hold buffers at the tree and 189 at global routing
     - 0 after the full route that followed the first padding round
     - 21,984 after the first pass, 6,762 at 90% of the second
     -
     - `Run v13 <v13.rst>`_
   * - v14
     - 535b460, the three mends at the ports (flow of run v13 at a placement
       density of 0.48; clone brought to dbf9d50, the slew repair of
       constant input ports, before global routing, and to f834439, the
       ECO script's restored end, before the ECO)
     - final database and GDS; full sign-off run (``make signoff`` on a
       clean checkout); release 1.2
     - +0.04 after global routing; sign-off: +2.97 at SS
     - 0 at sign-off
     - 502 hold buffers at the tree and 118 at global routing; the ECO
       swapped 3 cells to RVT for hold; sign-off: +6.00 ps at FF
     - 0, no incremental route congested
     - 0 router violations after 7 passes
     - 10,614 (sign-off)
     - `Run v14 <v14.rst>`_, `Release 1.2 <release_1_2.rst>`_

Function runs (bench, coverage, mutants) are recorded in
`First sign-off runs of the testbench, coverage and mutants
<first_function_runs.rst>`_.

CI on a clean clone (``.ci/run`` with an empty HOME) passed in 34 minutes at
commit ac6fb1e, in 11 minutes at commit 784867d on the faster machine of run
v6, in 16 minutes at commit ad6b1fa while run v8's flow ran beside it, in
14 minutes at commit 0e41cb9, the release's documents in place, and in 11
minutes at commit cbc9ec8 while run v9's routing ran beside it, in 12
minutes at commit 9933262 and in 11 minutes at commit 554b59e, the
documents of release 1.1 in place, in 12 minutes at commit 9b79086 (run
v10's flow) and in 13 minutes at commit e53db44, the flow of release 1.1
again with run v10's records, and in 29 minutes at commit 30013dd on the
new machine of run v11, while that run's synthesis and placement ran
beside it, and in 25 minutes at commit 4e10a3f with nothing beside it,
run v11's records in place, and in 11 minutes (666 s) at commit d3f7220 on
the machine of run v12, while that run's clock tree and global routing ran
beside it, and in 23 minutes at commit c60a551 on the slower machine of run
v13, while that run's global routing ran beside it, and in 27 minutes at
commit dbf9d50 on the same machine, at low priority beside run v14's
detailed routing: the
model's checks, the cases unchanged, the documents, the reset check, lock,
design, bench, coverage and mutants, the flow through global placement with
its checks, the early sign-off run and the floorplan and scan check.
