include = ["signoff/zeb_column.limits.toml", "signoff/zeb_column.frozen.toml"]
# Release 1.2: the run status beat and the FIFO pointer clear on overlapping resets, as a functional
# ECO on the routed release 1.0 column
# make eco writes the design description, whose sources are the patched copy of the tree.
design = "build/zeb_column_eco/zeb_column.json"

# Folders of the hardened tile's LEF and Liberty views, of the patched layout and of its start
[vars]
tile_views = "build/zeb_tile/views"
column_results = "build/zeb_column_eco/results/asap7/zeb_column/base"
start_results = "build/zeb_column/results/asap7/zeb_column/base"

[files]
synth = "build/zeb_column_eco/synth/zeb_column.v"
def = "$column_results/6_final.def"
gds = "$column_results/6_final.gds"

# The release 1.0 column as routed, from which the patch may only add cells and wires
# The patch removes the gates that drive nothing once the changed cones are rewired, listed in
# the included file, and it removes and adds fill, which placement leaves out.
[frozen]
start = "$start_results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 is a functional ECO on the routed release 1.0 column: new cells go into free sites with every start cell locked, and only the dead gates of the changed cones are removed"

[[mode]]
name = "func"
sdc = ["constraints/zeb_column.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zeb_column.sdc"]

# Fill and result streams in shift mode, at the share of the period they have in func
[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_pct = [0.0, 38.0]
output_pct = [0.0, 38.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_pct = [0.0, 38.0]
output_pct = [0.0, 38.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Scan ports, 40% of the period outside at the inputs, which reach u_tile0's pins, and 60% at the outputs
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 60.0]
load_ff = 5

# Drivers of the clocks, resets and scan enable
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "zeb_tile"
lef = "$tile_views/zeb_tile.lef"
gds = "build/zeb_tile/results/asap7/zeb_tile/base/6_final.gds"
lib = { slow = "$tile_views/zeb_tile_ss.lib", typical = "$tile_views/zeb_tile_tt.lib", fast = "$tile_views/zeb_tile_ff.lib" }

# Clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fill_fifo.write_gray", "u_fill_fifo.read_gray", "u_result_fifo.write_gray", "u_result_fifo.read_gray"]
reason = "Gray pointers of the fill and result FIFOs, which change one bit per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.*"]
to = ["u_reset_ctrl.u_core_to_fabric.stage", "u_reset_ctrl.u_fabric_to_core.stage"]
reason = "reset handshake levels between the domains, each held for many cycles of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_fill_fifo.entry", "u_result_fifo.entry"]
reason = "FIFO words, read only after the write pointer that covers them has been synchronized"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "asynchronous pins, each into the reset synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "the reset synchronizers stay out of the chains, so shifting leaves the reset paths as in func"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan, and the RTL ties scan_out low"
