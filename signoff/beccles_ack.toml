include = "signoff/beccles_ack.limits.toml"
design = "designs/beccles_ack.json"

[files]
synth = "build/beccles_ack/1_synth.v"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/beccles_ack/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/beccles_ack/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/beccles_ack/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/beccles_ack/mbist.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
# Test modes first: in capture the reset synchronizers are bypassed and the tester drives the
# resets as timed inputs on one clock for clk and hclk.
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["capture"]
reason = "in capture test_mode bypasses the reset synchronizers, and the tester drives rst_n and hresetn from the one clock that runs clk and hclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the core reset is asserted asynchronously and released through two-flop synchronizers: one in the core domain and one that tells the AHB side that the core is in reset"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func", "mbist"]
reason = "the fabric reset is asserted asynchronously and released through a two-flop synchronizer in the hclk domain"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TRST resets the TAP controller, its instruction register and test_mode asynchronously, because TCK may be stopped at power-up; the TAP leaves reset only with TMS high or TCK stopped, so its release has no hazard"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_core_regs.core_ready", "u_ctrl.u_core_regs.tap_result_seq", "u_ctrl.u_core_regs.tap_sel_ack", "u_ctrl.u_core_regs.tap_start_ack", "u_ctrl.u_mbist_ctrl.busy", "u_ctrl.u_mbist_ctrl.done", "u_ctrl.u_mbist_ctrl.fail", "u_ctrl.u_reg_xing.ack", "u_ctrl.u_reg_xing.req", "u_ctrl.u_tap.result_seen", "u_ctrl.u_tap.sel_req", "u_ctrl.u_tap.start_req", "u_ctrl.u_tap.tap_reset"]
reason = "status flags and the request, acknowledge and sequence toggles of the AHB and TAP handshakes cross through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_ctrl.u_core_regs.core_alive"]
reason = "the core's out-of-reset flag reaches the hclk domain only through a two-flop synchronizer, whose output holds off core-register accesses"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_reg_xing.req_hold"]
to = ["u_ctrl.u_reg_xing.dst_data"]
reason = "the AHB request's address and data are held until the synchronized request toggle loads them in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_reg_xing.rsp_hold"]
reason = "the core's response is held until the synchronized acknowledge toggle loads it into the AHB slave"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_core_regs.tap_result"]
to = ["u_ctrl.u_tap.result"]
reason = "the MBIST result word is held in the core domain and loaded into the TAP by its synchronized sequence toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_tap.sel_data"]
to = ["u_ctrl.u_core_regs.mbist_sel"]
reason = "the TAP's macro selection is held until the synchronized select request loads it in the core domain"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# HARDENED SLICE
[[macro]]
name = "ack_slice"
