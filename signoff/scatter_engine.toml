include = "signoff/scatter_engine.limits.toml"
design  = "design.json"

# The stage folder can be moved with -D stages=PATH, to judge a database of
# another build
[vars]
stages = "build/scatter_engine"

[files]
synth = "$stages/synth/scatter_engine.v"
odb   = "$stages/final/scatter_engine.odb"
gds   = "$stages/final/scatter_engine.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# =============================================================================
# Inserted scan
# =============================================================================
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones at the floorplan and the chains are stitched after placement, while the RTL ties scan_out low"

# =============================================================================
# Crossings
# =============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_host_interface.u_command_fifo.publish_gray", "u_host_interface.u_command_fifo.read_gray",
          "u_host_interface.u_event_fifo.publish_gray", "u_host_interface.u_event_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, each moving at most one step per source cycle into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["core_ready", "u_host_interface.u_command_fifo.read_in_reset", "u_host_interface.u_command_fifo.read_reset_sent",
          "u_host_interface.u_command_fifo.u_write_busy_sync.d", "u_host_interface.u_command_fifo.u_write_reset_sync.d"]
reason = "level signals (counter sweep done and the FIFO reset handshake), each taken by a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "host_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken by the reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "host_rst_n"]
modes  = ["shift"]
reason = "the tester holds both resets inactive while the chains shift"

[[crossing]]
scheme = "qualified"
from   = ["u_host_interface.u_command_fifo.gen_entry[*].word", "u_host_interface.u_event_fifo.gen_entry[*].word"]
reason = "FIFO words, written before the pointer that announces them and loaded by a read register whose clock gate follows the synchronized pointer"

# =============================================================================
# Port budget of the scan ports in functional mode
# =============================================================================
# The specification budgets scan ports in shift mode only, and `signoff run --early` fails
# sdc:input_delay/func and sdc:output_delay/func on any delayed port without an entry. The
# func SDC gives scan_in and scan_out 30% of their chain's period outside, the share they have in
# shift mode (348.84 ps on core_clk, 600 ps on host_clk).
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
