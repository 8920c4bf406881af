include = "signoff/mokolo_scl.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mokolo_scl/1_synth.v"
def = "build/mokolo_scl/6_final.def"
gds = "build/mokolo_scl/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]
