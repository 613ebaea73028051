include = "signoff/srd4.limits.toml"
design = "designs/srd4.json"

# Allow the tools four times their usual time for a flat block of 90,000 cells
patience = 4

# Flow variant whose results are judged (make passes its VARIANT)
[vars]
variant = "base"

[files]
synth = "build/srd4/flow/orfs/results/asap7/srd/$variant/1_2_yosys.v"
odb = "build/srd4/flow/$variant/db/6_final.odb"
gds = "build/srd4/flow/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srd_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

# Reset status bench: the fabric side's status, REMAP and PASS_CYCLES in
# both resets
[[extra_bench]]
top = "srd_tb_reset"
files = ["tb/srd_tb_pkg.sv", "tb/srd_tb_if.sv", "tb/srd_tb_env_pkg.sv", "tb/models/fakeram7_256x256.v",
         "tb/models/fakeram7_256x34.v", "tb/models/ICGx1_ASAP7_75t_R.v", "tb/srd_tb_llr_monitor.sv",
         "tb/srd_tb_reset.sv"]
timescale = "1ns/1ps"
defines = { SRD_LANES = "4" }
plusargs = ["+test=reset_status_ch", "+test=reset_status_fab"]

# Scan ports and the test inputs
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement; the RTL ties scan_out low"

# Ports that the locked limits leave out
[[timing.port]]
name = "rst_fab_n"
input_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_ch_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk_*"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 5

[[timing.port]]
name = "cap_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 1.1]
load_ff = 5

[[allow]]
what = "constant_output"
names = ["llr_data[60]", "llr_data[61]", "llr_data[62]", "llr_data[63]"]
reason = "bits 63:60 of a beat are zero by the interface"

# Reset link between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.fabric_link_down", "u_cdc.fabric_echo", "u_cdc.channel_link_down", "u_cdc.channel_echo"]
reason = "reset requests and their echoes are levels, and each request is held until the echo of the other side has come back"

# Command handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.command_toggle", "u_cdc.status_seen"]
reason = "the command toggle and the fabric's acknowledge of each status snapshot change once per handshake and hold until answered"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.command_kind", "u_cdc.hold_sector_groups", "u_cdc.hold_passes", "u_cdc.hold_taps", "u_cdc.hold_thresholds", "u_cdc.hold_erase_budget", "u_cdc.hold_mu_shift"]
reason = "the command kind and the configuration copy are loaded before the command toggle flips and held until the command is acknowledged, so they are stable when the synchronized toggle loads the command pulses and config registers"

# Status handshake and busy level
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.status_toggle", "u_cdc.busy_channel"]
reason = "the status toggle flips again only after the fabric has acknowledged the last snapshot, and the core-busy level is registered in clk_ch before it crosses"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot_*"]
reason = "the snapshot is taken when the status toggle flips and held until the fabric acknowledges it, so it is stable when the synchronized toggle enables the copy in clk_fab"

# Window reads
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.window_toggle", "u_cdc.window_response_toggle"]
reason = "one window read is in flight at a time, so the request and response toggles each change once per read and hold until answered"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.hold_window_map", "u_cdc.hold_window_index"]
reason = "the window address is loaded when the request toggle flips and held until the response has come back"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.window_response"]
reason = "the read data is loaded when the response toggle flips and held until the next read, which the fabric starts only after taking this one"

# Channel reset pin
[[crossing]]
scheme = "reset"
from = ["rst_ch_n"]
modes = ["func"]
reason = "rst_ch_n is asserted asynchronously and released through the 2-flop reset synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_ch_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer so that the tester drives the channel reset, and the pin is held still while the chains shift"

# Supply feed points
# Each bump of srd4's array in the integration notes (section Power of the
# four-lane derivative) feeds the M9 straps of its net under its 16 um pad at
# four points along each strap. The array is srd's, centred on srd4's die:
# VDD columns 20 to 270 um and rows 23.4 to 173.4 um, VSS columns 45 to 295 um
# and rows 48.4 to 148.4 um, 50 um apart. Generated by
# flow/scripts/bump_sources.tcl from srd4's 2_6_power.odb (make bump-sources
# LEVEL=srd4); the same script gives srd's sources from srd's grid.
[power]
sources.VDD = [
  ["M9", 18.16, 17.4], ["M9", 18.16, 21.4], ["M9", 18.16, 25.4], ["M9", 18.16, 29.4],
  ["M9", 72.16, 17.4], ["M9", 72.16, 21.4], ["M9", 72.16, 25.4], ["M9", 72.16, 29.4],
  ["M9", 115.36, 17.4], ["M9", 115.36, 21.4], ["M9", 115.36, 25.4], ["M9", 115.36, 29.4],
  ["M9", 126.16, 17.4], ["M9", 126.16, 21.4], ["M9", 126.16, 25.4], ["M9", 126.16, 29.4],
  ["M9", 169.36, 17.4], ["M9", 169.36, 21.4], ["M9", 169.36, 25.4], ["M9", 169.36, 29.4],
  ["M9", 212.56, 17.4], ["M9", 212.56, 21.4], ["M9", 212.56, 25.4], ["M9", 212.56, 29.4],
  ["M9", 223.36, 17.4], ["M9", 223.36, 21.4], ["M9", 223.36, 25.4], ["M9", 223.36, 29.4],
  ["M9", 266.56, 17.4], ["M9", 266.56, 21.4], ["M9", 266.56, 25.4], ["M9", 266.56, 29.4],
  ["M9", 277.36, 17.4], ["M9", 277.36, 21.4], ["M9", 277.36, 25.4], ["M9", 277.36, 29.4],
  ["M9", 18.16, 67.4], ["M9", 18.16, 71.4], ["M9", 18.16, 75.4], ["M9", 18.16, 79.4],
  ["M9", 72.16, 67.4], ["M9", 72.16, 71.4], ["M9", 72.16, 75.4], ["M9", 72.16, 79.4],
  ["M9", 115.36, 67.4], ["M9", 115.36, 71.4], ["M9", 115.36, 75.4], ["M9", 115.36, 79.4],
  ["M9", 126.16, 67.4], ["M9", 126.16, 71.4], ["M9", 126.16, 75.4], ["M9", 126.16, 79.4],
  ["M9", 169.36, 67.4], ["M9", 169.36, 71.4], ["M9", 169.36, 75.4], ["M9", 169.36, 79.4],
  ["M9", 212.56, 67.4], ["M9", 212.56, 71.4], ["M9", 212.56, 75.4], ["M9", 212.56, 79.4],
  ["M9", 223.36, 67.4], ["M9", 223.36, 71.4], ["M9", 223.36, 75.4], ["M9", 223.36, 79.4],
  ["M9", 266.56, 67.4], ["M9", 266.56, 71.4], ["M9", 266.56, 75.4], ["M9", 266.56, 79.4],
  ["M9", 277.36, 67.4], ["M9", 277.36, 71.4], ["M9", 277.36, 75.4], ["M9", 277.36, 79.4],
  ["M9", 18.16, 117.4], ["M9", 18.16, 121.4], ["M9", 18.16, 125.4], ["M9", 18.16, 129.4],
  ["M9", 72.16, 117.4], ["M9", 72.16, 121.4], ["M9", 72.16, 125.4], ["M9", 72.16, 129.4],
  ["M9", 115.36, 117.4], ["M9", 115.36, 121.4], ["M9", 115.36, 125.4], ["M9", 115.36, 129.4],
  ["M9", 126.16, 117.4], ["M9", 126.16, 121.4], ["M9", 126.16, 125.4], ["M9", 126.16, 129.4],
  ["M9", 169.36, 117.4], ["M9", 169.36, 121.4], ["M9", 169.36, 125.4], ["M9", 169.36, 129.4],
  ["M9", 212.56, 117.4], ["M9", 212.56, 121.4], ["M9", 212.56, 125.4], ["M9", 212.56, 129.4],
  ["M9", 223.36, 117.4], ["M9", 223.36, 121.4], ["M9", 223.36, 125.4], ["M9", 223.36, 129.4],
  ["M9", 266.56, 117.4], ["M9", 266.56, 121.4], ["M9", 266.56, 125.4], ["M9", 266.56, 129.4],
  ["M9", 277.36, 117.4], ["M9", 277.36, 121.4], ["M9", 277.36, 125.4], ["M9", 277.36, 129.4],
  ["M9", 18.16, 167.4], ["M9", 18.16, 171.4], ["M9", 18.16, 175.4], ["M9", 18.16, 179.4],
  ["M9", 72.16, 167.4], ["M9", 72.16, 171.4], ["M9", 72.16, 175.4], ["M9", 72.16, 179.4],
  ["M9", 115.36, 167.4], ["M9", 115.36, 171.4], ["M9", 115.36, 175.4], ["M9", 115.36, 179.4],
  ["M9", 126.16, 167.4], ["M9", 126.16, 171.4], ["M9", 126.16, 175.4], ["M9", 126.16, 179.4],
  ["M9", 169.36, 167.4], ["M9", 169.36, 171.4], ["M9", 169.36, 175.4], ["M9", 169.36, 179.4],
  ["M9", 212.56, 167.4], ["M9", 212.56, 171.4], ["M9", 212.56, 175.4], ["M9", 212.56, 179.4],
  ["M9", 223.36, 167.4], ["M9", 223.36, 171.4], ["M9", 223.36, 175.4], ["M9", 223.36, 179.4],
  ["M9", 266.56, 167.4], ["M9", 266.56, 171.4], ["M9", 266.56, 175.4], ["M9", 266.56, 179.4],
  ["M9", 277.36, 167.4], ["M9", 277.36, 171.4], ["M9", 277.36, 175.4], ["M9", 277.36, 179.4],
]
sources.VSS = [
  ["M9", 47.36, 42.4], ["M9", 47.36, 46.4], ["M9", 47.36, 50.4], ["M9", 47.36, 54.4],
  ["M9", 90.56, 42.4], ["M9", 90.56, 46.4], ["M9", 90.56, 50.4], ["M9", 90.56, 54.4],
  ["M9", 101.36, 42.4], ["M9", 101.36, 46.4], ["M9", 101.36, 50.4], ["M9", 101.36, 54.4],
  ["M9", 144.56, 42.4], ["M9", 144.56, 46.4], ["M9", 144.56, 50.4], ["M9", 144.56, 54.4],
  ["M9", 187.76, 42.4], ["M9", 187.76, 46.4], ["M9", 187.76, 50.4], ["M9", 187.76, 54.4],
  ["M9", 198.56, 42.4], ["M9", 198.56, 46.4], ["M9", 198.56, 50.4], ["M9", 198.56, 54.4],
  ["M9", 241.76, 42.4], ["M9", 241.76, 46.4], ["M9", 241.76, 50.4], ["M9", 241.76, 54.4],
  ["M9", 252.56, 42.4], ["M9", 252.56, 46.4], ["M9", 252.56, 50.4], ["M9", 252.56, 54.4],
  ["M9", 295.76, 42.4], ["M9", 295.76, 46.4], ["M9", 295.76, 50.4], ["M9", 295.76, 54.4],
  ["M9", 47.36, 92.4], ["M9", 47.36, 96.4], ["M9", 47.36, 100.4], ["M9", 47.36, 104.4],
  ["M9", 90.56, 92.4], ["M9", 90.56, 96.4], ["M9", 90.56, 100.4], ["M9", 90.56, 104.4],
  ["M9", 101.36, 92.4], ["M9", 101.36, 96.4], ["M9", 101.36, 100.4], ["M9", 101.36, 104.4],
  ["M9", 144.56, 92.4], ["M9", 144.56, 96.4], ["M9", 144.56, 100.4], ["M9", 144.56, 104.4],
  ["M9", 187.76, 92.4], ["M9", 187.76, 96.4], ["M9", 187.76, 100.4], ["M9", 187.76, 104.4],
  ["M9", 198.56, 92.4], ["M9", 198.56, 96.4], ["M9", 198.56, 100.4], ["M9", 198.56, 104.4],
  ["M9", 241.76, 92.4], ["M9", 241.76, 96.4], ["M9", 241.76, 100.4], ["M9", 241.76, 104.4],
  ["M9", 252.56, 92.4], ["M9", 252.56, 96.4], ["M9", 252.56, 100.4], ["M9", 252.56, 104.4],
  ["M9", 295.76, 92.4], ["M9", 295.76, 96.4], ["M9", 295.76, 100.4], ["M9", 295.76, 104.4],
  ["M9", 47.36, 142.4], ["M9", 47.36, 146.4], ["M9", 47.36, 150.4], ["M9", 47.36, 154.4],
  ["M9", 90.56, 142.4], ["M9", 90.56, 146.4], ["M9", 90.56, 150.4], ["M9", 90.56, 154.4],
  ["M9", 101.36, 142.4], ["M9", 101.36, 146.4], ["M9", 101.36, 150.4], ["M9", 101.36, 154.4],
  ["M9", 144.56, 142.4], ["M9", 144.56, 146.4], ["M9", 144.56, 150.4], ["M9", 144.56, 154.4],
  ["M9", 187.76, 142.4], ["M9", 187.76, 146.4], ["M9", 187.76, 150.4], ["M9", 187.76, 154.4],
  ["M9", 198.56, 142.4], ["M9", 198.56, 146.4], ["M9", 198.56, 150.4], ["M9", 198.56, 154.4],
  ["M9", 241.76, 142.4], ["M9", 241.76, 146.4], ["M9", 241.76, 150.4], ["M9", 241.76, 154.4],
  ["M9", 252.56, 142.4], ["M9", 252.56, 146.4], ["M9", 252.56, 150.4], ["M9", 252.56, 154.4],
  ["M9", 295.76, 142.4], ["M9", 295.76, 146.4], ["M9", 295.76, 150.4], ["M9", 295.76, 154.4],
]

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ, and the slave takes every transfer with HTRANS[1] set alike"
