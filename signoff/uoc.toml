include = "signoff/uoc.limits.toml"
design = "design.json"
# The equivalence and gate-level checks of 73,000 cells outlast the default time-outs.
patience = 4

# A run on an earlier stage's database (-D stage=global_route) judges the netlist checks before
# routing ends. Only the final database is sign-off.
[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/uoc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/uoc_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/uoc_bist.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop before placement and stitches the chains later, so scan_en and the scan ports are wired only in the layout"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from its ring_clk flops to its clk flops, clocked by ring_clk and open while it is low, so the first clk flop takes the last ring flop's bit half a shift period later"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "each reset asserts asynchronously and is released through the two-flop reset synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from = ["ring_cache_enable", "bist_start"]
reason = "CONTROL.cache_enable and CONTROL.bist_start are levels from the ring domain, each through a two-flop synchronizer into the core"

[[crossing]]
scheme = "synchroniser"
from = ["bist_done"]
reason = "the BIST done level enters the ring domain through the ring node's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["bist_aborted", "bist_fail"]
reason = "held by the BIST controller while bist_done is high, and copied by the ring node on the rising edge of the synchronized done while CONTROL.bist_start is set, which keeps done high at every copy"

# COVERAGE
[[coverage.exclude]]
module = "uoc_bist_controller"
text = ["default: begin"]
reason = "the state register holds only the six codes of state_type, since reset and every transition load one of them, so no input reaches the default item of the state case"

# FAULTS
# Each naive design of a serious design review finding, put back by a patch of the RTL and caught by one bench
# run. DR-6 and DR-7 are timing faults that no bench run can see, so they have no entry.
# DR-1 windows freed ahead of the stream
[[fault]]
patch = "tests/cases/faults/stream_window_released.patch"
fails = "bench:run/test=backpressure,stall_sweep"

# DR-2 line-end probe in build mode
[[fault]]
patch = "tests/cases/faults/line_end_probe.patch"
fails = "bench:run/test=redirects"

# DR-3 fill without a duplicate check
[[fault]]
patch = "tests/cases/faults/fill_without_duplicate_check.patch"
fails = "bench:run/test=fill_order"

# DR-4 stale tag word
[[fault]]
patch = "tests/cases/bench/fill_order_stale_merge.patch"
fails = "bench:run/test=fill_order"

# DR-5 BIST run again after core reset
[[fault]]
patch = "tests/cases/faults/bist_reset_reruns.patch"
fails = "bench:run/test=core_reset"

# DR-12 privilege ignored
[[fault]]
patch = "tests/cases/faults/privilege_ignored.patch"
fails = "bench:run/test=privilege"

# DR-13 fill under a waiting hit
[[fault]]
patch = "tests/cases/faults/fill_ignores_waiting_hit.patch"
fails = "bench:run/test=fill_order"

# DR-14 BIST without draining hits
[[fault]]
patch = "tests/cases/faults/bist_without_drain.patch"
fails = "bench:run/test=bist_traffic"

# DR-31 fetch_ready in reset
[[fault]]
patch = "tests/cases/faults/fetch_ready_in_reset.patch"
fails = "bench:run/test=core_reset"

# DR-32 result copy after ring reset
[[fault]]
patch = "tests/cases/faults/result_copy_after_ring_reset.patch"
fails = "bench:run/test=ring_reset"

# DR-37 duplicate fill writes its ops
[[fault]]
patch = "tests/cases/faults/duplicate_fill_writes_ops.patch"
fails = "bench:run/test=fill_order"
