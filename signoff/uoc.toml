include = "signoff/uoc.limits.toml"
design = "design.json"
# The equivalence and gate-level checks of 73,000 cells outlast the default time-outs.
patience = 4

# A run on an earlier stage's database of the ECO (-D stage=functional) judges the netlist checks
# before the ECO ends. Only the final database is sign-off.
[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/eco/$stage.odb"
gds = "build/eco/final.gds"

# RELEASE 1.1
# Layout R8 is layout R7 of release 1.0 with the ECO of release 1.1, and keeps R7's ports, pins,
# outline, placement and clock tree.
[frozen]
start = "build/release-1.0/build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The gates that the ECO's sweep removed, as the frozen check lists them: the old cones of the 42
# changed endpoints and the buffers that fed only them. No start cell moved.
except = [
    "_069141_", "_073861_", "_073865_", "_073866_", "_073868_", "_073870_", "_073871_", "_073873_",
    "_073875_", "_073877_", "_073878_", "_073879_", "_073881_", "_073882_", "_073884_", "_073885_",
    "_073886_", "_073888_", "_073889_", "_073890_", "_073892_", "_073893_", "_073894_", "_073896_",
    "_073897_", "_073899_", "_073900_", "_073901_", "_073903_", "_073904_", "_073905_", "_073907_",
    "_073908_", "_073909_", "_073911_", "_073912_", "_073913_", "_073915_", "_073916_", "_073917_",
    "_073919_", "_073920_", "_073921_", "_073923_", "_073924_", "_073926_", "_073927_", "_074039_",
    "_074044_", "_074047_", "_074048_", "_074050_", "_074052_", "_074053_", "_074055_", "_074056_",
    "_074057_", "_074059_", "_074060_", "_074061_", "_074063_", "_074064_", "_074065_", "_074067_",
    "_074068_", "_074069_", "_074071_", "_074072_", "_074073_", "_074075_", "_074076_", "_074077_",
    "_074079_", "_074080_", "_074081_", "_074083_", "_074084_", "_074085_", "_074087_", "_074088_",
    "_074089_", "_074091_", "_074092_", "_074093_", "_074095_", "_074096_", "_074097_", "_074099_",
    "_074100_", "_074101_", "_074103_", "_074104_", "_074105_", "_074107_", "_074108_", "_074109_",
    "_074111_", "_074112_", "_074113_", "_132252_", "_132253_", "_132254_", "_132256_", "_132257_",
    "_132259_", "_132289_", "_132290_", "_132292_", "_132293_", "_132294_", "place4029", "place9189",
    "place9430",
]
reason = "the functional ECO of release 1.1 replaces the fan-in cones of 42 endpoints, and the old cones' gates, 113 of them, drive nothing once the new cones take their pins"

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
