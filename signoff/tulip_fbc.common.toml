# raw resets, macros, crossings and scan of every configuration: the base and ECO revisions, speed grade 8533
# and the compact derivative

# The raw resets are asynchronous inputs, bounded by a maximum delay of one period of their own clock. Their
# input delay of 0 only gives that path a launch clock.
[[timing.port]]
name = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.0]

# macros of the kit, with the project's simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# configuration, ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_config.config_toggle*"]
reason = "the configuration toggle enters a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_config.config_hold*"]
reason = "both halves' armed configurations are held as one word while its toggle is in flight, and the core takes it whole when the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.config_seen*", "u_config.config_request*"]
reason = "the acknowledge and the core's request level return through two-stage synchronizers on ring_clk"

# status, core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_config.status_toggle*"]
reason = "the status toggle enters a two-stage synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_hold*"]
reason = "the status snapshot is held while its toggle is in flight and is taken when the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.status_seen*"]
reason = "the acknowledge returns through a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset.second_stage*"]
reason = "the synchronized ring reset enters a two-stage synchronizer on core_clk, whose output clears the status post and its held word"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "assertion and release both pass two plain flip-flops on the reset's own clock, and test_mode at 0 blocks the bypass"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into chains after global placement"
