Run v13: the RTL mends at the ports, laid out with main's flow
==============================================================

Run v13 is ``make signoff`` on a clean checkout of commit 535b460 (the
three RTL mends at the ports, ``RF_ENTRIES`` = 28) with an empty build
folder, on a machine of the same size (15 cores, 47 GB). Its flow is run
v12's (`Run v12 <v12.rst>`_), renamed to variant v13. The clone was
brought to commit c60a551 during the clock-tree stage; the
commits between changed no input of the stages before the ECO, but they
add the ECO's hold buffers (commit 620016f).

Synthesis to global routing
---------------------------

The run started at 05:51 on the machine's clock. A CI run of commit
c60a551 ran beside it from 06:25 to 06:48. Synthesis gave 77,160 cells
(run v12: 76,851), the 309 more mostly the scheduler's second long queue.
The tree stage's lines::

    Clock gates split across macros: 28 copies added
    Wide leaves: 72 split, 72 twin buffers added
    Tree nets across macros: 5 buffers moved to a detour point, 4 detour repeaters added
    Leaf padding: 521 buffers, clk sinks 375.8 to 417.3 ps late (41.5 apart), 212.2 to 249.8 ps early (37.6 apart)
    [INFO RSZ-0032] Inserted 1778 hold buffers.

and in global routing::

    [INFO RSZ-0032] Inserted 68 hold buffers.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Incremental global route ended congested (GRT-0116); routing every net again
    Full global route after the incremental one: no overflow
    Leaf padding: 504 buffers, clk sinks 419.9 to 457.8 ps late (37.9 apart), 233.6 to 267.8 ps early (34.2 apart)
    [INFO RSZ-0032] Inserted 121 hold buffers.
    After global routing: 0 pins over max slew, 0 over max capacitance

This time the incremental route that ended congested was the first
padding round's, so the full route came before the padding rather than
after it, as in run v12, and the padding balanced the route that detailed
routing follows. The incremental routes after it ended without overflow.
The setup repair after the padding ended at -6.7 ps on
``u_engine/u_datapath_gate/u_icg/SE``, the clock gate's ``scan_en`` input,
which sign-off holds (run v12: -22.7 ps). Times: synthesis 6 minutes, the
tree 9 minutes, global routing 29 minutes, all three with the CI run or
the trials of the ECO's hold buffers beside them.

Detailed routing, stopped
-------------------------

Detailed routing started at 07:06 on twelve threads. Its first pass took
51 minutes and left 21,984 violations (run v12: 23.7 minutes and 22,139),
mostly on M2 around cell pins::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    273      0    454      0     47      0     27      0
    EOL                  0    798      0     95      0    196      0     38      0      8      0      3
    Metal Spacing      142    368      0   1054      0    623      0    289      0     43      0     17
    Recheck              9   4196      0   2385      0    614      0    136      0     28      0      2
    Short                0    929     22    244     13    484     45    381      7     71      4     13
    eolKeepOut           0   6198      0    388      0   1034      0    258      0     39      0      9

The second pass stood at 90% with 6,762 violations after 73 minutes (run
v12: 43 minutes for the whole pass) when the run was stopped at 09:08.
This machine runs the flow about 2.1 times slower than run v12's: the
first pass of the router took 2.15 times as long on the same thread count
and nearly the same violations, synthesis 6 minutes against 2 minutes 37
seconds, and the CI run 23 minutes against 11. At that rate run v12's
4 hours 16 minutes of detailed routing become about 9 hours, so the run
could not have reached the ECO and sign-off within the session, and it
was stopped rather than left to be cut off. The ECO's hold buffers
(commit 620016f) therefore have not run on the block, and the RTL of
commit 535b460 has no routed layout and no sign-off result.

Not run: the ECO, the final database and GDS, the views, sign-off and the
own checks.

Where the router's violations lie
---------------------------------

After the run was stopped, the detailed router ran again on run v13's
global-routing database (variant v13d, 14 threads, ending after two
passes) to get its violation report. It repeated the first pass exactly
(21,984 violations), and after the second, at 11:27, 2,935 were left.
Binned in 10 um tiles (the cell positions are from the same database)::

    50% of violations in 19 of 205 tiles
    80% of violations in 76 of 205 tiles
    involving register-file nets 1440, clock nets 356, supply 439, leaf pads 45
    tile x 90-100 y 100-110: 154  (util 59%, 13 clock cells, 17 pads)
    tile x 90-100 y 110-120: 151  (util 65%, 41 clock cells, 4 pads)
    tile x 110-120 y 120-130: 148 (util 55%, 45 clock cells, 23 pads)

Every one of the 18 worst tiles lies in the register file, at x 70 to 130
um and y 90 to 140 um. Tiles with six or more leaf pads average 21.2
violations, and tiles with none average 2.3. The spot where run v12's last
passes worked (x 119 to 121, y 118 to 129 um) is among them. What the
router does there, and whether spreading the register file's clock cells
and pads would shorten its passes, was not tried.
