Clock tree of run v5: skew target, leaf padding and scan order
==============================================================

The ``clk`` tree of run v5 feeds 7,156 scan flops, 36 clock gates and ten
SRAM clock pins. The target is a spread of at most 50 ps over the register
and SRAM clock pins at SS and at FF, as derived in the specification
(section Clock tree). This record compares the tree that the main run v5
built with the committed flow against variant v5ct, which rebuilt the tree
stage from v5's placed database with other tree settings, padded the early
leaves and reordered the scan chains by leaf. v5ct ran ORFS's tree stage
with the settings on make's command line and a copy of ``post_cts.tcl`` that
pads the leaves and sources ``flow/scripts/scan_reorder.tcl`` ahead of timing
repair. The figures below come from the tree stage (``4_cts.odb``), with
placement parasitics and M5 clock wires, from ``scripts/check_clock_tree.tcl``
unless another source is named. Nothing of v5ct has been routed; run v5's
own flow does not hold these changes, and run v6's does.

Why the stock tree misses
-------------------------

On v5's tree the check reads::

    corner slow (SS), 639 tree buffers, parasitics estimated from placement
    clk registers   7156 pins  min  409.2  mean  428.2  max  465.1  skew   55.9 ps
    clk SRAMs         10 pins  min  425.7  mean  448.6  max  470.7  skew   45.0 ps
    corner fast (FF), 639 tree buffers, parasitics estimated from placement
    clk registers   7156 pins  min  262.8  mean  278.4  max  313.1  skew   50.3 ps
    clk SRAMs         10 pins  min  278.0  mean  298.8  max  320.0  skew   42.0 ps

With the SRAM pins the spread is 61.5 ps at SS and 57.2 ps at FF. A scratch
OpenROAD session (same parasitics, SS) traced the earliest and latest pins
of each branch back to the root. Within a leaf the sinks lie 1 ps
apart (median), so the spread is between leaves, and it has four causes:

* The last level of the register H-tree drives up to 15 leaf buffers
  (``BUFx24``, 2.3 fF each) over 40 to 70 um of wire. A far leaf gets its
  input 20 to 30 ps after a near one.
* The SRAM clock pins load the leaf they hang on. ``clkbuf_leaf_86_clk_regs``
  carries working SRAM 0's ``wclk`` and ``rclk`` 11 um away, and its stage
  takes 52 ps against 38 ps on an ordinary leaf. Its registers are the latest
  of the block. The last two stages of the earliest and the latest register
  (location in um, arrival at the output in ps)::

      u_scheduler/blk_info[45]$_DFF_P_/CLK 409.201965
       clkbuf_4_12_0_clk_regs BUFx24_ASAP7_75t_L ( 131.8, 86.4) out 367.7 fanout 15 hpwl 38.7
       clkbuf_leaf_122_clk_regs BUFx24_ASAP7_75t_L ( 132.6, 90.2) out 408.9 fanout 16 hpwl 16.8
      u_engine/u_regfile/read_data[49]$_DFFE_PP_/CLK 463.799622
       clkbuf_4_7_0_clk_regs BUFx24_ASAP7_75t_L ( 94.3, 93.4) out 376.5 fanout 13 hpwl 43.0
       clkbuf_leaf_86_clk_regs BUFx24_ASAP7_75t_L ( 84.6, 107.0) out 450.8 fanout 14 hpwl 16.3

* The tree builder puts the 36 clock gates on a tree of their own (its macro
  tree) in clusters of four within 168 um, with long unbuffered wires, and
  balances the gated branches against the register tree with chains of
  ``BUFx24`` delay buffers, 26 to 32 ps each (19 in v5). The register-file
  gates then arrive 38 ps apart (entry 0 at 341.9 ps, entry 9 at 379.7 ps),
  and their leaves span 418 to 465 ps.
* The register tree itself waits behind three of those delay buffers, about
  100 ps, so that the gated branches can catch up, which adds to the
  insertion delay of every register.

Tree settings tried
-------------------

Each trial rebuilt only the tree on run v4's placed database, which was
ready first, and read the arrivals in a scratch session as the check does
(SS, register and SRAM clock pins together):

.. list-table::
   :header-rows: 1

   * - Setting (added to the flow's two flags)
     - Min (ps)
     - Max (ps)
     - Spread (ps)
     - Delay buffers
   * - none, as v4
     - 414.5
     - 485.7
     - 71.2
     - 23
   * - ``-balance_levels``
     - 414.5
     - 485.7
     - 71.2
     - 23
   * - ``-buf_list BUFx12_ASAP7_75t_L``
     - 419.6
     - 495.7
     - 76.1
     - 24
   * - ``-distance_between_buffers 25``
     - 430.7
     - 495.0
     - 64.3
     - 26
   * - sink clusters of 10 within 20 um
     - 401.7
     - 487.5
     - 85.8
     - 21
   * - clock-gate clusters of 10 within 30 um
     - 348.3
     - 418.2
     - 69.9
     - 8
   * - the same, and sink clusters of 20 within 30 um
     - 327.2
     - 421.7
     - 94.5
     - 4
   * - clock-gate clusters of 10 within 30 um, leaf padding at SS
     - 368.4
     - 418.2
     - 49.8
     - 8

``-balance_levels`` built the same tree. ``BUFx12`` halves the load at the
last level but drives it more weakly. A buffer every 25 um shortens the
trunk's wires but leaves the last level as it was. Small sink clusters hang
single flops straight on last-level buffers, one stage short, and these
arrive 25 to 45 ps early. Clock-gate clusters within 30 um give each gate a
buffered branch, and the builder then needs 8 delay buffers instead of 23,
which takes 68 ps off every register's insertion delay but leaves the spread
between leaves as it was. No tree setting reached the target, so the leaves
are trimmed after the tree.

Leaf padding
------------

After the SRAM clock pins are hung, the constraints are read and every leaf
whose clock sinks arrive more than 50 ps before the latest clk sink gets a
``BUFx4_ASAP7_75t_L`` in front of it, in up to four rounds. Only early leaves
are padded, so the latest arrival and the insertion delay stay as the tree
builder left them. With both corners loaded, a pin's late arrival is the SS
one and its early arrival the FF one, so the FF target is read on early
arrivals and scaled by 0.95 / 1.05. A leaf whose latest sink is within 25 ps
of the latest clk sink is left alone, since its pad (about 20 ps at SS) would
move the maximum. In v5ct::

    Leaf padding round 1: latest clk sink 428.7 ps late, 255.7 ps early, 184 leaves to pad
    Leaf padding round 2: latest clk sink 427.8 ps late, 255.4 ps early, 67 leaves to pad
    Leaf padding round 3: latest clk sink 427.8 ps late, 255.4 ps early, 11 leaves to pad
    Leaf padding round 4: latest clk sink 427.8 ps late, 255.4 ps early, 3 leaves to pad
    Leaf padding: 265 buffers, clk sinks 379.1 to 427.8 ps late (48.7 apart), 210.3 to 255.4 ps early (45.2 apart)

An earlier run of v5ct padded for SS alone (160 pads). It reached 50.8 ps
at SS but 59.7 ps at FF, because the late leaves are late mostly in wire,
which does not speed up at FF, while the pads and delay buffers do. Another
scaled the FF target by 1 / 1.16, the ratio of late to early FF arrival that
the check and the flow gave on v5ct. It needed 382 pads and gave the same
extremes (below), so the 0.95 / 1.05 version stands.

Scan order by leaf
------------------

``flow/scripts/scan_reorder.tcl`` traces each chain from ``scan_in[i]`` to
``scan_out[i]`` in the netlist, keeps its flops, its first flop and its last
flop, and orders the flops in between leaf by leaf: the leaves on a short
path from the first flop's leaf to the last flop's, and the flops of a leaf
on a short path towards the next leaf. It then traces the chains again and
stops if a chain's length, ends, domain or flops differ, or if it ends on a
synchroniser's first stage. In v5ct::

    Scan reorder: chain 0 on clk, 1023 flops on 56 leaves, hops between leaves 337 to 55, hop length 2110 to 1640 um, longest hop 47.5 to 34.9 um
    Scan reorder: chain 2 on clk, 1022 flops on 203 leaves, hops between leaves 837 to 203, hop length 5110 to 6520 um, longest hop 136.0 to 99.6 um
    Scan reorder: chain 7 on hclk, 223 flops on 13 leaves, hops between leaves 86 to 13, hop length 564 to 404 um, longest hop 39.5 to 39.5 um
    Scan reorder: hops between leaves 3870 to 842, hop length 29833 to 23039 um, 35 scan buffers removed

The 35 buffers that placement's repair had put on scan hops fed nothing
after the reorder and were removed. In chains 1 and 2, which cross the
register file, whose gated leaves interleave, the hops grow longer (chain 2
from 5,110 to 6,520 um), and in the other chains they shrink.

The script stopped, as it should, on two bad inputs in scratch sessions on a
tree built on run v4's placement: on the database with one ``SI`` opened in
chain 3 ("chain 3 ends at u_engine/u_drain/_0031_, which reaches {}, not
scan_out[3]"), and with a copy that reverses each new order ("chain 0 ends
at scan_in[0], which reaches {}, not scan_out[0]"). Run again on its own
output there, it found the same 827 hops between leaves and removed nothing.

Results
-------

Run v5re is a scratch copy of v5's tree stage with the committed settings
and the reorder alone. Its tree report matches v5's line for line, so its
skew was not measured again. Hold buffers are counted in the database, as
cells whose names end in ``hold`` and a number, because the repair's own
line (``RSZ-0032``) gives the count of its last pass only (its ``Buffers``
column starts again at each pass).

.. list-table::
   :header-rows: 1

   * - Tree stage
     - v5
     - v5re
     - v5ct
   * - ``CTS_ARGS`` beyond ``-sink_clustering_enable -repair_clock_nets``
     - none
     - none
     - ``-macro_clustering_size 10 -macro_clustering_max_diameter 30``
   * - Delay buffers, leaf pads
     - 19, 0
     - 19, 0
     - 7, 265
   * - SS register pins, min / mean / max (ps)
     - 409.2 / 428.2 / 465.1
     - as v5
     - 379.2 / 395.1 / 421.0
   * - SS SRAM pins, min / max (ps)
     - 425.7 / 470.7
     - as v5
     - 393.3 / 428.0
   * - SS spread, registers and SRAMs (ps)
     - 61.5
     - as v5
     - 48.8
   * - FF register pins, min / mean / max (ps)
     - 262.8 / 278.4 / 313.1
     - as v5
     - 243.2 / 257.4 / 288.5
   * - FF SRAM pins, min / max (ps)
     - 278.0 / 320.0
     - as v5
     - 264.7 / 295.4
   * - FF spread, registers and SRAMs (ps)
     - 57.2
     - as v5
     - 52.2
   * - Hold endpoints before repair (``RSZ-0046``)
     - 3,297
     - 1,723
     - 1,683
   * - Hold buffers in the database
     - 3,186
     - 1,795
     - 1,633
   * - of which feed only a scan ``SI``
     - 1,718
     - 431
     - 426
   * - of which feed an SRAM input
     - 158
     - 168
     - 112
   * - Hold buffers by ``RSZ-0032``
     - 1,848
     - 908
     - 1,404
   * - Worst setup after repair, flow SDC (ps)
     - -18.0 at ``u_engine/u_datapath_gate/u_icg/SE``
     - +0.4
     - -11.4 at ``u_engine/u_datapath_gate/u_icg/SE``
   * - Worst hold left (ps, against the 10 ps margin)
     - -13.1 at ``u_output/g_ready_copy[6].ready_flop``
     - -13.1, the same pin
     - -9.2, the same pin

The setup misses are ``scan_en`` paths into a clock gate's ``SE``, which
sign-off holds constant. On run v4's placement the reorder alone took the
hold endpoints from 3,323 to 1,686 and the hold buffers from 3,130 to 1,607
(v4's record gives 2,801, the ``RSZ-0032`` figure).

The scan shift check passed on v5ct's tree-stage database with its new
chain list. It ran as ``make scan-check`` runs it, but with ``--jobs 1``,
since a routing run held the other cores::

    chains: .../v5ct/scan_chains.txt, 7379 flops, lengths [1023, 1023, 1022, 1022, 1022, 1022, 1022, 223]
    SCAN SHIFT PASS: 8 chains, 7379 flops, 2110 cycles of each clock

What is missed and what was not run
-----------------------------------

The target is met at SS (48.8 ps) and missed at FF by 2.2 ps (52.2 ps). The
padding reads FF on early arrivals and scales the target by the derates
alone, while on this tree the check's late FF arrivals ran 1.16 times the
early ones, so 45.2 ps early became 52.2 ps late. With the target scaled by
1 / 1.16 the padding found the earliest FF sinks, on
``clkbuf_3_1__f_u_output\/stage0_clk``, a last-level buffer of the output
stage's gated tree that drives seven flops over 87 um directly. Their SS
arrivals run from 379.7 to 404.3 ps, within the 25 ps that the padding keeps
clear of the maximum, so that leaf was left alone and FF stayed at 52.2 ps.
A pad there would take its latest sink to about 424 ps, still under the
427.8 ps maximum, so a keep-clear distance of 20 ps, or a leaf buffer for
that branch, would likely close it. Neither was tried.

Every figure here is from the tree stage with placement parasitics. On run
v4 the registers spread over 71.2 ps at the tree stage (scratch session, as
above) and over 100.1 ps on the routed and extracted block (the check), so
routing is expected to add skew here as well, most of it in leaf and
last-level nets, which the estimate takes at M5's
resistance but which route lower. v5ct has not been routed, so neither its
routed skew, its hold buffers after global routing nor sign-off's
``clocks`` and ``slack`` checks have been seen. The 265 pads and the hold
buffers were legalised by the stage's own detailed placement, and no
congestion check was made.

Not tried: ``-sink_clustering_levels``, ``-num_static_layers``,
``-clustering_exponent`` and ``-clustering_unbalance_ratio``,
``-delay_buffer_derate``, ``-no_insertion_delay`` (which, by the closing
notes, raised register skew elsewhere), a trunk of our own with
``-clk_nets``, and a clock wire estimate other than M5's for the leaf nets.
