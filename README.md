# Salalah-PC

Salalah-PC is the eight-beam pulse compressor of a dual-polarization weather-radar SoC, built as one flat ASAP7 hard macro. It takes the digital beamformer's eight beams of 16-bit I/Q, splits each beam into a short-pulse and a long-pulse channel with a quarter-rate downconverter and a 15-tap halfband decimator, and compresses both by fast convolution: overlap-save blocks, a 512-point radix-4 FFT, a spectrum multiply and the inverse FFT, with block floating point and round-half-to-even saturation at every narrowing. It then fills the long pulse's blind range from the short channel and streams one range line per beam to the moment estimator. The core runs at 1.0 GHz (SS, 0.63 V, 100 C) with eight SRAM macros, and the registers sit on a 400 MHz AHB-Lite port. `doc/specification.rst` is the specification, `doc/interface.rst` the behaviour at the ports and registers, and `doc/design_review.rst` the review results.

![Placed layout](runs/placement.png)

The picture shows standard cells in blue and the SRAM macros in red: the history SRAM in the south-west corner, the four buffer banks and the spectrum store along the south edge, and the two working SRAMs in the band north of the banks beside the register file.

## Status

The block is **not signed off**. The full-size design passes its testbench, coverage and mutants, and has been placed. Clock tree, routing, GDS and the full `signoff` run are the next work, so every layout, timing and power figure below is from placement and is an estimate.

Figures name the run that made them (`runs/runs.rst`). "bench" is `signoff run --only lock,design,bench` at commit 24fac81, "mutants" the coverage and mutant run at commit 0666324, "base" the flow through global placement (`runs/placement.rst`); "base, repaired" is the same placement taken through `repair_design`, detailed placement and one `repair_timing` pass in a copy.

| Target (requirements) | Measured | Run | State |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C | WNS -90.5 ps at global placement, -12.8 ps after placement repair (ideal clocks, `out_data` only) | base, base repaired | open: no clock tree or routing yet |
| Fabric clock 400 MHz, asynchronous | worst `hclk` path +748 ps at global placement | base | open: not routed |
| Setup uncertainty 30 ps core, 75 ps fabric, hold 10 ps | in the SDC of both modes | `flow/sdc/salalah_pc.sdc` | set, judged at sign-off |
| Beamformer input 450 ps, output stream 650 ps, AHB 1.25 ns | in the SDC against the mean clock arrival | `flow/sdc/salalah_pc.sdc` | set; `out_data` misses by 12.8 ps after placement repair |
| Full scan, eight chains, scan shift at 200 MHz | seven `clk` chains of 1,022 to 1,023 flops, one `hclk` chain of 223, all 7,379 flops | base | chains checked; shift simulation not written |
| Outline twice as wide as tall | die 308.88 x 154.44 um | base | met |
| Starting utilization 54% | 54% | base | met |
| Pin edges (input west, output east, AHB and clocks north) | every signal pin on its edge | base, floorplan check | met |
| Signals on M1 to M7, M8 and M9 for power | routing layers M2 to M7, supply pins on M9 | base, floorplan check | set; not routed yet |
| SLVT at most 35% of cells | 32.6% after synthesis (25,156 of 77,267) | base | met at synthesis, not measured after repair |
| Static IR drop at most 3% per rail | not run | | open |
| Register-file read in one cycle | address flop, 28-way select, operand flop in `spc_regfile` | RTL | by construction; no timing check of its own yet |
| At most 9 cycles from a register-file read to a readable result | 9 cycles in the engine's pipeline | engine unit testbench | by construction; no check of its own yet |
| Block time: 1,800 cycles from 32 entries, 2,000 at 28 | 1,847 cycles at 28 entries | bench | met |
| About 50,000 cells, 16 to 48 register-file entries | 77,267 cells at 28 entries (smallest size under the 2,048-cycle full-rate bound) | base | over the plan's estimate at every size |
| Testbench, coverage, mutants | 12 of 12 runs pass; lines and branches over 90%; 27 of 30 mutants and the control draw | bench, mutants | met |
| Sign-off (`SIGNOFF PASS`) | not run in full | | open |

## Open items and known weaknesses

- Not signed off: clock tree, routing, GDS, hand-off views and the full `signoff` run have not been run. The outline, which joins the limits at RTL freeze, is not frozen yet.
- Timing at placement: the multipliers' stage-A coefficient adders (a high-fanout pass select ahead of an adder that ABC maps as a ripple) limit global placement at -90.5 ps, and the output stream's data pins miss by 12.8 ps after repair (`runs/placement.rst`).
- Three mutants survive (27 of 30 caught): `waiting_maximum` cleared on accept in the engine control (most likely equivalent, the proof did not finish), bit 3 of one lane's magnitude in the block maximum (it matters only when every magnitude of a pass is below 16 and that lane alone holds the largest), and the reset term of the working SRAMs' read enable (a read during reset changes no output).
- The transform passes and the spectrum multiply can never overflow 16 bits, so their saturation logic never acts and the saturation case exercises only the output conversion and the downconverter.
- The four-state reset simulation passes and fails when the core reset never asserts, but Icarus takes the else branch of an unknown condition, so a lost reset on a flop whose next value is known anyway goes unseen. Gate-level simulation and the scan shift simulation have not been run.
- No top-level case aborts an active first stage; the abort is exercised only by the engine's unit testbench.
- The twelve testbench runs take about 40 s on an idle machine and over a minute on a busy one, at the limit of the 40 s that keeps gate-level and mutant runs quick.
- A rejected copy (H or Lp out of range) also leaves ENABLE unchanged, and DROPPED_SAMPLES counts samples that arrive while the core is disabled; both are specified in `doc/interface.rst`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`salalah_pc` is the top, `spc_pkg` holds `RF_ENTRIES`) |
| `macros/` | behavioural models of the four SRAM macros |
| `tb/` | the self-checking top-level testbench (`salalah_pc_tb`), the four-state reset check in `tb/reset/` and unit testbenches in `tb/unit/` |
| `model/` | the bit-exact reference model (Python and NumPy), its checks and the case generator |
| `tests/cases/` | the testbench's vectors, written by `model/generate_cases.py` |
| `flow/` | constraints (`flow/sdc/`), the OpenROAD-flow-scripts configuration and the floorplan, pin, power-grid, scan and clock hooks |
| `signoff/` | the sign-off configuration and the specification's limits |
| `scripts/` | the project's own checks and generators |
| `runs/` | the run table, run records and layout pictures |
| `doc/` | specification, interface, review results |

## Tools

The project needs the installed `signoff` command, which is its sign-off (only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) for the layout pictures, and Python 3 with NumPy and pytest. `.ci/run` installs what is missing and runs the test command.

## Test command

    make test

It runs the model's checks, regenerates the cases and fails if they differ from the committed ones, checks that the documents parse, runs the four-state reset simulation, runs `signoff` on lock, design, bench, coverage and mutants, takes the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), runs `signoff run --early` on the placed database, and holds the placed design to the floorplan and scan targets.

Other targets: `make cases`, `make bench`, `make mutants`, `make reset-check`, `make cells` (cells by unit, `RF=N` for another size), and the flow stages `make synth`, `make floorplan`, `make place`, `make cts`, `make route`. A stage reruns when the content of its inputs changes.
