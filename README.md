# Salalah-PC

Salalah-PC is the eight-beam pulse compressor of a dual-polarization weather-radar SoC, built as one flat ASAP7 hard macro. It takes the digital beamformer's eight beams of 16-bit I/Q, splits each beam into a short-pulse and a long-pulse channel with a quarter-rate downconverter and a 15-tap halfband decimator, and compresses both by fast convolution: overlap-save blocks, a 512-point radix-4 FFT, a spectrum multiply and the inverse FFT, with block floating point and round-half-to-even saturation at every narrowing. It then fills the long pulse's blind range from the short channel and streams one range line per beam to the moment estimator. The core runs at 1.0 GHz (SS, 0.63 V, 100 C) with eight SRAM macros, and the registers sit on a 400 MHz AHB-Lite port. `doc/specification.rst` is the specification, `doc/interface.rst` the behaviour at the ports and registers, and `doc/design_review.rst` the review results.

![Routed layout of run v4](runs/v4_routed.png)

The picture shows run v4's final, routed and filled layout (`scripts/layout_picture.py` on its DEF): the SRAM macros in red, the wires of M4 (orange), M5 (purple), M6 (green) and M7 (blue) over the standard cells, which they hide, the supply grid's M6 and M7 straps in the same colours and the M9 straps outlined in grey (M8 is not drawn). The history SRAM sits in the south-west corner, the four buffer banks and the spectrum store along the south edge with M5 and M6 wires passing over them, and the two working SRAMs north of the banks beside the register file. The output stage is at the north end of the east edge, where the stream pins are. Run v3's placement is in `runs/v3_placed.png`.

## Status

The block is **not signed off**. The full-size design has been taken from RTL through scan, the clock tree and global routing with setup met in the flow (run v3), and sign-off's function and logic checks and the project's own checks have run on that netlist. Detailed routing did not converge in the time it had, so fill, the GDS and the full `signoff` run on them are not done yet. Every check that has failed stands in `signoff/pending`, and the table below gives each target against its measured result.

The block is one flat level with no hardened partitions, so there is no hierarchy to time flat: sign-off's timing of the routed layout is the whole timing of the block.

Figures name the run that made them (`runs/runs.rst`). "bench" is `signoff run --only lock,design,bench` at commit 9b7195b, "mutants" the coverage and mutant run at commit b579c19, "v3 logic" sign-off's function and logic checks on run v3's globally routed netlist (`runs/v3.rst`), "v3" the flow's own reports of that run, and "own checks" the project's scripts (`runs/own_checks.rst`).

| Target (requirements) | Measured | Run | State |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C | setup met after global routing in the flow (+0.1 ps, both corners loaded, placement and global-route parasitics) | v3 | open: not yet timed by sign-off on the extracted layout |
| Fabric clock 400 MHz, asynchronous | met in the flow | v3 | open: as above |
| Setup uncertainty 30 ps core, 75 ps fabric, hold 10 ps | in the SDC of both modes; the flow repairs hold with 20 ps more | `flow/sdc/salalah_pc.sdc` | set; `signoff --early` sdc passes |
| Beamformer input 450 ps, output stream 650 ps, AHB 1.25 ns | in the SDC against the mean clock arrival; output pins met in the flow once the slots sit at the pins | v3 | open: not yet timed by sign-off |
| Full scan, eight chains, scan shift at 200 MHz | seven `clk` chains of 1,022 to 1,023 flops, one `hclk` chain of 223, all 7,379 flops; every chain shifts a random pattern through on the netlist | v3 floorplan check, own checks | met in zero-delay simulation; shift timing not yet judged by sign-off |
| Outline twice as wide as tall | die 309.96 x 154.98 um | v3 | met |
| Clock skew and insertion delay (own check, no limit given) | `clk` registers 383 to 464 ps at the slow corner (skew 81 ps), SRAM clock pins 3 to 59 ps after the register mean; `hclk` skew 13 ps | v3, own checks | reported |
| Starting utilization 54% | 52.5% effective at the floorplan, 56.1% after global routing with repair and hold buffers | v3 | met at the floorplan |
| Pin edges (input west, output east, AHB and clocks north) | every signal pin on its edge | v3 floorplan check | met |
| Signals on M1 to M7, M8 and M9 for power | routing layers M2 to M7, supply pins on M9 | v3 | set; judged by sign-off once routed |
| SLVT at most 35% of cells | 23.7% (21,270 of 89,783) after global routing | v3, own checks | met |
| Static IR drop at most 3% per rail | not run | | open |
| Register-file read in one cycle | each of the 144 operand flops is one register stage from its port's 5 address flops | v3, own checks | met structurally; its timing not yet judged by sign-off |
| At most 9 cycles from a register-file read to a readable result | 9 cycles: write at +7, first landing of the next pass at +9 | own checks (RTL) | met |
| Block time: 1,800 cycles from 32 entries, 2,000 at 28 | 1,847 cycles at 28 entries | bench | met |
| About 50,000 cells, 16 to 48 register-file entries | 77,499 cells from synthesis at 28 entries (77,267 before the stage-A change), 89,783 after the clock tree, hold buffers and repair | v3, base | over the plan's estimate at every size |
| Testbench, coverage, mutants | 12 of 12 runs pass; lines 99.0%, branches 98.4%; 28 of 30 mutants and 20 of 20 in control logic | bench, mutants | met |
| Gate-level simulation, equivalence, structure, crossings | pass on the v3 netlist; the comparison with the RTL fails in its random runs | v3 logic | open: `rtl` listed in `signoff/pending` |
| Sign-off (`SIGNOFF PASS`) | not yet run in full on a routed database | | open |

## RTL freeze and outline

The RTL is frozen at commit 9b7195b (stage A of the multipliers selects after its adders). Later RTL changes need a reason from a report, a review or a failing test. The outline that 54% utilization at 2:1 gives for the synthesised RTL at freeze, 10,021 um2 of cells (every flop counted as its scan flop) and 14,694 um2 of macros, is a die of 309.96 x 154.98 um (48,038 um2) with a core of 305.64 x 150.66 um (46,048 um2), as the floorplan script of run v3 derived it.

## Open items and known weaknesses

- Not signed off. Run v3 reached global routing with setup met in the flow, but its detailed routing took 50 minutes for the first pass, ended it with 31,012 violations (mostly end-of-line keep-out, shorts and spacing on M2 and M3) and had not finished its second pass when work stopped. The routed and filled database, its GDS, the hand-off views and the full `signoff` run on them are the next step (`make signoff`). Until then sign-off's timing, layout, deck, power and IR checks have not judged this design.
- Hold buffers: run v4 repairs hold with a 10 ps margin (20 ps before) and lets that repair use the library's hold buffers, which the platform's cell list bars elsewhere. It added 2,801 after the tree and 613 after global routing, against about 12,000 in v3; most sit on scan hops, where a flop's `QN` to the next `SI` is shorter than the scan flop's hold time plus uncertainty wherever the two flops hang on different leaves. Chains stitched by clock-tree leaf would need fewer still; that was not tried.
- The placement at a density of 0.56 still leaves the south-east and north-west corners of the core nearly empty (`runs/v4.rst`).
- `rtl` fails in its random runs (98 differences, the five named on bank 3's SRAM address pins in cycle 0) while its proof covers every output, every macro input and all but nine registers. Eight of the nine load only a constant in the RTL and synthesis keeps them as constants, so the RTL copy is unknown until its first load, which the check's own rules say matches either value; the random runs start it at random instead. This is listed as a tool limit in `signoff/pending`, and `make check-constant-registers` (in `make test`) stands in for it. That those start values cause all 98 differences is reasoning, since the report names five; the ninth undecided register (`u_scheduler.blocks_dropped[1]`) rests on the random runs alone.
- The flow leaves `scan_en` free so that its tree and the shift paths' hold are built, and treats its paths into the `hclk` chain as false, since their input delay already counts the mean `clk` arrival. Sign-off holds `scan_en` in both modes and never sees that exception.
- The power and IR checks take the typical corner, which is sign-off's default; the specification's SS corner would give about seven times the leakage.
- Two mutants survive (28 of 30 caught), both shown by reasoning to change no port behaviour: `waiting_maximum` cleared on accept, and the reset term of a working SRAM's read enable (`runs/first_function_runs.rst`).
- The transform passes and the spectrum multiply can never overflow 16 bits, so their saturation logic never acts and the saturation case exercises only the output conversion and the downconverter.
- The four-state reset simulation passes and fails when the core reset never asserts, but Icarus takes the else branch of an unknown condition, so a lost reset on a flop whose next value is known anyway goes unseen.
- The own checks have limits of their own (`runs/own_checks.rst`): the clock-tree check reports skew and insertion delay but has no limit to hold them to, the register-file check covers the engine's read ports and not the drain's, and the scan simulation is zero-delay and two-state. They have run on v3's globally routed database, not on a final one.
- The overrun case checks the abort of an active first stage only as a second step of DROPPED_BLOCKS, since the model does not predict the abort word by word.
- The twelve testbench runs take 27 to 67 s depending on the machine's load, against the 40 s that keeps gate-level and mutant runs quick.
- A rejected copy (H or Lp out of range) also leaves ENABLE unchanged, and DROPPED_SAMPLES counts samples that arrive while the core is disabled; both are specified in `doc/interface.rst`.
- The hand-off GDS has empty SRAM cells, since the kit's fakeram macros ship no layout, and both timing models use the SRAMs' typical-only timing with the SDC's derates inside them.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`salalah_pc` is the top, `spc_pkg` holds `RF_ENTRIES`) |
| `macros/` | behavioural models of the four SRAM macros |
| `tb/` | the self-checking top-level testbench (`salalah_pc_tb`), the four-state reset check in `tb/reset/`, the scan shift testbench in `tb/scan/` and unit testbenches in `tb/unit/` |
| `model/` | the bit-exact reference model (Python and NumPy), its checks and the case generator |
| `tests/cases/` | the testbench's vectors, written by `model/generate_cases.py` |
| `flow/` | constraints (`flow/sdc/`), the OpenROAD-flow-scripts configuration and the floorplan, pin, power-grid, scan, placement and clock-tree hooks |
| `mk/` | make targets of the own checks, the scan shift simulation and the hand-off views |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `scripts/` | the project's own checks and generators |
| `runs/` | the run table, run records, report excerpts and layout pictures |
| `doc/` | specification, interface, review results |

## Tools

The project needs the installed `signoff` command, which is its sign-off (only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) for the layout pictures, and Python 3 with NumPy and pytest. `.ci/run` installs what is missing and runs the test command.

## Test command

    make test

It runs the model's checks, regenerates the cases and fails if they differ from the committed ones, checks that the documents parse, runs the four-state reset simulation, runs `signoff` on lock, design, bench, coverage and mutants, takes the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), runs `signoff run --early` on the placed database, and holds the placed design to the floorplan and scan targets.

`make signoff` rebuilds everything from a clean checkout to the GDS, writes the hand-off views and runs the full `signoff` run and the project's own checks. The flow to GDS takes about three hours on eight threads. Other targets: `make final` (flow to the routed, filled database and GDS), `make views` (GDS, LEF, SS and FF Liberty each written in a session of its own from an SDC without `set_driving_cell`, netlist, SPEF, SDC in `build/views/`), `make own-checks` (utilization, SLVT share, clock skew and insertion delay, the one-cycle register-file read, the nine-cycle loop), `make scan-check` (shift through every chain on the final netlist), `make cases`, `make bench`, `make mutants`, `make reset-check`, `make cells`, and the stages `make synth`, `make floorplan`, `make place`, `make cts`, `make route`. A stage reruns when the content of its inputs changes.
