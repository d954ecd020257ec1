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

Detailed routing
----------------

Detailed routing took 1 hour 15 minutes on twelve threads (33.9 GB peak),
with 20,308, 2,332, 1,692, 63, 1, 1 and 0 violations after its passes,
530,174 um of wire (M2 94,003, M3 161,406, M4 141,428, M5 70,914, M6 54,397,
M7 8,024) and 815,223 vias.

Timing ECO
----------

The ECO as committed at b4525d8 mended hold only, and its extraction showed
a functional setup path at -3.69 ps at SS::

    worst slack max -3.69
    worst slack min 1.29
    ECO before: 0 slew, 0 capacitance violations

from ``u_engine/u_regfile/read_data[72]`` (on a register-file leaf at 345.6
ps) to ``u_engine/g_multiplier[2].u_multiplier/sum_a[19]`` (on a leaf at
300.3 ps). Commit c8861e3 added setup swaps to the ECO (cells on paths under
2 ps at SS take their SLVT twin, kept only if the endpoint gains and hold
through the cell stays at its margin), and ``make signoff`` was run again in
the same clone brought to that commit. Its stage stamps reran the ECO and
everything after it, and nothing before it (lines from the three sessions' logs)::

    ECO hold endpoints left under 5 ps at FF: 0
    ECO cells swapped for hold: 12
    ECO setup: u_engine/u_regfile/read_data\[72\]$_DFFE_PP_ to SDFHx1_ASAP7_75t_SL for u_engine/g_multiplier[2].u_multiplier/sum_a[19]$_DFF_P_/D, -3.69 to 13.85 ps
    ECO setup: u_engine/slot_data_6\[31\]$_DFF_P_ to SDFHx1_ASAP7_75t_SL for u_engine/u_block_scale/point_maximum[5]$_DFF_P_/D, -0.43 to 23.06 ps
    ECO setup endpoints left under 2 ps at SS: 0
    ECO cells swapped for setup: 2
    ECO cells swapped: 14
    ECO timing after
    worst slack max 5.67
    worst slack min 5.05
    ECO after: 0 slew, 0 capacitance violations

The ECO touched 14 cells, all flops, and moved no wire.

Sign-off
--------

``signoff run signoff/salalah_pc.toml --record`` inside ``make signoff``,
on the final database of commit c8861e3's ECO::

    SIGNOFF FAIL salalah_pc (not signed off): 25 passed; failed: clocks, electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

``electrical`` failed only on its pending row, which nothing failed under any
more, and ``rebuilt`` on the views that the run itself writes; both were
settled before the release run (`Release 1.0 <release_1_0.rst>`_).

.. list-table::
   :header-rows: 1

   * - Check
     - Run v8 (tool's lines)
     - Run v6
   * - ``slack``
     - ``setup/func/SS pass 0.005667 ns``; ``hold/func/FF pass 0.005048 ns``
     - +4.7 ps, +5.1 ps
   * - ``electrical``
     - ``slew/func/SS pass 0 pins over; worst u_engine/u_regfile/place11433/A
       0.2782 ns``, 0 pins at TT and FF
     - 14 pins over at FF
   * - ``clocks``
     - ``slew/func/TT fail 72.948 ps (at most 60),
       u_engine/u_regfile/g_entry[20].value[21]$_DFF_P_/CLK; 55 of 7379 pins
       over``; port skew 26.5 ps at most (50 allowed)
     - 81.7 ps, 45 pins
   * - ``ir``
     - ``drop/VDD pass 2.163 %``, ``drop/VSS pass 1.6076 %``, both at working
       SRAM 1
     - 2.34%, 1.61%
   * - ``routing``
     - 6 of 6 items
     - 23,424 M2 minimum-area violations
   * - ``drc``
     - ``gds/wires pass 0 wires, vias or pins of the database are missing
       from the GDS``; deck: 0 violations in the judged rules, on 100 of the
       die's 496 windows (sign-off's sample)
     - 30,719 V1 enclosures, 12 shapes missing
   * - ``lvs``
     - 7 of 7 items
     - 12 shapes missing from the GDS
   * - ``power``
     - 81.1 mW at TT (macros 53.5, clock 7.9, leakage 1.29)
     - 81.4 mW

The 12 M2 shapes that run v6's GDS lacked went with the patches: with the
ECO writing no database after an extraction, ``lvs`` and ``drc`` find none.

The 55 clock pins lie on 9 leaves, all gated leaves of the register file
(a scratch session with sign-off's TT parasitics): ``clknet_2_2_0`` of
entries 20, 22, 24 and 26, ``clknet_2_1_0`` of entry 10, and
``clknet_2_2__leaf`` of entries 6, 9, 14 and 18, 7 to 10 sinks each, their
far sinks at 62.3 to 72.9 ps. No leaf with an SRAM clock pin is among them
(v6: two).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run v8
     - Run v6
   * - Utilization
     - 54.8%
     - 54.9%
   * - SLVT share
     - 26.2% (20,601 of 78,566)
     - 26.2%
   * - ``clk`` at SS, registers min / mean / max
     - 332.9 / 356.6 / 387.8 ps; spread with the SRAMs 54.9 ps, 4.9 ps over
       the 50 ps target
     - 341.3 / 367.6 / 419.1 ps; 77.8 ps
   * - ``clk`` at FF
     - 216.5 / 234.6 / 271.4 ps; spread 54.9 ps, 4.9 ps over
     - 225.4 / 241.2 / 271.2 ps; 45.8 ps
   * - SRAMs from the register mean
     - +0.5 to +21.9 ps (SS), +4.4 to +22.8 ps (FF)
     - -10.5 to +25.1 ps (SS)
   * - ``hclk`` skew
     - 14.4 ps (SS), 14.9 ps (FF)
     - 13.4 ps, 14.1 ps
   * - Register-file read, nine-cycle loop, scan shift
     - pass
     - pass
   * - Views read back
     - fail: the scan outputs' clock-to-output 1.6 to 8.5 ps early in both
       models; every other arc within 1 ps or 0.5%
     - the same, 1.6 to 7.7 ps
   * - Leakage at SS
     - 2.562 mW (cells 1.531, SRAMs 1.031)
     - 2.565 mW

Which leaves hold the latest ``clk`` registers of run v8 was not traced.
