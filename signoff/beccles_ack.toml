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
