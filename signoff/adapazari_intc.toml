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
reason = "Outside pin, asserted and released through the two-flop reset synchronizer in the clk domain, whose second stage then passes two more flops to the core's reset and goes straight to the AXI port's ready logic; the third flop of the chain closes the event ports and the link"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
reason = "Outside pin, asserted and released through the two-flop reset synchronizer in the cfg_clk domain, whose output passes one more flop to the configuration side's reset and closes the AXI port"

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
# on the 176.58 x 117.72 um die: twelve sites of the chip's 50 um array, six for each
# net, with seven points, 2 um apart, on each of the net's three M9 straps under every pad.
[power]
sources.VDD = [["M9", 7.04, 2.86], ["M9", 7.04, 4.86], ["M9", 7.04, 6.86], ["M9", 7.04, 8.86], ["M9", 7.04, 10.86], ["M9", 7.04, 12.86], ["M9", 7.04, 14.86], ["M9", 12.04, 2.86], ["M9", 12.04, 4.86], ["M9", 12.04, 6.86], ["M9", 12.04, 8.86], ["M9", 12.04, 10.86], ["M9", 12.04, 12.86], ["M9", 12.04, 14.86], ["M9", 17.04, 2.86], ["M9", 17.04, 4.86], ["M9", 17.04, 6.86], ["M9", 17.04, 8.86], ["M9", 17.04, 10.86], ["M9", 17.04, 12.86], ["M9", 17.04, 14.86], ["M9", 7.04, 102.86], ["M9", 7.04, 104.86], ["M9", 7.04, 106.86], ["M9", 7.04, 108.86], ["M9", 7.04, 110.86], ["M9", 7.04, 112.86], ["M9", 7.04, 114.86], ["M9", 12.04, 102.86], ["M9", 12.04, 104.86], ["M9", 12.04, 106.86], ["M9", 12.04, 108.86], ["M9", 12.04, 110.86], ["M9", 12.04, 112.86], ["M9", 12.04, 114.86], ["M9", 17.04, 102.86], ["M9", 17.04, 104.86], ["M9", 17.04, 106.86], ["M9", 17.04, 108.86], ["M9", 17.04, 110.86], ["M9", 17.04, 112.86], ["M9", 17.04, 114.86], ["M9", 57.04, 52.86], ["M9", 57.04, 54.86], ["M9", 57.04, 56.86], ["M9", 57.04, 58.86], ["M9", 57.04, 60.86], ["M9", 57.04, 62.86], ["M9", 57.04, 64.86], ["M9", 62.04, 52.86], ["M9", 62.04, 54.86], ["M9", 62.04, 56.86], ["M9", 62.04, 58.86], ["M9", 62.04, 60.86], ["M9", 62.04, 62.86], ["M9", 62.04, 64.86], ["M9", 67.04, 52.86], ["M9", 67.04, 54.86], ["M9", 67.04, 56.86], ["M9", 67.04, 58.86], ["M9", 67.04, 60.86], ["M9", 67.04, 62.86], ["M9", 67.04, 64.86], ["M9", 107.04, 2.86], ["M9", 107.04, 4.86], ["M9", 107.04, 6.86], ["M9", 107.04, 8.86], ["M9", 107.04, 10.86], ["M9", 107.04, 12.86], ["M9", 107.04, 14.86], ["M9", 112.04, 2.86], ["M9", 112.04, 4.86], ["M9", 112.04, 6.86], ["M9", 112.04, 8.86], ["M9", 112.04, 10.86], ["M9", 112.04, 12.86], ["M9", 112.04, 14.86], ["M9", 117.04, 2.86], ["M9", 117.04, 4.86], ["M9", 117.04, 6.86], ["M9", 117.04, 8.86], ["M9", 117.04, 10.86], ["M9", 117.04, 12.86], ["M9", 117.04, 14.86], ["M9", 107.04, 102.86], ["M9", 107.04, 104.86], ["M9", 107.04, 106.86], ["M9", 107.04, 108.86], ["M9", 107.04, 110.86], ["M9", 107.04, 112.86], ["M9", 107.04, 114.86], ["M9", 112.04, 102.86], ["M9", 112.04, 104.86], ["M9", 112.04, 106.86], ["M9", 112.04, 108.86], ["M9", 112.04, 110.86], ["M9", 112.04, 112.86], ["M9", 112.04, 114.86], ["M9", 117.04, 102.86], ["M9", 117.04, 104.86], ["M9", 117.04, 106.86], ["M9", 117.04, 108.86], ["M9", 117.04, 110.86], ["M9", 117.04, 112.86], ["M9", 117.04, 114.86], ["M9", 157.04, 52.86], ["M9", 157.04, 54.86], ["M9", 157.04, 56.86], ["M9", 157.04, 58.86], ["M9", 157.04, 60.86], ["M9", 157.04, 62.86], ["M9", 157.04, 64.86], ["M9", 162.04, 52.86], ["M9", 162.04, 54.86], ["M9", 162.04, 56.86], ["M9", 162.04, 58.86], ["M9", 162.04, 60.86], ["M9", 162.04, 62.86], ["M9", 162.04, 64.86], ["M9", 167.04, 52.86], ["M9", 167.04, 54.86], ["M9", 167.04, 56.86], ["M9", 167.04, 58.86], ["M9", 167.04, 60.86], ["M9", 167.04, 62.86], ["M9", 167.04, 64.86]]
sources.VSS = [["M9", 9.54, 52.86], ["M9", 9.54, 54.86], ["M9", 9.54, 56.86], ["M9", 9.54, 58.86], ["M9", 9.54, 60.86], ["M9", 9.54, 62.86], ["M9", 9.54, 64.86], ["M9", 14.54, 52.86], ["M9", 14.54, 54.86], ["M9", 14.54, 56.86], ["M9", 14.54, 58.86], ["M9", 14.54, 60.86], ["M9", 14.54, 62.86], ["M9", 14.54, 64.86], ["M9", 19.54, 52.86], ["M9", 19.54, 54.86], ["M9", 19.54, 56.86], ["M9", 19.54, 58.86], ["M9", 19.54, 60.86], ["M9", 19.54, 62.86], ["M9", 19.54, 64.86], ["M9", 59.54, 2.86], ["M9", 59.54, 4.86], ["M9", 59.54, 6.86], ["M9", 59.54, 8.86], ["M9", 59.54, 10.86], ["M9", 59.54, 12.86], ["M9", 59.54, 14.86], ["M9", 64.54, 2.86], ["M9", 64.54, 4.86], ["M9", 64.54, 6.86], ["M9", 64.54, 8.86], ["M9", 64.54, 10.86], ["M9", 64.54, 12.86], ["M9", 64.54, 14.86], ["M9", 69.54, 2.86], ["M9", 69.54, 4.86], ["M9", 69.54, 6.86], ["M9", 69.54, 8.86], ["M9", 69.54, 10.86], ["M9", 69.54, 12.86], ["M9", 69.54, 14.86], ["M9", 59.54, 102.86], ["M9", 59.54, 104.86], ["M9", 59.54, 106.86], ["M9", 59.54, 108.86], ["M9", 59.54, 110.86], ["M9", 59.54, 112.86], ["M9", 59.54, 114.86], ["M9", 64.54, 102.86], ["M9", 64.54, 104.86], ["M9", 64.54, 106.86], ["M9", 64.54, 108.86], ["M9", 64.54, 110.86], ["M9", 64.54, 112.86], ["M9", 64.54, 114.86], ["M9", 69.54, 102.86], ["M9", 69.54, 104.86], ["M9", 69.54, 106.86], ["M9", 69.54, 108.86], ["M9", 69.54, 110.86], ["M9", 69.54, 112.86], ["M9", 69.54, 114.86], ["M9", 109.54, 52.86], ["M9", 109.54, 54.86], ["M9", 109.54, 56.86], ["M9", 109.54, 58.86], ["M9", 109.54, 60.86], ["M9", 109.54, 62.86], ["M9", 109.54, 64.86], ["M9", 114.54, 52.86], ["M9", 114.54, 54.86], ["M9", 114.54, 56.86], ["M9", 114.54, 58.86], ["M9", 114.54, 60.86], ["M9", 114.54, 62.86], ["M9", 114.54, 64.86], ["M9", 119.54, 52.86], ["M9", 119.54, 54.86], ["M9", 119.54, 56.86], ["M9", 119.54, 58.86], ["M9", 119.54, 60.86], ["M9", 119.54, 62.86], ["M9", 119.54, 64.86], ["M9", 159.54, 2.86], ["M9", 159.54, 4.86], ["M9", 159.54, 6.86], ["M9", 159.54, 8.86], ["M9", 159.54, 10.86], ["M9", 159.54, 12.86], ["M9", 159.54, 14.86], ["M9", 164.54, 2.86], ["M9", 164.54, 4.86], ["M9", 164.54, 6.86], ["M9", 164.54, 8.86], ["M9", 164.54, 10.86], ["M9", 164.54, 12.86], ["M9", 164.54, 14.86], ["M9", 169.54, 2.86], ["M9", 169.54, 4.86], ["M9", 169.54, 6.86], ["M9", 169.54, 8.86], ["M9", 169.54, 10.86], ["M9", 169.54, 12.86], ["M9", 169.54, 14.86], ["M9", 159.54, 102.86], ["M9", 159.54, 104.86], ["M9", 159.54, 106.86], ["M9", 159.54, 108.86], ["M9", 159.54, 110.86], ["M9", 159.54, 112.86], ["M9", 159.54, 114.86], ["M9", 164.54, 102.86], ["M9", 164.54, 104.86], ["M9", 164.54, 106.86], ["M9", 164.54, 108.86], ["M9", 164.54, 110.86], ["M9", 164.54, 112.86], ["M9", 164.54, 114.86], ["M9", 169.54, 102.86], ["M9", 169.54, 104.86], ["M9", 169.54, 106.86], ["M9", 169.54, 108.86], ["M9", 169.54, 110.86], ["M9", 169.54, 112.86], ["M9", 169.54, 114.86]]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
