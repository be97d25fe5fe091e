include = ["signoff/nsc_core.limits.toml", "signoff/nsc_core_bumps.toml"]
design = "design.json"

# The run and window of power and drop. -D load_run=test=idle -D load_start=idle_start_ns
# -D load_end=idle_end_ns gives the idle run, and the load10 names the 10% run. Each tile counts
# with the power of the tile's run named by tile_report, so the idle and 10% runs also pass the
# report of the tile's run of the same window. That tile run must include lvs. Sign-off takes a
# tile's power only from a run that has read the tile's GDS, and otherwise counts the tiles at
# 0 mW with no more than a note.
[vars]
load_run = "test=workload"
load_start = "workload_start_ns"
load_end = "workload_end_ns"
tile_report = "build/signoff/nsc_tile/report.json"

[files]
synth = "build/nsc_core/results/asap7/nsc_core/base/1_2_yosys.v"
odb = "build/nsc_core/results/asap7/nsc_core/base/6_final.odb"
gds = "build/nsc_core/results/asap7/nsc_core/base/6_final.gds"

# Power and drop are taken over the workload's fully loaded ticks, not its table loading.
[power]
workload = "$load_run"
from_ns = "$load_start"
to_ns = "$load_end"

[[mode]]
name = "func"
sdc = ["constraints/nsc_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nsc_core_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "nsc_tile"
lef = "build/nsc_tile/views/nsc_tile.lef"
gds = "build/nsc_tile/results/asap7/nsc_tile/base/6_final.gds"
lib = { slow = "build/nsc_tile/views/nsc_tile_slow.lib", typical = "build/nsc_tile/views/nsc_tile_typical.lib", fast = "build/nsc_tile/views/nsc_tile_fast.lib" }
report = "$tile_report"

# Scan chains are stitched in the layout through the tiles, so the RTL's chain 16 output is tied
# low and its input unread. The tiles' scan inputs come from the core's ports in the RTL and from
# core flops in the layout. With scan_en low no tile flop takes them, so both are held at 0.
[[inserted]]
hold = { scan_en = 0, "g_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the seventeen scan chains are stitched in the layout, after placement"

# Pins that the interface leaves unused (Gayal-NSC interface, "Spike packets" and "AHB-Lite slave")
[[allow]]
what = "constant_output"
names = ["spike_out_data[14]", "spike_out_data[15]"]
reason = "bits 15:14 of the spike-out packet are specified as zero"

[[allow]]
what = "unread_input"
names = ["spike_in_data[14]", "spike_in_data[15]", "ahb_htrans[0]"]
reason = "bits 15:14 of the spike-in packet are ignored; a transfer starts on ahb_htrans[1], and SEQ and NONSEQ are handled alike"

# AHB crossing: a four-phase handshake with request and acknowledge through two-flop synchronizers,
# and address, write data and read data held until the other side has taken them
[[crossing]]
scheme = "synchroniser"
from = ["ahb_slave.request", "access_port.acknowledge", "access_port.core_reset"]
reason = "the request, the acknowledge and the core's reset flag each enter an nsc_sync"

[[crossing]]
scheme = "qualified"
from = ["ahb_slave.request_address", "ahb_slave.request_wdata", "ahb_slave.request_write"]
reason = "held by the slave from request to acknowledge, and loaded in the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["access_port.acknowledge_rdata"]
reason = "held by the access port while acknowledge is high, and loaded by the slave on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its reset synchronizer"

# Faults of the second review's cases, each planted in a copy and caught by the bench
[[fault]]
patch = "tests/faults/credit_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/access_gap.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/disabled_slot.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/held_address_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/unloaded_window.patch"
fails = "bench"

# The four-state reset simulation must see a control output that reset leaves unknown.
[[fault]]
name = "spike_out_valid_reset"
patch = "tests/faults/spike_out_valid_reset.patch"
command = "scripts/check_reset_x.sh"
says = "RESET_X FAIL"

[[fault]]
patch = "tests/faults/skipped_reference.patch"
fails = "bench"

# A tick during the scheduler clear after a core reset must find its slot empty.
[[fault]]
patch = "tests/faults/clear_read.patch"
fails = "bench"

# A completed write must leave ahb_hrdata at the word of the last read.
[[fault]]
patch = "tests/faults/hrdata_write.patch"
fails = "bench"
