include = "signoff/nsc_tile.limits.toml"
design = "designs/nsc_tile.json"

[files]
synth = "build/nsc_tile/results/asap7/nsc_tile/base/1_2_yosys.v"
odb = "build/nsc_tile/results/asap7/nsc_tile/base/6_final.odb"
gds = "build/nsc_tile/results/asap7/nsc_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nsc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nsc_tile_shift.sdc"]

# The core's bench drives the tile where it stands, so its macros need models here too.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]
