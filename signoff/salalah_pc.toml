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
