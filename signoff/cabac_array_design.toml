# Array top: design, ports and macros of both steppings
design = "designs/cabac_array.json"

# Scan ports in functional mode, at the south edge's budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan, so the RTL's scan ports are unconnected"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "noc_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each sampled by a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_crossing.request", "u_ring_crossing.acknowledge", "u_ring_crossing.core_reset_flag", "u_ring_crossing.ring_reset_flag"]
reason = "request and acknowledge of the ring-to-core register handshake, and each side's reset flag seen by the other side"

[[crossing]]
scheme = "qualified"
from = ["u_ring_crossing.held_addr", "u_ring_crossing.held_wdata", "u_ring_crossing.held_write", "u_ring_crossing.held_rdata", "u_ring_crossing.held_error"]
reason = "held access fields, stable from before the request (or acknowledge) toggles until the other side has seen it, and read only behind the synchronized request or acknowledge"
