include = "signoff/ack_slice.limits.toml"
design = "designs/ack_slice.json"

[files]
synth = "build/ack_slice/1_synth.v"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
