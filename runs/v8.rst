Run v8: release 1.0
===================

Run v8 is ``make signoff`` on a clean checkout of commit b4525d8 (RTL of
commit 36373df, ``RF_ENTRIES`` = 28) with an empty build folder, on a machine
of 15 cores, and is the run of release 1.0 (`Release 1.0
<release_1_0.rst>`_). Its flow is run v6's (`Run v6 <v6.rst>`_) with three
changes, each from run v6's sign-off:

.. list-table::
   :header-rows: 1

   * - Miss in v6
     - Cause
     - Change in v8
   * - ``electrical``: 14 pins over at FF on one net, up to 325.8 ps
     - the far loads of a 123-load select read 33% more slew extracted than
       at global routing, where the margin allowed 25%
     - ``SLEW_MARGIN`` = 30 in every ``repair_design`` and the slew repair
   * - ``routing``, ``drc``: 23,424 M2 minimum-area violations, 30,719 V1
       enclosures
     - the ECO wrote its database after ``extract_parasitics``, which drops
       the router's patch wires
     - the ECO in three sessions (swap, apply, report), none writing after an
       extraction
   * - ``clocks``: two leaves over the clock-slew limit carried SRAM clock
       pins, one of them both of working SRAM 0's
     - about 25 fF a pin on one leaf buffer
     - at most one SRAM clock pin a leaf

Run v7 had these three and clock nets on M5 to M7, and was stopped in global
routing (`Run v7 <v7.rst>`_); run v8 routes clock nets on the platform's M4
to M7, so the register file's gated leaves, the rest of v6's clock-slew
miss, have no change of their own.

Synthesis to global routing
---------------------------

Synthesis took 4 minutes 2 seconds (76,859 cells, as in v6), global
placement 5 minutes 18 seconds. Placement repair with the 30% margin ended
with 10 nets repaired and 19 buffers in its last pass. Up to global routing
the run is the same as v7's, since nothing before global routing differs.

The tree stage took 4 minutes 25 seconds::

    Leaf padding: 37 buffers, clk sinks 353.7 to 401.5 ps late (47.8 apart), 193.3 to 238.2 ps early (44.8 apart)
    Scan reorder: hops between leaves 3875 to 863, hop length 29436 to 23397 um, 32 scan buffers removed

Setup repair after the tree ended at +0.08 ps. Hold repair found 1,727
endpoints and added 1,281 hold buffers (v6: 195), and left
``u_output/g_ready_copy[1].ready_flop`` 14.3 ps short of its 10 ps margin.
The 30% margin changed placement, and with it the tree, so that the padding
needed 37 buffers where v6's needed 216; why hold repair then needed six
times v6's buffers was not traced.

Global routing with its repair took 13 minutes 16 seconds and ended with no
overflow (M2 39.6%, M3 34.8%, M4 27.3%, M5 11.4%, M6 10.7%, M7 1.8%) and
668,847 um. The flow's repair added 10 buffers on 5 nets before routing and
55 on 33 after it; setup repair found 222 endpoints and ended at +0.14 ps,
hold repair found 195 and added 186 hold buffers. The slew repair after
routing added 3 buffers on 2 nets::

    After global routing: 0 pins over max slew, 0 over max capacitance

Slew in a scratch OpenROAD session (``report_check_types -max_slew
-max_capacitance``, one session a corner), first on the tree's database with
placement parasitics::

    corner SS: 0 pins over max slew, 0 over max capacitance
    corner TT: 0 pins over max slew, 0 over max capacitance
    corner FF: 0 pins over max slew, 0 over max capacitance

and then on ``5_1_grt.odb`` with global-routing parasitics::

    corner SS: 0 pins over max slew, 0 over max capacitance
    corner TT: 0 pins over max slew, 0 over max capacitance
    corner FF: 0 pins over max slew, 0 over max capacitance
