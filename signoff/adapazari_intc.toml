include = "signoff/adapazari_intc.limits.toml"
design = "design.json"

# 90,000 cells: gate-level simulation and the DRC deck take hours, so every
# time-out is tripled
patience = 3

# The flow's build folder; another run's folder by -D build=...
[vars]
build = "build/adapazari_intc"

[files]
synth = "$build/synth/adapazari_intc.v"
def = "$build/final/adapazari_intc.def"
gds = "$build/final/adapazari_intc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

# TAP ports: the tester launches tms and tdi on the falling edge of tck and
# samples tdo on the rising edge, so each side gets half of the 10 ns half period.
[[timing.port]]
name = "tms"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "tdi"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 5.0]

# Scan and test controls get 40% of the core period outside in every mode.
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "test_mode"
input_pct = [0.0, 40.0]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "ev*"
modes = ["shift"]
input_ns = [0.0, 0.383]
output_ns = [0.0, 0.383]

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "irq*"
modes = ["shift"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.851]
output_ns = [0.0, 0.851]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram_fault_pkg.sv", "sim/fakeram7_64x28.sv"]

[[allow]]
what = "constant_output"
names = ["link_rsp_data[11]", "link_rsp_data[12]", "link_rsp_data[13]", "link_rsp_data[14]",
         "link_rsp_data[15]", "link_rsp_data[16]", "link_rsp_data[17]", "link_rsp_data[18]",
         "link_rsp_data[19]", "link_rsp_data[20]", "link_rsp_data[21]", "link_rsp_data[22]",
         "link_rsp_data[23]"]
reason = "XISR is at most 16 + 1535, so the upper 13 bits of its 24-bit field in an XIRR response are always 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches (DLLx1) where a scan chain passes between clk and cfg_clk, inserted with the chains"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]",
         "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "Registers are whole 32-bit words, so the byte address bits are not decoded, and no register has a writable bit above 27"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "In test mode the tester drives the synchronous resets straight from the ports, past the synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "Outside pin, asserted and released through the two-flop reset synchronizer in the clk domain"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
reason = "Outside pin, asserted and released through the two-flop reset synchronizer in the cfg_clk domain"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset, an asynchronous clear of the TAP flops; the tester releases it with tck low, and the constraints bound the release to half a tck period"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_pulse*"]
reason = "MBIST start from the TAP, a register held for a whole tck cycle and passed through a two-flop synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done*", "u_mbist.running*"]
reason = "BIST done and running flags, each through a two-flop synchronizer into tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail*"]
reason = "Per-bank fail flags hold still once BIST is done, and the TAP captures them only with the synchronized done flag"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan chains are stitched after global placement; the RTL ties the scan outputs low"

# Bump feed points for ir, as flow/floorplan.py places the bumps (its power_sources.toml)
# on the 176.58 x 117.72 um die: three points on each of the three straps under every pad.
[power]
sources.VDD = [["M9", 17.9, 21.0], ["M9", 17.9, 25.0], ["M9", 17.9, 29.0], ["M9", 23.9, 21.0], ["M9", 23.9, 25.0], ["M9", 23.9, 29.0], ["M9", 29.9, 21.0], ["M9", 29.9, 25.0], ["M9", 29.9, 29.0], ["M9", 67.9, 71.0], ["M9", 67.9, 75.0], ["M9", 67.9, 79.0], ["M9", 73.9, 71.0], ["M9", 73.9, 75.0], ["M9", 73.9, 79.0], ["M9", 79.9, 71.0], ["M9", 79.9, 75.0], ["M9", 79.9, 79.0], ["M9", 117.9, 21.0], ["M9", 117.9, 25.0], ["M9", 117.9, 29.0], ["M9", 123.9, 21.0], ["M9", 123.9, 25.0], ["M9", 123.9, 29.0], ["M9", 129.9, 21.0], ["M9", 129.9, 25.0], ["M9", 129.9, 29.0]]
sources.VSS = [["M9", 20.1, 71.0], ["M9", 20.1, 75.0], ["M9", 20.1, 79.0], ["M9", 26.1, 71.0], ["M9", 26.1, 75.0], ["M9", 26.1, 79.0], ["M9", 32.1, 71.0], ["M9", 32.1, 75.0], ["M9", 32.1, 79.0], ["M9", 70.1, 21.0], ["M9", 70.1, 25.0], ["M9", 70.1, 29.0], ["M9", 76.1, 21.0], ["M9", 76.1, 25.0], ["M9", 76.1, 29.0], ["M9", 82.1, 21.0], ["M9", 82.1, 25.0], ["M9", 82.1, 29.0], ["M9", 120.1, 71.0], ["M9", 120.1, 75.0], ["M9", 120.1, 79.0], ["M9", 126.1, 71.0], ["M9", 126.1, 75.0], ["M9", 126.1, 79.0], ["M9", 132.1, 71.0], ["M9", 132.1, 75.0], ["M9", 132.1, 79.0]]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
