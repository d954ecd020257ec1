# Salalah-PC

Salalah-PC is the eight-beam pulse compressor of a dual-polarization weather-radar SoC, built as one flat ASAP7 hard macro. It takes the digital beamformer's eight beams of 16-bit I/Q, splits each beam into a short-pulse and a long-pulse channel with a quarter-rate downconverter and a 15-tap halfband decimator, and compresses both by fast convolution: overlap-save blocks, a 512-point radix-4 FFT, a spectrum multiply and the inverse FFT, with block floating point and round-half-to-even saturation at every narrowing. It then fills the long pulse's blind range from the short channel and streams one range line per beam to the moment estimator. The core runs at 1.0 GHz (SS, 0.63 V, 100 C) with eight SRAM macros, and the registers sit on a 400 MHz AHB-Lite port. `doc/specification.rst` is the specification, `doc/interface.rst` the behaviour at the ports and registers, and `doc/design_review.rst` the review results.

![Routed layout of run v4](runs/v4_routed.png)

The picture shows run v4's final, routed and filled layout (`scripts/layout_picture.py` on its DEF): the SRAM macros in red, the wires of M4 (orange), M5 (purple), M6 (green) and M7 (blue) over the standard cells, which they hide, the supply grid's M6 and M7 straps in the same colours and the M9 straps outlined in grey (M8 is not drawn). The history SRAM sits in the south-west corner, the four buffer banks and the spectrum store along the south edge with M5 and M6 wires passing over them, and the two working SRAMs north of the banks beside the register file. The output stage is at the north end of the east edge, where the stream pins are. Run v3's placement is in `runs/v3_placed.png`.

## Status

The block is **not signed off**. Run v4 took the full-size design from RTL through scan, the clock tree, global and detailed routing (no router violation), fill and the GDS, and `signoff run` has run in full on its final database and GDS: 24 checks pass, setup is met at every corner in both modes, and the run ends `SIGNOFF FAIL` on three checks, with a fourth open on a tool limit. Every miss stands in `signoff/pending` with its figure:

- `electrical`: 643 pins over Liberty's 0.32 ns slew limit at SS, on 21 nets, 16 of them the register file's write selects (worst 1.03 ns).
- `slack`: hold at the FF corner misses by 0.47 ps on one endpoint of 16,419, a working SRAM's write-data pin.
- `ir`: static drop 4.53% on VSS and 3.59% on VDD against 3%, both at working SRAM 0.
- `rtl` (open, `tool:`): the random runs start registers that synthesis keeps as constants at random values; the proof covers everything else but one register.

The block is one flat level with no hardened partitions, so there is no hierarchy to time flat: sign-off's timing of the routed layout is the whole timing of the block.

Figures name the run that made them (`runs/runs.rst`). "v4 sign-off" is `signoff run signoff/salalah_pc.toml --record` on run v4's final database and GDS (`runs/v4.rst`, figures in `runs/signoff.csv`), "v4" the flow's own reports of that run, "own checks" the project's scripts on v4's final database (`runs/v4.rst`, `runs/own_checks.rst`), "bench" `signoff run --only lock,design,bench` at commit 9b7195b and "mutants" the coverage and mutant run at commit b579c19, both repeated with the same results inside v4 sign-off.

| Target (requirements) | Measured | Run | State |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C | setup met in both modes at SS, TT and FF on the extracted layout; worst +6.2 ps at SS (`u_engine/u_regfile/read_data[2]` to `u_engine/u_butterfly/result_real[8]`) | v4 sign-off | met |
| Hold at every corner | +5.9 ps at SS; -0.47 ps at FF on one endpoint (`u_engine/slot_data_6[24]` to working SRAM 0's `wdata_in[24]`) | v4 sign-off | open: `signoff/pending` |
| Fabric clock 400 MHz, asynchronous | timed in both modes; crossings sorted (one reset, seven synchronisers, qualified payload) | v4 sign-off | met |
| Setup uncertainty 30 ps core, 75 ps fabric, hold 10 ps | in the SDC of both modes; the flow repairs hold with 10 ps more | v4 sign-off (`sdc`) | met |
| Beamformer input 450 ps, output stream 650 ps, AHB 1.25 ns | in the SDC against the mean clock arrival; met, and the port registers lie near the mean arrival (`clocks`) | v4 sign-off | met |
| Full scan, eight chains, scan shift at 200 MHz | seven `clk` chains of 1,022 to 1,023 flops, one `hclk` chain of 223, all 7,379 flops; every chain shifts a random pattern through on the final netlist; shift-mode setup met at every corner, and its one hold miss is the FF endpoint above | own checks, v4 sign-off | met but for that endpoint (the shift simulation is zero-delay) |
| Outline twice as wide as tall | die 309.96 x 154.98 um | v4 | met |
| Clock skew and insertion delay (own check, no limit given) | `clk` registers 402 to 502 ps at the slow corner (skew 100 ps), SRAM clock pins -11 to +37 ps from the register mean; `hclk` skew 15 ps | own checks | reported |
| Starting utilization 54% | 52.5% effective at the floorplan, 55.0% in the final database | v4, own checks | met at the floorplan |
| Pin edges (input west, output east, AHB and clocks north) | every signal pin on its edge | v4 floorplan check | met |
| Signals on M1 to M7, M8 and M9 for power | signal wires on M2 to M7 only, supply straps on M8 and M9 | v4, v4 sign-off (`routing`) | met |
| Slew, capacitance and fanout within Liberty's limits | 643 pins over the slew limit on 21 nets | v4 sign-off | open: `signoff/pending` |
| SLVT at most 35% of cells | 26.2% (21,241 of 81,088) | own checks | met |
| Static IR drop at most 3% per rail | VSS 4.53%, VDD 3.59% (typical corner, 81.6 mW) | v4 sign-off | open: `signoff/pending` |
| Register-file read in one cycle | each of the 144 operand flops is one register stage from its port's 5 address flops; timed at 1.0 GHz | own checks, v4 sign-off | met |
| At most 9 cycles from a register-file read to a readable result | 9 cycles: write at +7, first landing of the next pass at +9 | own checks (RTL) | met |
| Block time: 1,800 cycles from 32 entries, 2,000 at 28 | 1,847 cycles at 28 entries | v4 sign-off (`bench`) | met |
| About 50,000 cells, 16 to 48 register-file entries | 77,491 cells from synthesis at 28 entries, 81,088 in the final database without taps and fill | v4 sign-off (`size`), own checks | over the plan's estimate at every size; `size` passes |
| Testbench, coverage, mutants | 12 of 12 runs pass; lines 99.0%, branches 98.4%; 28 of 30 mutants and 20 of 20 in control logic | v4 sign-off | met |
| Gate-level simulation, equivalence, structure, crossings, LVS, DRC | pass (DRC on sign-off's sample of 100 of 496 windows) | v4 sign-off | met |
| Comparison with the RTL | proof complete but for nine registers; the random runs differ | v4 sign-off | open (`tool:`): `signoff/pending` |
| Sign-off (`SIGNOFF PASS`) | `SIGNOFF FAIL`: `electrical`, `slack`, `ir`; `rtl` open | v4 sign-off | open |

## RTL freeze and outline

The RTL is frozen at commit 9b7195b (stage A of the multipliers selects after its adders). Later RTL changes need a reason from a report, a review or a failing test. The outline that 54% utilization at 2:1 gives for the synthesised RTL at freeze, 10,021 um2 of cells (every flop counted as its scan flop) and 14,694 um2 of macros, is a die of 309.96 x 154.98 um (48,038 um2) with a core of 305.64 x 150.66 um (46,048 um2), as the floorplan script of run v3 derived it.

## Departures from the requirements

The register file does not give every bit six write sources and six 32-way read selects, as the requirements describe: W0 to W3 write rows of four entries (port j into column j), and the drain ports W4, W5, R4 and R5 reach only the queue entries at the top. This saves an estimated 4,500 two-input multiplexers and 2,900 gates at 28 entries (the Salalah-PC specification, section Register file) and still meets the block time, 1,847 cycles against 2,000 (v4 sign-off).

## Open items and known weaknesses

- Not signed off: the slew, hold and IR misses above (`runs/v4.rst`). The hold miss is for an ECO on the routed database (a hold buffer with the extracted parasitics, then an incremental route). The slew misses need a repair step of their own: in a scratch session on the tree's database, with placement parasitics, `report_check_types` showed 586 pins over and `repair_design` repaired none of them (`runs/v4.rst`). Neither fix has been run. The IR drop at working SRAM 0 has not been analysed.
- Hold buffers: run v4 repairs hold with a 10 ps margin (20 ps before) and lets that repair use the library's hold buffers, which the platform's cell list bars elsewhere. It added 2,801 after the tree and 613 after global routing, against about 12,000 in v3; most sit on scan hops, where a flop's `QN` to the next `SI` is shorter than the scan flop's hold time plus uncertainty wherever the two flops hang on different leaves. Chains stitched by clock-tree leaf would need fewer still; that was not tried.
- The placement at a density of 0.56 still leaves the south-east and north-west corners of the core nearly empty (`runs/v4.rst`). At 54% utilization the cells fill about a third of the free core area, and the placer keeps them near the macros and pins of their data flow (the Salalah-PC specification, section Placement regions, with run v5's figures).
- `rtl` fails in its random runs (98 differences, the five named on bank 3's SRAM address pins in cycle 0) while its proof covers every output, every macro input and all but nine registers. Eight of the nine load only a constant in the RTL and synthesis keeps them as constants, so the RTL copy is unknown until its first load, which the check's own rules say matches either value; the random runs start it at random instead. This is listed as a tool limit in `signoff/pending`, and `make check-constant-registers` (in `make test`) stands in for it. That those start values cause all 98 differences is reasoning, since the report names five; the ninth undecided register (`u_scheduler.blocks_dropped[1]`) rests on the random runs alone.
- The flow leaves `scan_en` free so that its tree and the shift paths' hold are built, and treats its paths into the `hclk` chain as false, since their input delay already counts the mean `clk` arrival. Sign-off holds `scan_en` in both modes and never sees that exception.
- The power and IR checks take the typical corner, which is sign-off's default; the specification's SS corner would give about seven times the leakage.
- Two mutants survive (28 of 30 caught), both shown by reasoning to change no port behaviour: `waiting_maximum` cleared on accept, and the reset term of a working SRAM's read enable (`runs/first_function_runs.rst`).
- The transform passes and the spectrum multiply can never overflow 16 bits, so their saturation logic never acts and the saturation case exercises only the output conversion and the downconverter.
- The four-state reset simulation passes and fails when the core reset never asserts, but Icarus takes the else branch of an unknown condition, so a lost reset on a flop whose next value is known anyway goes unseen.
- The own checks have limits of their own (`runs/own_checks.rst`): the clock-tree check reports skew and insertion delay but has no limit to hold them to, the register-file check covers the engine's read ports and not the drain's, and the scan simulation is zero-delay and two-state. They have run on v4's final database.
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

It runs the model's checks, regenerates the cases and fails if they differ from the committed ones, checks that the documents parse, runs the four-state reset simulation, runs `signoff` on lock, design, bench, coverage and mutants, takes the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), runs `signoff run --early` on the placed database, and holds the placed design to the floorplan and scan targets. The checks that need no layout run beside synthesis, and the early run beside the floorplan check, so the flow to global placement sets the time.

`make signoff` rebuilds everything from a clean checkout to the GDS, writes the hand-off views and runs the full `signoff` run and the project's own checks. The flow to GDS took about four hours for run v4 (eight threads, twelve for detailed routing, which took 2 hours 20 minutes), and the full sign-off run 33 minutes. Other targets: `make final` (flow to the routed, filled database and GDS), `make views` (GDS, LEF, SS and FF Liberty each written in a session of its own from an SDC without `set_driving_cell`, netlist, SPEF, SDC in `build/views/`), `make own-checks` (utilization, SLVT share, clock skew and insertion delay, the one-cycle register-file read, the nine-cycle loop), `make scan-check` (shift through every chain on the final netlist), `make cases`, `make bench`, `make mutants`, `make reset-check`, `make cells`, `make floorplan-picture ODB=...` (die, core, macros by role, cells by unit and pins of a placed database, drawn by `scripts/floorplan_picture.py`), and the stages `make synth`, `make floorplan`, `make place`, `make cts`, `make route`. A stage reruns when the content of its inputs changes.
