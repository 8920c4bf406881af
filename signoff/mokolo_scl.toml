include = "signoff/mokolo_scl.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mokolo_scl/1_synth.v"
def = "build/mokolo_scl/6_final.def"
gds = "build/mokolo_scl/6_final.gds"

# the block is fed by bumps on the M9 mesh: one every other strap (43.2 um) and every 45 um up it, the rails
# staggered, each as five points over 16 um of its strap as under a pad of that size
[power]
sources.VDD = [["M9", 8.96, 12.0], ["M9", 8.96, 16.0], ["M9", 8.96, 20.0], ["M9", 8.96, 24.0], ["M9", 8.96, 28.0], ["M9", 52.16, 12.0], ["M9", 52.16, 16.0], ["M9", 52.16, 20.0], ["M9", 52.16, 24.0], ["M9", 52.16, 28.0], ["M9", 95.36, 12.0], ["M9", 95.36, 16.0], ["M9", 95.36, 20.0], ["M9", 95.36, 24.0], ["M9", 95.36, 28.0], ["M9", 138.56, 12.0], ["M9", 138.56, 16.0], ["M9", 138.56, 20.0], ["M9", 138.56, 24.0], ["M9", 138.56, 28.0], ["M9", 181.76, 12.0], ["M9", 181.76, 16.0], ["M9", 181.76, 20.0], ["M9", 181.76, 24.0], ["M9", 181.76, 28.0], ["M9", 224.96, 12.0], ["M9", 224.96, 16.0], ["M9", 224.96, 20.0], ["M9", 224.96, 24.0], ["M9", 224.96, 28.0], ["M9", 8.96, 57.0], ["M9", 8.96, 61.0], ["M9", 8.96, 65.0], ["M9", 8.96, 69.0], ["M9", 8.96, 73.0], ["M9", 52.16, 57.0], ["M9", 52.16, 61.0], ["M9", 52.16, 65.0], ["M9", 52.16, 69.0], ["M9", 52.16, 73.0], ["M9", 95.36, 57.0], ["M9", 95.36, 61.0], ["M9", 95.36, 65.0], ["M9", 95.36, 69.0], ["M9", 95.36, 73.0], ["M9", 138.56, 57.0], ["M9", 138.56, 61.0], ["M9", 138.56, 65.0], ["M9", 138.56, 69.0], ["M9", 138.56, 73.0], ["M9", 181.76, 57.0], ["M9", 181.76, 61.0], ["M9", 181.76, 65.0], ["M9", 181.76, 69.0], ["M9", 181.76, 73.0], ["M9", 224.96, 57.0], ["M9", 224.96, 61.0], ["M9", 224.96, 65.0], ["M9", 224.96, 69.0], ["M9", 224.96, 73.0], ["M9", 8.96, 102.0], ["M9", 8.96, 106.0], ["M9", 8.96, 110.0], ["M9", 8.96, 114.0], ["M9", 8.96, 118.0], ["M9", 52.16, 102.0], ["M9", 52.16, 106.0], ["M9", 52.16, 110.0], ["M9", 52.16, 114.0], ["M9", 52.16, 118.0], ["M9", 95.36, 102.0], ["M9", 95.36, 106.0], ["M9", 95.36, 110.0], ["M9", 95.36, 114.0], ["M9", 95.36, 118.0], ["M9", 138.56, 102.0], ["M9", 138.56, 106.0], ["M9", 138.56, 110.0], ["M9", 138.56, 114.0], ["M9", 138.56, 118.0], ["M9", 181.76, 102.0], ["M9", 181.76, 106.0], ["M9", 181.76, 110.0], ["M9", 181.76, 114.0], ["M9", 181.76, 118.0], ["M9", 224.96, 102.0], ["M9", 224.96, 106.0], ["M9", 224.96, 110.0], ["M9", 224.96, 114.0], ["M9", 224.96, 118.0], ["M9", 8.96, 147.0], ["M9", 8.96, 151.0], ["M9", 8.96, 155.0], ["M9", 8.96, 159.0], ["M9", 8.96, 163.0], ["M9", 52.16, 147.0], ["M9", 52.16, 151.0], ["M9", 52.16, 155.0], ["M9", 52.16, 159.0], ["M9", 52.16, 163.0], ["M9", 95.36, 147.0], ["M9", 95.36, 151.0], ["M9", 95.36, 155.0], ["M9", 95.36, 159.0], ["M9", 95.36, 163.0], ["M9", 138.56, 147.0], ["M9", 138.56, 151.0], ["M9", 138.56, 155.0], ["M9", 138.56, 159.0], ["M9", 138.56, 163.0], ["M9", 181.76, 147.0], ["M9", 181.76, 151.0], ["M9", 181.76, 155.0], ["M9", 181.76, 159.0], ["M9", 181.76, 163.0], ["M9", 224.96, 147.0], ["M9", 224.96, 151.0], ["M9", 224.96, 155.0], ["M9", 224.96, 159.0], ["M9", 224.96, 163.0]]
sources.VSS = [["M9", 27.76, 34.5], ["M9", 27.76, 38.5], ["M9", 27.76, 42.5], ["M9", 27.76, 46.5], ["M9", 27.76, 50.5], ["M9", 70.96, 34.5], ["M9", 70.96, 38.5], ["M9", 70.96, 42.5], ["M9", 70.96, 46.5], ["M9", 70.96, 50.5], ["M9", 114.16, 34.5], ["M9", 114.16, 38.5], ["M9", 114.16, 42.5], ["M9", 114.16, 46.5], ["M9", 114.16, 50.5], ["M9", 157.36, 34.5], ["M9", 157.36, 38.5], ["M9", 157.36, 42.5], ["M9", 157.36, 46.5], ["M9", 157.36, 50.5], ["M9", 200.56, 34.5], ["M9", 200.56, 38.5], ["M9", 200.56, 42.5], ["M9", 200.56, 46.5], ["M9", 200.56, 50.5], ["M9", 243.76, 34.5], ["M9", 243.76, 38.5], ["M9", 243.76, 42.5], ["M9", 243.76, 46.5], ["M9", 243.76, 50.5], ["M9", 27.76, 79.5], ["M9", 27.76, 83.5], ["M9", 27.76, 87.5], ["M9", 27.76, 91.5], ["M9", 27.76, 95.5], ["M9", 70.96, 79.5], ["M9", 70.96, 83.5], ["M9", 70.96, 87.5], ["M9", 70.96, 91.5], ["M9", 70.96, 95.5], ["M9", 114.16, 79.5], ["M9", 114.16, 83.5], ["M9", 114.16, 87.5], ["M9", 114.16, 91.5], ["M9", 114.16, 95.5], ["M9", 157.36, 79.5], ["M9", 157.36, 83.5], ["M9", 157.36, 87.5], ["M9", 157.36, 91.5], ["M9", 157.36, 95.5], ["M9", 200.56, 79.5], ["M9", 200.56, 83.5], ["M9", 200.56, 87.5], ["M9", 200.56, 91.5], ["M9", 200.56, 95.5], ["M9", 243.76, 79.5], ["M9", 243.76, 83.5], ["M9", 243.76, 87.5], ["M9", 243.76, 91.5], ["M9", 243.76, 95.5], ["M9", 27.76, 124.5], ["M9", 27.76, 128.5], ["M9", 27.76, 132.5], ["M9", 27.76, 136.5], ["M9", 27.76, 140.5], ["M9", 70.96, 124.5], ["M9", 70.96, 128.5], ["M9", 70.96, 132.5], ["M9", 70.96, 136.5], ["M9", 70.96, 140.5], ["M9", 114.16, 124.5], ["M9", 114.16, 128.5], ["M9", 114.16, 132.5], ["M9", 114.16, 136.5], ["M9", 114.16, 140.5], ["M9", 157.36, 124.5], ["M9", 157.36, 128.5], ["M9", 157.36, 132.5], ["M9", 157.36, 136.5], ["M9", 157.36, 140.5], ["M9", 200.56, 124.5], ["M9", 200.56, 128.5], ["M9", 200.56, 132.5], ["M9", 200.56, 136.5], ["M9", 200.56, 140.5], ["M9", 243.76, 124.5], ["M9", 243.76, 128.5], ["M9", 243.76, 132.5], ["M9", 243.76, 136.5], ["M9", 243.76, 140.5], ["M9", 27.76, 169.5], ["M9", 27.76, 173.5], ["M9", 27.76, 177.5], ["M9", 27.76, 181.5], ["M9", 27.76, 185.5], ["M9", 70.96, 169.5], ["M9", 70.96, 173.5], ["M9", 70.96, 177.5], ["M9", 70.96, 181.5], ["M9", 70.96, 185.5], ["M9", 114.16, 169.5], ["M9", 114.16, 173.5], ["M9", 114.16, 177.5], ["M9", 114.16, 181.5], ["M9", 114.16, 185.5], ["M9", 157.36, 169.5], ["M9", 157.36, 173.5], ["M9", 157.36, 177.5], ["M9", 157.36, 181.5], ["M9", 157.36, 185.5], ["M9", 200.56, 169.5], ["M9", 200.56, 173.5], ["M9", 200.56, 177.5], ["M9", 200.56, 181.5], ["M9", 200.56, 185.5], ["M9", 243.76, 169.5], ["M9", 243.76, 173.5], ["M9", 243.76, 177.5], ["M9", 243.76, 181.5], ["M9", 243.76, 185.5]]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/mokolo_scl.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mokolo_scl.sdc"]
