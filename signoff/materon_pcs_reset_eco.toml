include = ["signoff/materon_pcs.limits.toml", "eco/reset/frozen_except.toml"]
name = "materon_pcs_reset_eco"
design = "build/reset/design.json"
patience = 12

# the patched copy's synthesis is the reference; the layout is release 1.1's after the ECO
[files]
synth = "build/reset/synth/materon_pcs.v"
def = "build/reset/pnr/final.def"
gds = "build/reset/pnr/final.gds"

[frozen]
start = "build/queue/pnr/final.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds the lane units' reset synchronizers and their trees, moves the lane units' reset inputs to them, gates the marker report with the FIFO write side's reset, takes the report toggles' synchronizers and toggle_seen out of the core reset, and clears mac_subport with the read side; eco/reset/frozen_except.toml names each cell with its reason"

# modes
[[mode]]
name = "rate_a"
sdc = ["flow/constraints/rate_a.sdc"]

[[mode]]
name = "rate_b"
sdc = ["flow/constraints/rate_b.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/scan_shift.sdc"]

# memories
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in after the floorplan and stitched by location after the first global placement"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n", "rst_rx0_n", "rst_rx1_n"]
reason = "each reset asserts asynchronously and releases through a two-flop synchronizer in every domain it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo*.wr_gray", "u_mac_fifo.write_gray"]
gated_by = ["u_clocks.core_hold"]
reason = "Gray-coded FIFO write pointers into two-flop synchronizers, cleared by the core reset (u_clocks.core_hold) on the core side"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.g_lane[*].u_lock.locked", "u_lane1.g_lane[*].u_lock.locked", "u_lane0.g_lane[*].u_lock.marker_toggle", "u_lane1.g_lane[*].u_lock.marker_toggle"]
gated_by = ["u_clocks.core_hold"]
reason = "lock levels and the marker report toggles pass two-flop synchronizers into the core and STATUS"

[[crossing]]
scheme = "synchroniser"
from = ["core_idle", "u_deskew.g_group[*].u_group.running", "u_ring.quiesce"]
reason = "status levels into STATUS and the quiesce level into the core pass two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.copy_request", "u_counters.copy_ack"]
gated_by = ["u_clocks.core_hold"]
reason = "request and acknowledge toggles of the counter mirror handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.port_mode"]
to = ["u_clocks.u_sync_a.stage1", "u_clocks.u_sync_b.stage1", "u_clocks.u_sync_core.stage1"]
reason = "the core clock select passes two flops on each side of the glitch-free mux"

[[crossing]]
scheme = "qualified"
from = ["u_counters.copy_data"]
to = ["u_ring.mirror"]
reason = "counter snapshot held until the acknowledge toggle, which passes u_ring.u_ack_sync, loads the mirror"

[[crossing]]
scheme = "qualified"
from = ["u_lane0.g_lane[*].u_lock.marker_seq", "u_lane1.g_lane[*].u_lock.marker_seq", "u_lane0.g_lane[*].u_lock.marker_ptr", "u_lane1.g_lane[*].u_lock.marker_ptr", "u_lane0.g_lane[*].u_lock.marker_lane", "u_lane1.g_lane[*].u_lock.marker_lane"]
to = ["u_deskew.report_seq", "u_deskew.report_ptr", "u_deskew.report_lane"]
reason = "marker report fields are held from the report toggle until the next marker, and the core takes them only after the toggle passes u_deskew.g_sync"

[[crossing]]
scheme = "static"
from = ["u_ring.port_mode", "u_ring.marker_period"]
to = ["core_port_mode", "core_two_lane", "core_marker_period", "rx0_two_lane", "rx1_two_lane", "rx0_marker_period", "rx1_marker_period"]
reason = "CONTROL.port_mode and MARKER_PERIOD take a new value only while STATUS.quiesced is 1 (any other such write ends in an error), so the core copy changes while the core is idle; a lane lock that samples a mixed value at the change misses its next marker and relocks, and the deskew waits for new markers after quiesce clears"

# the figures that the ECO may not exceed: no cell of release 1.1 moves, and the power stays within release 1.0's
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "power_mw"
max = 140.66
