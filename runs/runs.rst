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

Function runs (bench, coverage, mutants) are recorded in
`First sign-off runs of the testbench, coverage and mutants
<first_function_runs.rst>`_.

CI on a clean clone of commit ac6fb1e (``bash .ci/run`` with an empty HOME)
passed in 34 minutes: the model's checks, the cases unchanged, the documents,
the reset check, lock, design, bench, coverage and mutants, the flow through
global placement with its checks, the early sign-off run (lock, placement,
exceptions, constrained and sdc passed in both modes) and the floorplan and
scan check. Synthesis took about 8 minutes of it and global placement about 9.
