# Salalah-PC

Salalah-PC is the eight-beam pulse compressor of a dual-polarization weather-radar SoC, built as one flat ASAP7 hard macro. It takes the digital beamformer's eight beams of 16-bit I/Q, splits each beam into a short-pulse and a long-pulse channel with a quarter-rate downconverter and a 15-tap halfband decimator, and compresses both by fast convolution: overlap-save blocks, a 512-point radix-4 FFT, a spectrum multiply and the inverse FFT, with block floating point and round-half-to-even saturation at every narrowing. It then fills the long pulse's blind range from the short channel and streams one range line per beam to the moment estimator. The core runs at 1.0 GHz (SS, 0.63 V, 100 C) with eight SRAM macros, and the registers sit on a 400 MHz AHB-Lite port. `doc/specification.rst` is the specification, `doc/interface.rst` the behaviour at the ports and registers, `doc/integration.rst` the notes for chip integration, and `doc/design_review.rst` the review results.

![Floorplan of run v14](runs/v14_floorplan.png)

The picture shows run v14's final database (`make floorplan-picture`, drawn by `scripts/floorplan_picture.py`): the eight SRAM macros named, the standard cells coloured by unit, the pins on their edges (beamformer input west, output stream east, AHB port and clocks north, scan south), and no routing. The routed layout is in `runs/v14_routed.png`.

## Release 1.2

This is release 1.2 of the block, at commit 8f04d28 (views and recorded figures of run v14; flow of f834439). It is run v14: `make signoff` on a clean checkout of commit 8e1dda3 with an empty build folder, brought to dbf9d50 before global routing and to f834439 before the ECO (each time `make signoff` started again in the same clone, and the stage stamps reran only the stage that had stopped and those after it), then `signoff run signoff/salalah_pc.toml --release` on the same build once the views it wrote were committed (`runs/release_1_2.rst`, `runs/v14.rst`). Its RTL carries the three mends at the ports (commit 535b460, section RTL mends after run v12). The release run's verdict is **SIGNOFF PASS**: 29 of sign-off's checks that apply pass, none is pending, and `signoff/pending` is empty. Setup is met at every corner in both modes (worst +2.97 ps at SS), hold too (worst +6.00 ps at FF), and the project's own checks all pass, the clock-tree check among them (`clk` spread 45.6 ps at SS and 30.9 ps at FF against the 50 ps target). **The block is signed off.** Release 1.2 replaces release 1.1, whose three defects at the ports it mends.

## Release 1.1 (replaced by release 1.2)

This was release 1.1 of the block, at commit 3d4d997 (views and recorded figures of run v9; flow of 4aff5dd). It was run v9: `make signoff` on a clean checkout of commit 4aff5dd with an empty build folder (flow to GDS, hand-off views, the full `signoff` run and the project's own checks), then `signoff run signoff/salalah_pc.toml --release` on the same build once the views it wrote were committed and the pending list emptied (`runs/release_1_1.rst`). Its release run's verdict was **SIGNOFF PASS**. All 29 of sign-off's checks that apply pass, none is pending, and `signoff/pending` is empty: setup and hold at every corner in both modes, slew, clock-pin slew and port skew, IR drop, routing, DRC, LVS, the comparison with the RTL and the committed views. Release 1.1 was signed off.

Release 1.0 (run v8, `runs/release_1_0.rst`) failed sign-off on the clock-pin slew of the register file's gated leaves; run v9 traced that to leaf buffers standing on the far side of working SRAM 0 from their registers and mended it after the tree (`runs/clock_slew_v9.rst`). Not every target is met: the project's own clock-tree check fails, since the `clk` registers spread over 113.9 ps at SS against the specification's 50 ps target (open items).

## Run v10, after release 1.1 (not released)

Run v10 (`make signoff` on a clean checkout of commit 9b79086, `runs/v10.rst`) took the `clk` spread from 113.9 to 55.7 ps at SS and from 90.6 to 55.2 ps at FF, by splitting the register file's clock gates across working SRAM 0, mending every tree net that crosses a macro and padding the early leaves again on global-routing parasitics (`runs/clock_tree_v10.rst`). Its ECO needed 12 swaps (v9: 68), sign-off read setup +12.2 ps at SS and hold +5.2 ps at FF, and `make check-views` passed, with each output port's buffer at its pin. Its sign-off run **fails** `clocks`: the clock-pin slew at TT reads 90.6 ps against 60 ps on 139 of 7,379 register clock pins, because the new mend moved 7 leaf buffers of one tree net some 50 um from their registers, and the split gates' leaves spread wider than before. Global routing already showed it (129 pins over), but the trials before the run did not read the clock-pin slew there. A follow-up that limits the mend's moves (commit c70a89b, trial x10h) still read 41 pins over at global routing, on the split gates' leaves. Run v10 is therefore not released; release 1.1 and its views stay, and the flow on main went back to release 1.1's in commit d21bf43 until run v11.

## Run v11, after release 1.1 (stopped at global routing)

Run v11 (`make signoff` on a clean checkout of commit 30013dd, `runs/v11.rst`) ran run v10's flow with the far-buffer limit of commit c70a89b, with each leaf whose sinks span more than 40 um halved after the tree (the cause of run v10's clock-pin slew failure), and with a clock section in the timing ECO that swaps clock-tree cells for faster or slower twins on the extracted tree, since global routing misreads the register file's gated sinks against the rest by some 13 ps (`runs/clock_tree_v11.rst`). It **stopped in global routing**: after the leaf padding (977 pads) and its repairs, the incremental route left 3 gcells over by one track in the register file and gave up (GRT-0116). Commit f0c31eb follows such a route with a full one; that stage, rerun on run v11's tree (trial v11b), ended without overflow and with 0 pins over Liberty's slew and capacitance limits, and a scratch reading of its database put every register clock pin under 60 ps at TT (worst 38.6 ps; trial x10h of run v10's flow: 41 pins over, 108.4 ps), but the `clk` spread at 57.8 ps at SS and 41.0 ps at FF on global-routing parasitics, which is what the ECO's clock section would have to close. Run v12 took that flow through detailed routing, the ECO and sign-off.

## Run v12, after release 1.1 (not released)

Run v12 (`make signoff` on a clean checkout of commit d3f7220, run v11's flow with the fallback, `runs/v12.rst`) stopped in the ECO on a bug of its clock section (a rejected swap taken back with two library cells, STA-0116); commit 8b535ce fixed it and `make signoff` in the same clone reran the ECO and everything after it on the routed database. The ECO's eight clock swaps took the extracted `clk` spread from 61.2 to 45.7 ps at SS, and **the project's clock-tree check passes for the first time: 45.7 ps at SS and 36.8 ps at FF against the 50 ps target**. Every own check passes (utilization 55.0%, SLVT 25.6%, the one-cycle register-file read, the nine-cycle loop, the scan shift through all eight chains), and sign-off passes 26 checks, among them `clocks` (clock-pin slew 55.9 ps at TT, 0 of 7,379 pins over 60), setup (+15.0 ps at SS), `electrical`, `ir` (VDD 2.23%, VSS 1.64%) and `rtl`. It **fails** `slack` on hold at FF by 5.84 ps on one scan hop, `u_engine/slot_data_6[63]` to `u_scheduler/long_lp_q[3]/SI` (and a second endpoint by 0.04 ps), which the ECO, swapping only threshold voltages, could not mend, its launch flop already RVT; and `rebuilt`, since the committed views are release 1.1's. Run v12 is therefore not released. Detailed routing took 4 hours 16 minutes, its last four passes on a crowded spot of leaf pads in the register file. The flow on main is run v12's (commit 8b535ce) with the ECO's hold buffers (commits 620016f and 528410c), which run v14's ECO did not need, a placement density of 0.48 in place of 0.56 (commit 8e1dda3) and the slew repair of input ports held constant (commit dbf9d50) and the ECO script's restored end (commit f834439), all from run v14. Release 1.1's flow is that of commit 4aff5dd, and release 1.1 and its views stayed the block's release until release 1.2.

## RTL mends after run v12

Three defects at the ports were mended in one change of the RTL (commit 535b460), each with a case of the top-level testbench that fails on the RTL before it and passes after it (commit c60a551):

| Defect | Mend | Testbench run |
|---|---|---|
| A short block could start inside the 32-sample hold-back, between the push of a ready point's job and the batch's arrival in the scheduler (60 to 80 cycles), and at a line's end, where the distance read 511 while the waiting batch was still on its way | `spc_line_control` holds `next_ready_distance` at 0 from that push, or from an end that releases a waiting batch, until the batch is queued | `test=cut` (block order) |
| A new long batch replaced what was left of the one before, so at a line's end up to 8 queued blocks were dropped with no ring write to their slots | `spc_scheduler` holds two long batches, the older first, each dropped only by a ring write to its own slots | `test=overrun` |
| A fabric reset in the first data-phase cycle of a spectrum write stored that cycle's bus data | `spc_fabric_regs` starts no spectrum access, answer, abort or configuration copy in a cycle with `hresetn` low | `test=fabric_reset` |

The RTL grows from 76,851 to 77,160 cells at synthesis (run v13). Run v13 (`make signoff` on a clean checkout of commit 535b460, main's flow, `runs/v13.rst`) repeated run v12's path through global routing (GRT-0116 in the first padding round, the full route without overflow, 0 pins over slew or capacitance), but it ran on a machine about 2.1 times slower than run v12's: the router's first pass took 51 minutes against 23.7 for nearly the same 21,984 violations, and the second pass stood at 90% after 73 minutes. At that rate detailed routing alone would have taken about 9 hours, longer than the session, so the run was stopped during the second pass. The ECO, sign-off and the own checks did not run, and the ECO's hold buffers have been tried only on the platform's gcd design. Run v14 (`make signoff` on a clean checkout of commit 8e1dda3, `runs/v14.rst`) places the cells at a density of 0.48 in place of 0.56: in run v13 they took 36.5% of the free area, yet the register file's tiles held 55 to 74% of cell area and every one of the router's worst tiles. Its global routing first stopped on a slew miss on `test_mode`'s net, which the wider placement made 220 um long and which no repair buffered, since it is held constant; commit dbf9d50 buffers such nets, and global routing then ended with no overflow, 0 pins over slew or capacitance, setup met (+0.04 ps) and hold at its 10 ps margin. Detailed routing then converged faster on the same machine and ended with 0 violations after 7 passes in 3 hours 56 minutes (run v12: 9 passes, 4 hours 16 minutes on a machine 2.1 times faster); after its first five it left 21,263, 2,314, 1,527, 52 and 5 (run v12: 22,139, 2,967, 1,873, 168 and 53). The ECO then stopped at once on a syntax error that commit 620016f had left in `flow/scripts/eco.tcl` (the apply step's end and closing brace were lost); commit f834439 restores them, and the ECO on the routed database read the `clk` spread at 50.6 ps at SS and 30.9 ps at FF before its swaps and 45.6 and 30.8 ps after one clock swap, and needed 3 hold swaps and no hold buffer. Sign-off then passed on every check but `rebuilt`, which compared release 1.1's committed views, and every own check passed; with run v14's views committed, the release run gave **SIGNOFF PASS** (section Release 1.2). **This RTL is laid out and signed off as release 1.2.**

Figures name the run that made them (`runs/runs.rst`). "v14 release" is the release run of release 1.2 (its figures equal those of the sign-off run inside `make signoff`), "v14" the flow's own reports of the run, and "own checks" the project's scripts on its final database, all in `runs/v14.rst` and `runs/release_1_2.rst`.

| Target (requirements) | Measured | Run | State |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C | setup met in both modes at SS, TT and FF on the extracted layout; worst +2.97 ps at SS (`u_engine/u_regfile/read_data[72]` to `u_engine/g_multiplier[2].u_multiplier/sum_a[19]`) | v14 release | met, with less margin than release 1.1's +8.1 ps |
| Hold at every corner | +6.00 ps at FF (`u_engine/g_multiplier[1].u_multiplier/product_real[1]` to `u_engine/g_multiplier[2].u_multiplier/imag_a[10]/SI`, a scan hop), +14.3 ps at TT, +23.2 ps at SS; the ECO swapped 3 cells to RVT for hold and needed no hold buffer | v14 release, v14 | met (release 1.1: +2.4 ps at FF) |
| Fabric clock 400 MHz, asynchronous | timed in both modes; every crossing listed (one reset, the synchronisers and their qualified payload) | v14 release (`crossings`) | met |
| Setup uncertainty 30 ps core, 75 ps fabric, hold 10 ps | in the SDC of both modes; the flow repairs hold with 10 ps more | v14 release (`sdc`) | met |
| Beamformer input 450 ps, output stream 650 ps, AHB 1.25 ns | in the SDC against the mean clock arrival; met, and every port register lies within 14.9 ps of the mean arrival (50 ps allowed for `clk`, 125 ps for `hclk`) | v14 release (`slack`, `clocks`) | met |
| Full scan, eight chains, scan shift at 200 MHz | seven `clk` chains of 1,029 to 1,030 flops, one `hclk` chain of 223, all 7,431 flops; every chain shifts a random pattern through on the final netlist; shift-mode setup and hold met at every corner | own checks, v14 release | met (the shift simulation is zero-delay) |
| Outline twice as wide as tall, at most 48,100 um2 | die 309.96 x 154.98 um (48,038 um2), the outline fixed at RTL freeze | v14 release (`goals`) | met |
| Clock skew (the specification's target: 50 ps over the `clk` registers and SRAM pins) | `clk` 45.6 ps at SS and 30.9 ps at FF, registers 352.2 to 397.8 ps at SS; SRAM clock pins -15.5 to +11.9 ps from the register mean at SS; `hclk` skew 9.1 ps | own checks (v14) | met (release 1.1: 113.9 ps, missed) |
| Starting utilization 54% | 55.0% in the final database | own checks (v14) | met |
| Pin edges (input west, output east, AHB and clocks north) | every signal pin on its edge, scan pins south | v14 views read back (`make check-views`) | met |
| Signals on M1 to M7, M8 and M9 for power | signal wires on M2 to M7 only, supply straps on M8 and M9 | v14 release (`routing`) | met |
| Slew, capacitance and fanout within Liberty's limits | 0 pins over at SS, TT and FF (worst slew 282 ps at FF against 320) | v14 release (`electrical`) | met |
| Clock-pin slew (sign-off's limit for ASAP7: 60 ps at TT) | 38.0 ps at worst, 0 of 7,431 register clock pins over | v14 release (`clocks`) | met |
| SLVT at most 35% of cells | 26.1% (20,922 of 80,241) | own checks (v14) | met |
| Static IR drop at most 3% per rail | VDD 2.70%, VSS 2.06% (typical corner, 83.0 mW), worst at working SRAM 0 | v14 release (`ir`) | met |
| Register-file read in one cycle | each of the 144 operand flops is one register stage from its port's 5 address flops; timed at 1.0 GHz | own checks (v14), v14 release | met |
| At most 9 cycles from a register-file read to a readable result | 9 cycles: write at +7, first landing of the next pass at +9 | own checks (RTL) | met |
| Block time: 1,800 cycles from 32 entries, 2,000 at 28 | 1,847 cycles at 28 entries | v14 release (`bench`) | met |
| About 50,000 cells, 16 to 48 register-file entries | 77,152 cells from synthesis at 28 entries (sign-off's count; Yosys's statistics give 77,160), 80,241 in the final database without taps and fill | v14 release (`size`) | over the plan's estimate at every size; `size` passes |
| Testbench, coverage, mutants | 12 of 12 runs pass; lines 99.05%, branches 98.43%; 27 of 30 mutants and 20 of 20 in control logic | v14 release | met |
| Gate-level simulation, equivalence, structure, crossings, LVS, DRC | pass (DRC on sign-off's sample of 100 of 496 windows) | v14 release | met |
| Comparison with the RTL | pass: the proof leaves 4 of 24,275 compare points to 20,000 random cycles, which show no difference | v14 release (`rtl`) | met |
| Power at the workload | 83.0 mW at TT (SRAMs 53.5, clock 9.4, leakage 1.30); leakage at SS 2.61 mW (standard cells 1.58, SRAMs 1.03 from their typical-only Liberty), an estimate | v14 release, v14 (`make leakage`) | reported |
| Sign-off (`SIGNOFF PASS`) | `SIGNOFF PASS`: 29 checks pass, none pending | v14 release | met |

## RTL freeze and outline

The RTL is frozen at commit 9b7195b (stage A of the multipliers selects after its adders). Later RTL changes had a reason from a report or a failing test: the reset of the registers that load only constants (commit 92c2f3d, from sign-off's `rtl` report, `runs/rtl_compare.rst`), the drain's write ports split by queue parity (commit 36373df, from the slew reports, `runs/regfile_drain_parity.rst`), and three mends at the ports (commit 535b460, each from a directed simulation at the ports that failed, and each with a testbench case that fails on the RTL before it, commit c60a551; section RTL mends after run v12). The outline that 54% utilization at 2:1 gives for the synthesised RTL at freeze, 10,021 um2 of cells (every flop counted as its scan flop) and 14,694 um2 of macros, is a die of 309.96 x 154.98 um (48,038 um2) with a core of 305.64 x 150.66 um (46,048 um2), as the floorplan script of run v3 derived it; the specification's limits hold it to at most 48,100 um2.

## Departures from the requirements

The register file does not give every bit six write sources and six 32-way read selects, as the requirements describe: W0 to W3 write rows of four entries (port j into column j), and the drain ports W4, W5, R4 and R5 reach only the queue entries at the top, W4 the even ones and W5 the odd ones. This saves an estimated 4,500 two-input multiplexers and 2,900 gates at 28 entries (the Salalah-PC specification, section Register file) and still meets the block time, 1,847 cycles against 2,000 (v9 release). The Salalah-PC design review, finding D1, names the test that covers it.

## Open items and known weaknesses

- The `clk` spread met the specification's 50 ps target only from run v12 on: release 1.1 (run v9) read 113.9 ps at SS and 90.6 ps at FF, run v10 55.7 and 55.2 ps, run v12 45.7 and 36.8 ps, and release 1.2 (run v14) reads 45.6 ps at SS and 30.9 ps at FF, 4.4 ps inside the target at SS after one clock swap in the ECO (50.6 ps before it). The margin rests on the ECO's clock section, since global routing misreads the register file's gated sinks against the rest by some 13 ps (`runs/clock_tree_v11.rst`). Not tried: a stronger clock gate on the register file's entries.
- Run v12 missed hold at FF by 5.84 ps at sign-off on a scan hop whose cells were already RVT (`runs/v12.rst`). Release 1.2 (run v14) meets hold with +6.00 ps at FF, also on a scan hop (`u_engine/g_multiplier[1].u_multiplier/product_real[1]` to `u_engine/g_multiplier[2].u_multiplier/imag_a[10]/SI`); its ECO needed 3 swaps and no hold buffer. Flat timing at the SoC may read a block's internal hold a few ps worse than the block alone, so the 6 ps may shrink there.
- Setup has +2.97 ps at SS in release 1.2 (release 1.1: +8.1 ps), on a register-file read into a multiplier.
- Detailed routing takes long, and on a machine like run v13's it came near a session's length: there run v13's first pass took 51 minutes and its second more than 73, where run v12's took 23.7 and 43. Run v14, at a placement density of 0.48 on the same machine, took 3 hours 56 minutes: 43, 66, 48, 31, 34, 1 and 12 minutes for its seven passes (`runs/v14.rst`); its fifth pass ran on about one thread for most of its 34 minutes, on one spot, which was not read. The register file's 28 clock gates still stand together with 32 BUFx24 tree buffers in one 10 um tile (61 clock cells, 68% of cell area), and a tile beside working SRAM 0's pins holds 42 clock cells; neither was changed. It took 4 hours 16 minutes in run v12, whose sixth to ninth passes (about 104 minutes) worked on one spot of the register file at x 119 to 121 um, y 118 to 129 um, where leaf pads of the tree stage and of the padding after global routing crowd the gcells that global routing's incremental route had left over by one track; 1 hour 50 minutes in run v9, its last five passes on one spot west of working SRAM 0, and 2 hours 28 minutes in run v10, whose second and third passes took 27 and 25 minutes each; where run v10's violations lay was not read.
- Hold repair after the tree adds many buffers: 1,696 in run v9, 1,778 in runs v10 and v13 (v8: 1,281; v6: 195), and 502 in run v14, whose wider placement lengthens the short paths. On run v10's tree (trial x10e), of the 1,158 whose chain first reaches a logic gate, a sample of one in four ends two times in three at an SRAM input, mostly write data, whose view asks 50 ps of hold at every pin; the third that ends at a flop's `D` was not traced (`runs/clock_tree_v10.rst`).
- `make check-views` passes on release 1.2's views (run v14): every timing arc agrees with the database within 1 ps or 0.5%, the scan outputs' clock-to-output within 0.60 ps, since run v10's flow puts each output port's buffer at its pin. It failed on release 1.1's views, whose scan outputs' clock-to-output read 2.1 to 7.7 ps early, because the wire from each chain's last buffer, 22 to 148 um from its south pin, has a resistance that a Liberty table indexed by the SoC's load cannot hold (`doc/integration.rst`, section Timing models).
- The `rtl` check proves 24,271 of 24,275 compare points in release 1.2 (release 1.1: 24,117 of 24,119); `u_scheduler.blocks_dropped[1]` to `[3]` and one more rest on its random runs (20,000 cycles), which show no difference. Why the proof leaves them undecided was not traced.
- The flow leaves `scan_en` free so that its tree and the shift paths' hold are built, and treats its paths into the `hclk` chain as false, since their input delay already counts the mean `clk` arrival. Sign-off holds `scan_en` in both modes and never sees that exception.
- In runs v11 and v12 the flow's setup repair ended at -18.8 ps after the tree and -22.7 ps after global routing on `u_engine/u_datapath_gate/u_icg/SE`, a clock gate's test enable on `scan_en` (run v10: +0.026 ps after global routing; run v14: all endpoints met after global routing), and run v12's ECO read -40.25 ps there on extracted parasitics; run v14's ECO read -4.17 ps as the worst setup slack, on the paths from the scan ports that it leaves aside. Sign-off holds `scan_en`, so it does not time that path.
- The fallback after a congested incremental route (commit f0c31eb) routes every net again after the leaf padding, so the route that detailed routing follows is not the one that the padding balanced; in trial v11b a scratch reading put the spread at 57.8 ps at SS where the padding's last line read 38.0 ps (`runs/v11.rst`), and run v12's extraction read 61.2 ps before the ECO's clock swaps took it to 45.7 ps.
- The power and IR checks take the typical corner, which is sign-off's default. `make leakage` gives the slow corner's leakage as an estimate (2.61 mW at SS against 1.30 mW at TT in run v14), since the SRAMs' Liberty is typical only.
- Three mutants survive in release 1.2 (27 of 30 caught, 2 set aside, 20 of 20 in control logic; release 1.1: 28 of 30). Two are shown by reasoning to change no port behaviour: `waiting_maximum` cleared on accept, and the reset term of a working SRAM's read enable (`runs/first_function_runs.rst`). The third came with the RTL of commit 535b460: `wr_slot[0]` stuck at 1 in the `slot <= 3'd2` term of the scheduler's second long queue (`later_hit`), so that a write to slot 2 no longer drops a parity-0 batch waiting there. By reasoning from the overlap-save rules it cannot show at the ports, since every hop writes its chunk 0 slot first and slot 0 therefore drops such a batch before slot 2 is written; this is an argument, not a proof, and sign-off's prover left the mutant undecided.
- The transform passes and the spectrum multiply can never overflow 16 bits, so their saturation logic never acts and the saturation case exercises only the output conversion and the downconverter.
- The four-state reset simulation passes and fails when the core reset never asserts, but Icarus takes the else branch of an unknown condition, so a lost reset on a flop whose next value is known anyway goes unseen.
- The own checks have limits of their own (`runs/own_checks.rst`): the register-file check covers the engine's read ports and not the drain's, and the scan simulation is zero-delay and two-state.
- The overrun case checks the abort of an active first stage only as a second step of DROPPED_BLOCKS, since the model does not predict the abort word by word.
- A rejected copy (H or Lp out of range) also leaves ENABLE unchanged, and DROPPED_SAMPLES counts samples that arrive while the core is disabled; both are specified in `doc/interface.rst`.
- The hand-off GDS has empty SRAM cells, since the kit's fakeram macros ship no layout, and both timing models use the SRAMs' typical-only timing, without the SDC's derates.
- The ECO adds hold buffers, and routes their nets again, only where its threshold-voltage swaps leave an endpoint under its 5 ps hold margin at FF (commit 620016f, `flow/scripts/eco_hold_buffers.tcl`). It has been tried only on the platform's small gcd design, where it routed clean once the extraction ran in a session of its own; run v14's swaps left no endpoint under the margin, so it did not run on the block. Commit 620016f also broke the ECO script's apply step, which run v14 found and commit f834439 mended, so the gcd trial had not exercised the committed script as a whole.
- The fabric reset still clears the spectrum request toggle, so that both sides of the handshake start from a known value at power-up (the core's acknowledge follows the request while it settles). A reset with the toggle at 1 therefore sends one request, which carries the stored payload: a read once the last access was answered, or the access still open, which the core then performs again with its own data. Holding the toggle through the reset would leave both sides unknown after power-up in the four-state simulation.
- At 54% utilization the standard cells fill about a third of the free core area, and the placer keeps them near the macros and pins of their data flow, so the south-east and north-west corners of the core stay nearly empty (the Salalah-PC specification, section Placement regions).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`salalah_pc` is the top, `spc_pkg` holds `RF_ENTRIES`) |
| `macros/` | behavioural models of the four SRAM macros |
| `tb/` | the self-checking top-level testbench (`salalah_pc_tb`), the four-state reset check in `tb/reset/`, the scan shift testbench in `tb/scan/` and unit testbenches in `tb/unit/` |
| `model/` | the bit-exact reference model (Python and NumPy), its checks and the case generator |
| `tests/cases/` | the testbench's vectors, written by `model/generate_cases.py` |
| `flow/` | constraints (`flow/sdc/`), the OpenROAD-flow-scripts configuration and the floorplan, pin, power-grid, scan, placement, clock-tree, slew-repair and ECO hooks |
| `mk/` | make targets of the own checks, the scan shift simulation and the hand-off views |
| `views/` | the committed LEF and SS and FF Liberty of the block, written by `make views` and copied by `make views-commit` |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `scripts/` | the project's own checks and generators |
| `runs/` | the run table, run records, report excerpts and layout pictures |
| `doc/` | specification, interface, integration notes, review results |

## Tools

The project needs the installed `signoff` command, which is its sign-off (only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) for the layout pictures, and Python 3 with NumPy, pytest and docutils. `.ci/run` installs what is missing and runs the test command.

## Test command

    make test

It runs the model's checks, regenerates the cases and fails if they differ from the committed ones, checks that the documents parse, runs the four-state reset simulation, runs `signoff` on lock, design, bench, coverage and mutants, takes the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), runs `signoff run --early` on the placed database, and holds the placed design to the floorplan and scan targets. The checks that need no layout run beside synthesis, and the early run beside the floorplan check. On a clean clone with an empty HOME, `.ci/run` passed in 11 minutes at commit 784867d, in 16 minutes at commit ad6b1fa with run v8's flow beside it, in 11 minutes at commit cbc9ec8 with run v9's routing beside it, in 25 minutes at commit 4e10a3f on the machine of run v11, in 11 minutes at commit d3f7220 on the machine of run v12 with that run's clock tree and global routing beside it, in 23 minutes at commit c60a551 on the slower machine of run v13 with that run's global routing beside it, and in 27 minutes at commit dbf9d50 on the same machine, at low priority beside run v14's detailed routing (`runs/runs.rst`).

`make signoff` rebuilds everything from a clean checkout to the GDS, writes the hand-off views, and runs the full `signoff` run (recording its main figures in `runs/signoff.csv`), the project's own checks, the scan shift simulation, the read-back of the views and the leakage report. For run v9 the flow to GDS took 2 hours 21 minutes (1 hour 50 minutes of it in detailed routing) on a 15-core machine (eight threads, twelve for detailed routing and the ECO) and the sign-off run 17 minutes. Other targets: `make final` (flow to the routed, filled database and GDS, the timing ECO included), `make views` (GDS, LEF, SS and FF Liberty each written in a session of its own from an SDC without `set_driving_cell`, netlist, SPEF, SDC in `build/views/`), `make check-views` (the views read back against the database), `make views-commit` (the LEF and both Liberty files into `views/`), `make own-checks` (utilization, SLVT share, the clock tree against its 50 ps target, the one-cycle register-file read, the nine-cycle loop), `make scan-check` (shift through every chain on the final netlist), `make leakage` (leakage at SS), `make cases`, `make bench`, `make mutants`, `make reset-check`, `make cells`, `make floorplan-picture ODB=...` (die, core, macros by role, cells by unit and pins of a placed database), and the stages `make synth`, `make floorplan`, `make place`, `make cts`, `make route`. A stage reruns when the content of its inputs changes.
