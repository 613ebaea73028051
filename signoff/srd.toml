include = "signoff/srd.limits.toml"
design = "design.json"

# Allow the tools four times their usual time for a flat block of 90,000 cells
patience = 4

# Flow variant whose results are judged (make passes its VARIANT)
[vars]
variant = "base"

[files]
synth = "build/flow/orfs/results/asap7/srd/$variant/1_2_yosys.v"
odb = "build/flow/$variant/db/6_final.odb"
gds = "build/flow/$variant/6_final.gds"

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
# Each bump of the array in the integration notes (section Power) feeds the
# M9 straps of its net under its 16 um pad at four points along each strap.
[power]
sources.VDD = [
  ["M9", 7.36, 12.0], ["M9", 7.36, 16.0], ["M9", 7.36, 20.0], ["M9", 7.36, 24.0],
  ["M9", 18.16, 12.0], ["M9", 18.16, 16.0], ["M9", 18.16, 20.0], ["M9", 18.16, 24.0],
  ["M9", 61.36, 12.0], ["M9", 61.36, 16.0], ["M9", 61.36, 20.0], ["M9", 61.36, 24.0],
  ["M9", 104.56, 12.0], ["M9", 104.56, 16.0], ["M9", 104.56, 20.0], ["M9", 104.56, 24.0],
  ["M9", 115.36, 12.0], ["M9", 115.36, 16.0], ["M9", 115.36, 20.0], ["M9", 115.36, 24.0],
  ["M9", 158.56, 12.0], ["M9", 158.56, 16.0], ["M9", 158.56, 20.0], ["M9", 158.56, 24.0],
  ["M9", 212.56, 12.0], ["M9", 212.56, 16.0], ["M9", 212.56, 20.0], ["M9", 212.56, 24.0],
  ["M9", 255.76, 12.0], ["M9", 255.76, 16.0], ["M9", 255.76, 20.0], ["M9", 255.76, 24.0],
  ["M9", 266.56, 12.0], ["M9", 266.56, 16.0], ["M9", 266.56, 20.0], ["M9", 266.56, 24.0],
  ["M9", 7.36, 62.0], ["M9", 7.36, 66.0], ["M9", 7.36, 70.0], ["M9", 7.36, 74.0],
  ["M9", 18.16, 62.0], ["M9", 18.16, 66.0], ["M9", 18.16, 70.0], ["M9", 18.16, 74.0],
  ["M9", 61.36, 62.0], ["M9", 61.36, 66.0], ["M9", 61.36, 70.0], ["M9", 61.36, 74.0],
  ["M9", 104.56, 62.0], ["M9", 104.56, 66.0], ["M9", 104.56, 70.0], ["M9", 104.56, 74.0],
  ["M9", 115.36, 62.0], ["M9", 115.36, 66.0], ["M9", 115.36, 70.0], ["M9", 115.36, 74.0],
  ["M9", 158.56, 62.0], ["M9", 158.56, 66.0], ["M9", 158.56, 70.0], ["M9", 158.56, 74.0],
  ["M9", 212.56, 62.0], ["M9", 212.56, 66.0], ["M9", 212.56, 70.0], ["M9", 212.56, 74.0],
  ["M9", 255.76, 62.0], ["M9", 255.76, 66.0], ["M9", 255.76, 70.0], ["M9", 255.76, 74.0],
  ["M9", 266.56, 62.0], ["M9", 266.56, 66.0], ["M9", 266.56, 70.0], ["M9", 266.56, 74.0],
  ["M9", 7.36, 112.0], ["M9", 7.36, 116.0], ["M9", 7.36, 120.0], ["M9", 7.36, 124.0],
  ["M9", 18.16, 112.0], ["M9", 18.16, 116.0], ["M9", 18.16, 120.0], ["M9", 18.16, 124.0],
  ["M9", 61.36, 112.0], ["M9", 61.36, 116.0], ["M9", 61.36, 120.0], ["M9", 61.36, 124.0],
  ["M9", 104.56, 112.0], ["M9", 104.56, 116.0], ["M9", 104.56, 120.0], ["M9", 104.56, 124.0],
  ["M9", 115.36, 112.0], ["M9", 115.36, 116.0], ["M9", 115.36, 120.0], ["M9", 115.36, 124.0],
  ["M9", 158.56, 112.0], ["M9", 158.56, 116.0], ["M9", 158.56, 120.0], ["M9", 158.56, 124.0],
  ["M9", 212.56, 112.0], ["M9", 212.56, 116.0], ["M9", 212.56, 120.0], ["M9", 212.56, 124.0],
  ["M9", 255.76, 112.0], ["M9", 255.76, 116.0], ["M9", 255.76, 120.0], ["M9", 255.76, 124.0],
  ["M9", 266.56, 112.0], ["M9", 266.56, 116.0], ["M9", 266.56, 120.0], ["M9", 266.56, 124.0],
  ["M9", 7.36, 162.0], ["M9", 7.36, 166.0], ["M9", 7.36, 170.0], ["M9", 7.36, 174.0],
  ["M9", 18.16, 162.0], ["M9", 18.16, 166.0], ["M9", 18.16, 170.0], ["M9", 18.16, 174.0],
  ["M9", 61.36, 162.0], ["M9", 61.36, 166.0], ["M9", 61.36, 170.0], ["M9", 61.36, 174.0],
  ["M9", 104.56, 162.0], ["M9", 104.56, 166.0], ["M9", 104.56, 170.0], ["M9", 104.56, 174.0],
  ["M9", 115.36, 162.0], ["M9", 115.36, 166.0], ["M9", 115.36, 170.0], ["M9", 115.36, 174.0],
  ["M9", 158.56, 162.0], ["M9", 158.56, 166.0], ["M9", 158.56, 170.0], ["M9", 158.56, 174.0],
  ["M9", 212.56, 162.0], ["M9", 212.56, 166.0], ["M9", 212.56, 170.0], ["M9", 212.56, 174.0],
  ["M9", 255.76, 162.0], ["M9", 255.76, 166.0], ["M9", 255.76, 170.0], ["M9", 255.76, 174.0],
  ["M9", 266.56, 162.0], ["M9", 266.56, 166.0], ["M9", 266.56, 170.0], ["M9", 266.56, 174.0],
]
sources.VSS = [
  ["M9", 36.56, 37.0], ["M9", 36.56, 41.0], ["M9", 36.56, 45.0], ["M9", 36.56, 49.0],
  ["M9", 79.76, 37.0], ["M9", 79.76, 41.0], ["M9", 79.76, 45.0], ["M9", 79.76, 49.0],
  ["M9", 90.56, 37.0], ["M9", 90.56, 41.0], ["M9", 90.56, 45.0], ["M9", 90.56, 49.0],
  ["M9", 133.76, 37.0], ["M9", 133.76, 41.0], ["M9", 133.76, 45.0], ["M9", 133.76, 49.0],
  ["M9", 187.76, 37.0], ["M9", 187.76, 41.0], ["M9", 187.76, 45.0], ["M9", 187.76, 49.0],
  ["M9", 230.96, 37.0], ["M9", 230.96, 41.0], ["M9", 230.96, 45.0], ["M9", 230.96, 49.0],
  ["M9", 241.76, 37.0], ["M9", 241.76, 41.0], ["M9", 241.76, 45.0], ["M9", 241.76, 49.0],
  ["M9", 284.96, 37.0], ["M9", 284.96, 41.0], ["M9", 284.96, 45.0], ["M9", 284.96, 49.0],
  ["M9", 36.56, 87.0], ["M9", 36.56, 91.0], ["M9", 36.56, 95.0], ["M9", 36.56, 99.0],
  ["M9", 79.76, 87.0], ["M9", 79.76, 91.0], ["M9", 79.76, 95.0], ["M9", 79.76, 99.0],
  ["M9", 90.56, 87.0], ["M9", 90.56, 91.0], ["M9", 90.56, 95.0], ["M9", 90.56, 99.0],
  ["M9", 133.76, 87.0], ["M9", 133.76, 91.0], ["M9", 133.76, 95.0], ["M9", 133.76, 99.0],
  ["M9", 187.76, 87.0], ["M9", 187.76, 91.0], ["M9", 187.76, 95.0], ["M9", 187.76, 99.0],
  ["M9", 230.96, 87.0], ["M9", 230.96, 91.0], ["M9", 230.96, 95.0], ["M9", 230.96, 99.0],
  ["M9", 241.76, 87.0], ["M9", 241.76, 91.0], ["M9", 241.76, 95.0], ["M9", 241.76, 99.0],
  ["M9", 284.96, 87.0], ["M9", 284.96, 91.0], ["M9", 284.96, 95.0], ["M9", 284.96, 99.0],
  ["M9", 36.56, 137.0], ["M9", 36.56, 141.0], ["M9", 36.56, 145.0], ["M9", 36.56, 149.0],
  ["M9", 79.76, 137.0], ["M9", 79.76, 141.0], ["M9", 79.76, 145.0], ["M9", 79.76, 149.0],
  ["M9", 90.56, 137.0], ["M9", 90.56, 141.0], ["M9", 90.56, 145.0], ["M9", 90.56, 149.0],
  ["M9", 133.76, 137.0], ["M9", 133.76, 141.0], ["M9", 133.76, 145.0], ["M9", 133.76, 149.0],
  ["M9", 187.76, 137.0], ["M9", 187.76, 141.0], ["M9", 187.76, 145.0], ["M9", 187.76, 149.0],
  ["M9", 230.96, 137.0], ["M9", 230.96, 141.0], ["M9", 230.96, 145.0], ["M9", 230.96, 149.0],
  ["M9", 241.76, 137.0], ["M9", 241.76, 141.0], ["M9", 241.76, 145.0], ["M9", 241.76, 149.0],
  ["M9", 284.96, 137.0], ["M9", 284.96, 141.0], ["M9", 284.96, 145.0], ["M9", 284.96, 149.0],
]

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ, and the slave takes every transfer with HTRANS[1] set alike"
