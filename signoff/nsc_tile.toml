include = "signoff/nsc_tile.limits.toml"
design = "designs/nsc_tile.json"

# The run and window of power and drop. -D load_run=test=idle -D load_start=idle_start_ns
# -D load_end=idle_end_ns gives the idle run, and the load10 names the 10% run.
[vars]
variant = "base"
load_run = "test=workload"
load_start = "workload_start_ns"
load_end = "workload_end_ns"

[files]
synth = "build/nsc_tile/results/asap7/nsc_tile/base/1_2_yosys.v"
odb = "build/nsc_tile/results/asap7/nsc_tile/$variant/6_final.odb"
gds = "build/nsc_tile/results/asap7/nsc_tile/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nsc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nsc_tile_shift.sdc"]

# Scan chains are stitched by location after placement, so the RTL's scan outputs are tied low and
# its scan inputs are unread.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the two scan chains are stitched in the layout, after placement"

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

# The tile's own port budgets. The core launches the south port from flops at the crossbar's pins,
# up to 300 um away, and takes the north port into the north spine as far, so each side gets 500 ps.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan shift: tester timing at 30% of the period, as at the core.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The tile's own bench drives its ports where the core never does: operations offered during reset, writes to
# fields 6 and 7, and a READ with south_wake low in every cycle where the root gate must be closed.
[[extra_bench]]
top = "nsc_tile_tb"
files = ["tb/nsc_tile_tb.sv"]
plusargs = ["+test=root_gate"]

# A credit returned while the root gate is closed is lost: the bench must see the hang.
[[fault]]
patch = "tests/faults/credit_gate.patch"
fails = "bench"

# Power and drop are taken over the fully loaded ticks of the workload, not its table loading.
[power]
workload = "$load_run"
from_ns = "$load_start"
to_ns = "$load_end"
