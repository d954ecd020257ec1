# Salalah-PC sign-off configuration (flat block, one level)
include = "signoff/salalah_pc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/salalah_pc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/salalah_pc/base/6_final.odb"
gds = "build/flow/results/asap7/salalah_pc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/salalah_pc.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/salalah_pc.sdc"]

# Macros with the project's own behavioural models
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the scan script after synthesis; the RTL ties scan_out low"

# Port budgets that the specification's limits leave to the design: hresetn
# takes the AHB inputs' budget, the scan ports 40% of their chain's clock in
# func, and in shift every functional port keeps its func budget while the
# scan ports get 40% of the 5 ns shift period
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["bf_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["ahb_*", "irq", "hresetn"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
