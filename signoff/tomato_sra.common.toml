[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

# scan ports outside shift: held by the top, timed like the other core ports
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

# structure
[[allow]]
what = "unread_input"
names = [
    "hret_data[39]", "hret_data[40]", "hret_data[41]", "hret_data[42]", "hret_data[43]",
    "hret_data[44]", "hret_data[45]", "hret_data[46]", "hret_data[47]", "hret_data[48]",
    "hret_data[49]", "hret_data[50]", "hret_data[51]", "hret_data[52]", "hret_data[53]",
    "hret_data[54]", "hret_data[55]", "hret_data[56]", "hret_data[57]", "hret_data[58]",
    "hret_data[59]", "hret_data[60]", "hret_data[61]", "hret_data[62]", "hret_data[63]"
]
reason = "the reserved bits of a host return are ignored"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is sampled by two flip-flops of its own clock and used synchronously behind them"

# ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
reason = "four-phase request from the ring node, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.acknowledge_core"]
reason = "four-phase acknowledge from the core, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_issue.core_ready"]
reason = "core ready is a level that changes only at a core reset and at the end of the init sweep"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write", "u_ring.request_address", "u_ring.request_write_data"]
reason = "the command is held while the request is high and copied once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.response_status", "u_ring_cdc.response_read_data"]
reason = "the result is held while the acknowledge is high and read once the synchronized acknowledge is seen"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flip-flops for scan flip-flops and stitches the chains"
