include = "signoff/beccles_ack.limits.toml"
design = "designs/beccles_ack.json"

[files]
synth = "build/beccles_ack/1_synth.v"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]
