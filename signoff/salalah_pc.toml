# Salalah-PC sign-off configuration (flat block, one level)
include = "signoff/salalah_pc.limits.toml"
design = "design.json"
patience = 4

# The flow variant to judge: -D variant=NAME
[vars]
variant = "v14"

[files]
synth = "build/flow/results/asap7/salalah_pc/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/salalah_pc/$variant/6_final.odb"
gds = "build/flow/results/asap7/salalah_pc/$variant/6_final.gds"

# Committed hand-off views, copied from build/views by make views-commit
[[rebuilt]]
committed = "views/salalah_pc.lef"
built = "build/views/salalah_pc.lef"

[[rebuilt]]
committed = "views/salalah_pc_ss.lib"
built = "build/views/salalah_pc_ss.lib"

[[rebuilt]]
committed = "views/salalah_pc_ff.lib"
built = "build/views/salalah_pc_ff.lib"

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

# Core reset
# hresetn has no entry. It is synchronous to hclk, timed from an hclk input
# delay, and reaches only hclk flops.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.reset_meta"]
modes = ["func"]
reason = "asynchronous core reset, which enters only the two-flop spc_reset_sync that asserts and releases it on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchroniser so that the tester drives the core reset on clk, and with scan_en at 1 no flop takes its D input while the chains shift"

# Handshake controls
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_regs.copy_request", "u_fabric_regs.status_acknowledge", "u_fabric_regs.access_request"]
to = ["u_core_regs.u_copy_request_sync.meta", "u_core_regs.u_status_acknowledge_sync.meta", "u_core_regs.u_access_request_sync.meta"]
reason = "copy request, status acknowledge and access request toggle, each through a two-flop spc_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.copy_acknowledge", "u_core_regs.status_request", "u_core_regs.access_acknowledge", "u_core_regs.core_in_reset"]
to = ["u_fabric_regs.u_copy_acknowledge_sync.meta", "u_fabric_regs.u_status_request_sync.meta", "u_fabric_regs.u_access_acknowledge_sync.meta", "u_fabric_regs.u_core_in_reset_sync.meta"]
reason = "copy acknowledge, status request, access acknowledge toggle and the core's reset and settling level, each through a two-flop spc_sync on hclk"

# Payloads
[[crossing]]
scheme = "qualified"
from = ["u_fabric_regs.copy_enable", "u_fabric_regs.copy_hops", "u_fabric_regs.copy_lp", "u_fabric_regs.copy_shift_short", "u_fabric_regs.copy_shift_long"]
reason = "the configuration copy is loaded only while no copy handshake is open, and the core captures it when the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_fabric_regs.access_write", "u_fabric_regs.access_word", "u_fabric_regs.access_wdata"]
reason = "the access payload changes only while no access is outstanding, and the core captures it when the synchronised request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.status_idle", "u_core_regs.status_line_count", "u_core_regs.status_dropped_blocks", "u_core_regs.status_dropped_samples", "u_core_regs.status_core_reset", "u_core_regs.status_overrun", "u_core_regs.status_config_error"]
reason = "the status snapshot is loaded only while no status handshake is open, and the fabric captures it when the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.access_error", "u_core_regs.access_rdata"]
reason = "the access answer settles no later than the acknowledge toggle, and the fabric takes it once the synchronised acknowledge has followed its request"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "transfers are word-aligned, so haddr[1:0] is not decoded, and htrans[0] only tells SEQ from NONSEQ, which the slave takes alike"

# IR drop feeds
# Each rail has a bump every 40 um both ways, VDD's 20 um east of VSS's, and
# each bump is one feed point on the centre line of an M9 strap of its net.
# The floorplan database puts those straps at 3.16 + 8k um (VSS) and
# 7.16 + 8k um (VDD), so the points lie at 11.16 + 40k um and 31.16 + 40k um,
# in rows at 17.22 + 40k um. They move whenever the M9 offset or pitch does.
# Power is taken at the typical corner, which is sign-off's rule for the drop.
# SS at 100 C has about seven times TT's leakage and is the timing corner.
[power]
corner = "TT"
sources.VDD = [
  ["M9", 31.16, 17.22], ["M9", 31.16, 57.22], ["M9", 31.16, 97.22], ["M9", 31.16, 137.22],
  ["M9", 71.16, 17.22], ["M9", 71.16, 57.22], ["M9", 71.16, 97.22], ["M9", 71.16, 137.22],
  ["M9", 111.16, 17.22], ["M9", 111.16, 57.22], ["M9", 111.16, 97.22], ["M9", 111.16, 137.22],
  ["M9", 151.16, 17.22], ["M9", 151.16, 57.22], ["M9", 151.16, 97.22], ["M9", 151.16, 137.22],
  ["M9", 191.16, 17.22], ["M9", 191.16, 57.22], ["M9", 191.16, 97.22], ["M9", 191.16, 137.22],
  ["M9", 231.16, 17.22], ["M9", 231.16, 57.22], ["M9", 231.16, 97.22], ["M9", 231.16, 137.22],
  ["M9", 271.16, 17.22], ["M9", 271.16, 57.22], ["M9", 271.16, 97.22], ["M9", 271.16, 137.22],
]
sources.VSS = [
  ["M9", 11.16, 17.22], ["M9", 11.16, 57.22], ["M9", 11.16, 97.22], ["M9", 11.16, 137.22],
  ["M9", 51.16, 17.22], ["M9", 51.16, 57.22], ["M9", 51.16, 97.22], ["M9", 51.16, 137.22],
  ["M9", 91.16, 17.22], ["M9", 91.16, 57.22], ["M9", 91.16, 97.22], ["M9", 91.16, 137.22],
  ["M9", 131.16, 17.22], ["M9", 131.16, 57.22], ["M9", 131.16, 97.22], ["M9", 131.16, 137.22],
  ["M9", 171.16, 17.22], ["M9", 171.16, 57.22], ["M9", 171.16, 97.22], ["M9", 171.16, 137.22],
  ["M9", 211.16, 17.22], ["M9", 211.16, 57.22], ["M9", 211.16, 97.22], ["M9", 211.16, 137.22],
  ["M9", 251.16, 17.22], ["M9", 251.16, 57.22], ["M9", 251.16, 97.22], ["M9", 251.16, 137.22],
  ["M9", 291.16, 17.22], ["M9", 291.16, 57.22], ["M9", 291.16, 97.22], ["M9", 291.16, 137.22],
]
