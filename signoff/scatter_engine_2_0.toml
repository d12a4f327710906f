include = "signoff/scatter_engine.limits.toml"
name    = "scatter_engine-2_0"
design  = "build/scatter_engine_2_0/design/signoff.json"

# Release 2.0 is an ECO on release 1.2's final database. The design, bench and
# models are the patched copy that make writes, and the stage folder can be
# moved with -D stages=PATH, as for release 1.2
[vars]
stages      = "build/scatter_engine_2_0"
start       = "build/scatter_engine"
design_copy = "build/scatter_engine_2_0/design"

[files]
synth = "$stages/synth/scatter_engine.v"
odb   = "$stages/final/scatter_engine.odb"
gds   = "$stages/final/scatter_engine.gds"

# =============================================================================
# Frozen layout
# =============================================================================
[frozen]
start  = "$start/final/scatter_engine.odb"
keep   = ["placement", "pins", "outline"]
reason = "release 2.0 changes the function on release 1.2's placed and routed block, whose pins and outline the top has closed against"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["$design_copy/tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["$design_copy/tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["$design_copy/tb/models/fakeregfile_128x64.sv"]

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
          "u_host_interface.u_command_fifo.u_write_busy_sync.d", "u_host_interface.u_command_fifo.u_write_reset_sync.d",
          "u_host_interface.u_event_fifo.read_in_reset", "u_host_interface.u_event_fifo.read_reset_sent",
          "u_host_interface.u_event_fifo.u_write_busy_sync.d", "u_host_interface.u_event_fifo.u_write_reset_sync.d"]
reason = "level signals (counter sweep done and both FIFOs' reset handshakes), each taken by a two-stage synchronizer; synthesis no longer merges the event FIFO's handshake registers with the command FIFO's"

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
# Constant outputs and unread inputs
# =============================================================================
[[allow]]
what   = "constant_output"
names  = ["host_event_tdata[2]", "host_event_tdata[3]", "host_event_tdata[22]", "host_event_tdata[23]",
            "host_event_tdata[24]", "host_event_tdata[25]", "host_event_tdata[26]", "host_event_tdata[27]",
            "host_event_tdata[28]", "host_event_tdata[29]", "host_event_tdata[30]", "host_event_tdata[31]",
            "host_event_tdata[32]", "host_event_tdata[33]", "host_event_tdata[34]", "host_event_tdata[35]",
            "host_event_tdata[36]", "host_event_tdata[37]", "host_event_tdata[38]", "host_event_tdata[39]",
            "host_event_tdata[40]", "host_event_tdata[41]", "host_event_tdata[42]", "host_event_tdata[43]",
            "host_event_tdata[44]", "host_event_tdata[45]", "host_event_tdata[46]", "host_event_tdata[47]",
            "host_event_tdata[48]", "host_event_tdata[49]", "host_event_tdata[50]", "host_event_tdata[51]",
            "host_event_tdata[52]", "host_event_tdata[53]", "host_event_tdata[54]", "host_event_tdata[55]",
            "host_event_tdata[56]", "host_event_tdata[57]", "host_event_tdata[58]", "host_event_tdata[59]",
            "host_event_tdata[60]", "host_event_tdata[61]", "host_event_tdata[62]", "host_event_tdata[63]"]
reason = "host event bits 3 and 2 of the type and 63 to 22 are zero by format (interface specification, section 7)"

[[allow]]
what   = "unread_input"
names  = ["counter_event_data[25]", "counter_event_data[26]", "counter_event_data[27]",
            "counter_event_data[28]", "counter_event_data[29]", "counter_event_data[30]",
            "counter_event_data[31]", "ack_data[27]", "ack_data[28]", "ack_data[29]", "ack_data[30]"]
reason = "counter event bits 31 to 25 and ack word bits 30 to 27 are ignored by format (interface specification, section 6.2)"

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
