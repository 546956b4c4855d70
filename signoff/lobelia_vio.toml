# Lobelia-VIO sign-off configuration: the locked limits plus what follows the implementation
include = ["signoff/lobelia_vio.limits.toml", "signoff/lobelia_vio.sources.toml"]
design = "design.json"

# A flat block of about 148,000 placed cells: every tool gets three times its usual time-out
patience = 3

# The flow's build folder; another run's folder can be judged with -D build=FOLDER
[vars]
build = "build/lobelia_vio"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Our own behavioural models of the kit SRAMs, since the kit ships none for two of the four kinds
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan; the RTL ties the chain ends low"

[[allow]]
what = "unread_input"
names = ["pix_eof"]
reason = "the end-of-frame flag is part of the aggregator's pixel word, but a frame ends at the next pix_sof, so no logic reads it (Interface, pixel port)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next, transparent while the launching clock is low"

# Clock-domain crossings, by scheme

[[crossing]]
scheme = "synchroniser"
from = ["u_measurement_fifo.u_read_control.request", "u_measurement_fifo.u_read_control.acknowledge",
        "u_measurement_fifo.u_write_control.request", "u_measurement_fifo.u_write_control.acknowledge",
        "u_command_fifo.u_read_control.request", "u_command_fifo.u_read_control.acknowledge",
        "u_command_fifo.u_write_control.request", "u_command_fifo.u_write_control.acknowledge",
        "u_vision_bridge.request", "u_vision_bridge.acknowledge", "u_filter_bridge.request", "u_filter_bridge.acknowledge"]
reason = "four-phase request and acknowledge of the FIFO reset handshakes and the register bridges, each through a 3-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_measurement_fifo.write_gray", "u_measurement_fifo.read_gray", "u_command_fifo.write_gray", "u_command_fifo.read_gray"]
gated_by = ["u_measurement_fifo.u_sync_write_request.stage[2]", "u_measurement_fifo.u_sync_read_request.stage[2]",
            "u_command_fifo.u_sync_write_request.stage[2]", "u_command_fifo.u_sync_read_request.stage[2]"]
reason = "Gray-coded FIFO pointers through 3-flop synchronizers; a peer's reset request clears the synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_measurement_fifo.storage", "u_command_fifo.storage"]
to = ["u_measurement_fifo.head_data", "u_command_fifo.head_data"]
reason = "FIFO words, taken into the read side's head register only where the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_vision_bridge.held_addr", "u_vision_bridge.held_wdata", "u_vision_bridge.held_write", "u_vision_bridge.dest_rdata",
        "u_filter_bridge.held_addr", "u_filter_bridge.held_wdata", "u_filter_bridge.held_write", "u_filter_bridge.dest_rdata"]
reason = "register address, data and read data, held while the synchronized request or acknowledge is up"

[[crossing]]
scheme = "reset"
from = ["prst_n"]
to = ["u_pclk_reset.stage"]
modes = ["func"]
reason = "pclk reset pin, asserted asynchronously and released through its 3-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["frst_n"]
to = ["u_fclk_reset.stage"]
modes = ["func"]
reason = "fclk reset pin, asserted asynchronously and released through its 3-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rrst_n"]
to = ["u_rclk_reset.stage"]
modes = ["func"]
reason = "rclk reset pin, asserted asynchronously and released through its 2-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_pclk_reset.stage[2]", "u_fclk_reset.stage[2]"]
reason = "each core's synchronized reset, taken by the other core through a 3-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["prst_n", "frst_n", "rrst_n"]
modes = ["shift", "capture"]
reason = "in test_mode the synchronizers are bypassed and the tester holds the reset pins still through each capture"

[[crossing]]
scheme = "static"
from = ["test_domain"]
reason = "test_domain is set by the tester before a pattern and held through it"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["capture"]
reason = "chain ends are strobed in the next shift with the fast clocks stopped: one domain pulses in each pattern"
