include = "signoff/beccles_ack.limits.toml"
design = "designs/beccles_ack.json"

[files]
synth = "build/beccles_ack/1_synth.v"
def = "build/beccles_ack/8_final.def"
gds = "build/beccles_ack/beccles_ack.gds"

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
reason = "the core reset is asserted asynchronously and released through two-flop synchronizers: one in the core domain, one that tells the AHB side that the core is in reset, and one in the tck domain that clears the TAP's MBIST selection handshake"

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
from = ["u_ctrl.u_core_regs.core_ready", "u_ctrl.u_core_regs.status_seq", "u_ctrl.status_seen", "u_ctrl.u_core_regs.tap_result_seq", "u_ctrl.u_core_regs.tap_sel_ack", "u_ctrl.u_core_regs.tap_start_ack", "u_ctrl.u_reg_xing.ack", "u_ctrl.u_reg_xing.req", "u_ctrl.u_tap.result_seen", "u_ctrl.u_tap.sel_req", "u_ctrl.u_tap.start_req", "u_ctrl.u_tap.tap_reset"]
reason = "the engine-ready flag, which STATUS shows alone, and the request, acknowledge and sequence toggles of the AHB, STATUS and TAP handshakes cross through two-flop synchronizers"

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
from = ["u_ctrl.u_core_regs.status_word"]
to = ["u_ctrl.mbist_status"]
reason = "STATUS's MBIST busy, done and fail are held in the core domain as one word and loaded into the AHB side by its synchronized sequence toggle, so a read never mixes two states"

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

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latch where a scan chain passes from clk flops to hclk flops; it holds the last clk flop's bit while clk is low, so the first hclk flop captures it half a cycle later"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "NONSEQ and SEQ transfers are handled alike, so htrans[0] is not read; hwdata[15:12] and hwdata[31:28] are reserved in every register word (INIT takes the connection from [10:0] and the delay from [27:16]) and are ignored"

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
lef = "build/ack_slice/views/ack_slice.lef"
gds = "build/ack_slice/views/ack_slice.gds"
lib = { slow = "build/ack_slice/views/ack_slice_ss.lib", typical = "build/ack_slice/views/ack_slice_tt.lib", fast = "build/ack_slice/views/ack_slice_ff.lib" }

# POWER
# One bump array at a 50 um pitch, VDD and VSS alternating, so that every neighbour of a bump along
# its row and column is of the other net. Each bump is fed on the M9 lines of its net under its pad.
[power]
# BUMPS BEGIN
# Generated by flow/top_bumps.py from build/beccles_ack/8_final.def: --pitch 50 --origin 26.08 18 --first VDD --pad 16
# VDD: 18 bumps, 108 feed points
sources.VDD = [
  ["M9", 18.580, 10.000],
  ["M9", 18.580, 18.000],
  ["M9", 18.580, 26.000],
  ["M9", 18.580, 110.000],
  ["M9", 18.580, 118.000],
  ["M9", 18.580, 126.000],
  ["M9", 18.580, 210.000],
  ["M9", 18.580, 218.000],
  ["M9", 18.580, 226.000],
  ["M9", 18.580, 310.000],
  ["M9", 18.580, 318.000],
  ["M9", 18.580, 326.000],
  ["M9", 28.580, 10.000],
  ["M9", 28.580, 18.000],
  ["M9", 28.580, 26.000],
  ["M9", 28.580, 110.000],
  ["M9", 28.580, 118.000],
  ["M9", 28.580, 126.000],
  ["M9", 28.580, 210.000],
  ["M9", 28.580, 218.000],
  ["M9", 28.580, 226.000],
  ["M9", 28.580, 310.000],
  ["M9", 28.580, 318.000],
  ["M9", 28.580, 326.000],
  ["M9", 68.580, 60.000],
  ["M9", 68.580, 68.000],
  ["M9", 68.580, 76.000],
  ["M9", 68.580, 160.000],
  ["M9", 68.580, 168.000],
  ["M9", 68.580, 176.000],
  ["M9", 68.580, 260.000],
  ["M9", 68.580, 268.000],
  ["M9", 68.580, 276.000],
  ["M9", 68.580, 360.000],
  ["M9", 68.580, 368.000],
  ["M9", 68.580, 376.000],
  ["M9", 78.580, 60.000],
  ["M9", 78.580, 68.000],
  ["M9", 78.580, 76.000],
  ["M9", 78.580, 160.000],
  ["M9", 78.580, 168.000],
  ["M9", 78.580, 176.000],
  ["M9", 78.580, 260.000],
  ["M9", 78.580, 268.000],
  ["M9", 78.580, 276.000],
  ["M9", 78.580, 360.000],
  ["M9", 78.580, 368.000],
  ["M9", 78.580, 376.000],
  ["M9", 118.580, 210.000],
  ["M9", 118.580, 218.000],
  ["M9", 118.580, 226.000],
  ["M9", 118.580, 310.000],
  ["M9", 118.580, 318.000],
  ["M9", 118.580, 326.000],
  ["M9", 128.580, 210.000],
  ["M9", 128.580, 218.000],
  ["M9", 128.580, 226.000],
  ["M9", 128.580, 310.000],
  ["M9", 128.580, 318.000],
  ["M9", 128.580, 326.000],
  ["M9", 168.580, 260.000],
  ["M9", 168.580, 268.000],
  ["M9", 168.580, 276.000],
  ["M9", 168.580, 360.000],
  ["M9", 168.580, 368.000],
  ["M9", 168.580, 376.000],
  ["M9", 178.580, 260.000],
  ["M9", 178.580, 268.000],
  ["M9", 178.580, 276.000],
  ["M9", 178.580, 360.000],
  ["M9", 178.580, 368.000],
  ["M9", 178.580, 376.000],
  ["M9", 218.580, 210.000],
  ["M9", 218.580, 218.000],
  ["M9", 218.580, 226.000],
  ["M9", 218.580, 310.000],
  ["M9", 218.580, 318.000],
  ["M9", 218.580, 326.000],
  ["M9", 228.580, 210.000],
  ["M9", 228.580, 218.000],
  ["M9", 228.580, 226.000],
  ["M9", 228.580, 310.000],
  ["M9", 228.580, 318.000],
  ["M9", 228.580, 326.000],
  ["M9", 268.580, 260.000],
  ["M9", 268.580, 268.000],
  ["M9", 268.580, 276.000],
  ["M9", 268.580, 360.000],
  ["M9", 268.580, 368.000],
  ["M9", 268.580, 376.000],
  ["M9", 278.580, 260.000],
  ["M9", 278.580, 268.000],
  ["M9", 278.580, 276.000],
  ["M9", 278.580, 360.000],
  ["M9", 278.580, 368.000],
  ["M9", 278.580, 376.000],
  ["M9", 318.580, 210.000],
  ["M9", 318.580, 218.000],
  ["M9", 318.580, 226.000],
  ["M9", 318.580, 310.000],
  ["M9", 318.580, 318.000],
  ["M9", 318.580, 326.000],
  ["M9", 328.580, 210.000],
  ["M9", 328.580, 218.000],
  ["M9", 328.580, 226.000],
  ["M9", 328.580, 310.000],
  ["M9", 328.580, 318.000],
  ["M9", 328.580, 326.000],
]
# VSS: 18 bumps, 108 feed points
sources.VSS = [
  ["M9", 23.580, 60.000],
  ["M9", 23.580, 68.000],
  ["M9", 23.580, 76.000],
  ["M9", 23.580, 160.000],
  ["M9", 23.580, 168.000],
  ["M9", 23.580, 176.000],
  ["M9", 23.580, 260.000],
  ["M9", 23.580, 268.000],
  ["M9", 23.580, 276.000],
  ["M9", 23.580, 360.000],
  ["M9", 23.580, 368.000],
  ["M9", 23.580, 376.000],
  ["M9", 33.580, 60.000],
  ["M9", 33.580, 68.000],
  ["M9", 33.580, 76.000],
  ["M9", 33.580, 160.000],
  ["M9", 33.580, 168.000],
  ["M9", 33.580, 176.000],
  ["M9", 33.580, 260.000],
  ["M9", 33.580, 268.000],
  ["M9", 33.580, 276.000],
  ["M9", 33.580, 360.000],
  ["M9", 33.580, 368.000],
  ["M9", 33.580, 376.000],
  ["M9", 73.580, 10.000],
  ["M9", 73.580, 18.000],
  ["M9", 73.580, 26.000],
  ["M9", 73.580, 110.000],
  ["M9", 73.580, 118.000],
  ["M9", 73.580, 126.000],
  ["M9", 73.580, 210.000],
  ["M9", 73.580, 218.000],
  ["M9", 73.580, 226.000],
  ["M9", 73.580, 310.000],
  ["M9", 73.580, 318.000],
  ["M9", 73.580, 326.000],
  ["M9", 83.580, 10.000],
  ["M9", 83.580, 18.000],
  ["M9", 83.580, 26.000],
  ["M9", 83.580, 110.000],
  ["M9", 83.580, 118.000],
  ["M9", 83.580, 126.000],
  ["M9", 83.580, 210.000],
  ["M9", 83.580, 218.000],
  ["M9", 83.580, 226.000],
  ["M9", 83.580, 310.000],
  ["M9", 83.580, 318.000],
  ["M9", 83.580, 326.000],
  ["M9", 123.580, 260.000],
  ["M9", 123.580, 268.000],
  ["M9", 123.580, 276.000],
  ["M9", 123.580, 360.000],
  ["M9", 123.580, 368.000],
  ["M9", 123.580, 376.000],
  ["M9", 133.580, 260.000],
  ["M9", 133.580, 268.000],
  ["M9", 133.580, 276.000],
  ["M9", 133.580, 360.000],
  ["M9", 133.580, 368.000],
  ["M9", 133.580, 376.000],
  ["M9", 173.580, 210.000],
  ["M9", 173.580, 218.000],
  ["M9", 173.580, 226.000],
  ["M9", 173.580, 310.000],
  ["M9", 173.580, 318.000],
  ["M9", 173.580, 326.000],
  ["M9", 183.580, 210.000],
  ["M9", 183.580, 218.000],
  ["M9", 183.580, 226.000],
  ["M9", 183.580, 310.000],
  ["M9", 183.580, 318.000],
  ["M9", 183.580, 326.000],
  ["M9", 223.580, 260.000],
  ["M9", 223.580, 268.000],
  ["M9", 223.580, 276.000],
  ["M9", 223.580, 360.000],
  ["M9", 223.580, 368.000],
  ["M9", 223.580, 376.000],
  ["M9", 233.580, 260.000],
  ["M9", 233.580, 268.000],
  ["M9", 233.580, 276.000],
  ["M9", 233.580, 360.000],
  ["M9", 233.580, 368.000],
  ["M9", 233.580, 376.000],
  ["M9", 273.580, 210.000],
  ["M9", 273.580, 218.000],
  ["M9", 273.580, 226.000],
  ["M9", 273.580, 310.000],
  ["M9", 273.580, 318.000],
  ["M9", 273.580, 326.000],
  ["M9", 283.580, 210.000],
  ["M9", 283.580, 218.000],
  ["M9", 283.580, 226.000],
  ["M9", 283.580, 310.000],
  ["M9", 283.580, 318.000],
  ["M9", 283.580, 326.000],
  ["M9", 323.580, 260.000],
  ["M9", 323.580, 268.000],
  ["M9", 323.580, 276.000],
  ["M9", 323.580, 360.000],
  ["M9", 323.580, 368.000],
  ["M9", 323.580, 376.000],
  ["M9", 333.580, 260.000],
  ["M9", 333.580, 268.000],
  ["M9", 333.580, 276.000],
  ["M9", 333.580, 360.000],
  ["M9", 333.580, 368.000],
  ["M9", 333.580, 376.000],
]
# BUMPS END

# Generated by scripts/slice_power.py from build/signoff/ack_slice (PASS, layout 197934544045,
# slice flow commit 0d4d0df): cells 5.670 mW in the run +test=loop,
# which covers a slice of the top's workload run, and 16 fakeregfile_128x64 at their stated power
macro_mw.ack_slice = 21.67

# BENCH FAULTS
[[fault]]
name = "frames_slow_staging"
patch = "tests/cases/frames_slow_staging.patch"
fails = "bench:run/test=frames"
