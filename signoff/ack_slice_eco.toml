include = "signoff/ack_slice.limits.toml"
design = "designs/ack_slice_eco.json"

# Release 1.1: the 1.0 layout with the gate-level ECO of the patched RTL
[vars]
layout = "build/eco/ack_slice/views"

[files]
synth = "build/eco/ack_slice/1_synth.v"
def = "$layout/ack_slice.def"
gds = "$layout/ack_slice.gds"

# FROZEN
# The routed 1.0 database is the start. The ECO places its cells in free sites and moves none.
[frozen]
start = "build/ack_slice/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_17142_", "remap4619", "remap4620"]
reason = "_17142_, remap4619 and remap4620 drove only the 1.0 event kind and delay bit and lost every load"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/ack_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ack_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/ack_slice/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/ack_slice/mbist.sdc"]

# PORT BUDGETS
# The ops come from the distributor's registers beside the strip, and the results cross the strip
# to the readout register at the inner corner, so the slice keeps most of the cycle for the top.
[[timing.port]]
name = ["op_*", "cfg_default_mad*", "mbist_run", "mbist_sel*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["op_ready", "rd_*", "ev_*", "cnt_*", "mbist_done", "mbist_fail", "mbist_sel_fail", "mbist_sel_addr*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The chain-end latches take their clock from the root buffer's net, each through a buffer of its
# own, ahead of the registers, so that scan_out keeps its 40% budget in the functional clock.
[[timing.offset]]
name = ["scan_lockup_*_end"]
reason = "chain-end lockup latches clocked early from the root net for the scan_out budget"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*_end"]
reason = "the lockup latch at each scan chain end, placed by the scan stitching"

[[allow]]
what = "constant_output"
names = ["rd_data[233]", "rd_data[234]", "rd_data[235]", "rd_data[236]", "rd_data[237]", "rd_data[238]", "rd_data[239]", "rd_data[240]", "rd_data[241]", "rd_data[242]", "rd_data[243]", "rd_data[244]", "rd_data[245]", "rd_data[246]", "rd_data[247]", "rd_data[248]", "rd_data[249]", "rd_data[250]", "rd_data[251]", "rd_data[252]", "rd_data[253]", "rd_data[254]", "rd_data[255]"]
reason = "the data word fills rd_data[232:0], and the RTL ties the bits above to zero"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the core reset is asserted asynchronously and released through the slice's own two-flop synchronizer"
