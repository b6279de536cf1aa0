# scan ports are held by case analysis in func, and shift at 100 MHz in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_256x256"
model = ["tb/llc_fault_pkg.sv", "tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/llc_fault_pkg.sv", "tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/llc_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/llc_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside reset pins, taken through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_access_sync.request", "u_access_sync.acknowledge"]
reason = "four-phase register access handshake, each level through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame_write", "u_ring_node.frame_address", "u_ring_node.frame_data"]
to = ["u_bank_regs.request_write", "u_bank_regs.request_address", "u_bank_regs.request_data"]
reason = "held by the ring node while the access request is high, taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_bank_regs.access_read_data", "u_bank_regs.access_error", "u_access_sync.refused"]
to = ["u_ring_node.frame_data", "u_ring_node.reply_error"]
reason = "held by the core while the acknowledge is high, taken when the synchronized acknowledge rises"

[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[12]", "req_addr[13]", "req_addr[14]", "req_addr[15]", "req_addr[16]", "req_addr[17]", "req_addr[18]"]
reason = "the byte offset must be zero and the bank select is decoded by the slice (interface, section Requests)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# bumps on a 50 um grid alternating VDD and VSS, each fed over its 16 um pad on the M9 strap below it
[power]
sources.VDD = [["M9", 27.0, 17.0], ["M9", 27.0, 21.0], ["M9", 27.0, 25.0], ["M9", 27.0, 29.0], ["M9", 27.0, 33.0], ["M9", 27.0, 117.0], ["M9", 27.0, 121.0], ["M9", 27.0, 125.0], ["M9", 27.0, 129.0], ["M9", 27.0, 133.0], ["M9", 27.0, 217.0], ["M9", 27.0, 221.0], ["M9", 27.0, 225.0], ["M9", 27.0, 229.0], ["M9", 27.0, 233.0], ["M9", 77.0, 67.0], ["M9", 77.0, 71.0], ["M9", 77.0, 75.0], ["M9", 77.0, 79.0], ["M9", 77.0, 83.0], ["M9", 77.0, 167.0], ["M9", 77.0, 171.0], ["M9", 77.0, 175.0], ["M9", 77.0, 179.0], ["M9", 77.0, 183.0], ["M9", 127.0, 17.0], ["M9", 127.0, 21.0], ["M9", 127.0, 25.0], ["M9", 127.0, 29.0], ["M9", 127.0, 33.0], ["M9", 127.0, 117.0], ["M9", 127.0, 121.0], ["M9", 127.0, 125.0], ["M9", 127.0, 129.0], ["M9", 127.0, 133.0], ["M9", 127.0, 217.0], ["M9", 127.0, 221.0], ["M9", 127.0, 225.0], ["M9", 127.0, 229.0], ["M9", 127.0, 233.0], ["M9", 177.0, 67.0], ["M9", 177.0, 71.0], ["M9", 177.0, 75.0], ["M9", 177.0, 79.0], ["M9", 177.0, 83.0], ["M9", 177.0, 167.0], ["M9", 177.0, 171.0], ["M9", 177.0, 175.0], ["M9", 177.0, 179.0], ["M9", 177.0, 183.0]]
sources.VSS = [["M9", 23.0, 67.0], ["M9", 23.0, 71.0], ["M9", 23.0, 75.0], ["M9", 23.0, 79.0], ["M9", 23.0, 83.0], ["M9", 23.0, 167.0], ["M9", 23.0, 171.0], ["M9", 23.0, 175.0], ["M9", 23.0, 179.0], ["M9", 23.0, 183.0], ["M9", 73.0, 17.0], ["M9", 73.0, 21.0], ["M9", 73.0, 25.0], ["M9", 73.0, 29.0], ["M9", 73.0, 33.0], ["M9", 73.0, 117.0], ["M9", 73.0, 121.0], ["M9", 73.0, 125.0], ["M9", 73.0, 129.0], ["M9", 73.0, 133.0], ["M9", 73.0, 217.0], ["M9", 73.0, 221.0], ["M9", 73.0, 225.0], ["M9", 73.0, 229.0], ["M9", 73.0, 233.0], ["M9", 123.0, 67.0], ["M9", 123.0, 71.0], ["M9", 123.0, 75.0], ["M9", 123.0, 79.0], ["M9", 123.0, 83.0], ["M9", 123.0, 167.0], ["M9", 123.0, 171.0], ["M9", 123.0, 175.0], ["M9", 123.0, 179.0], ["M9", 123.0, 183.0], ["M9", 173.0, 17.0], ["M9", 173.0, 21.0], ["M9", 173.0, 25.0], ["M9", 173.0, 29.0], ["M9", 173.0, 33.0], ["M9", 173.0, 117.0], ["M9", 173.0, 121.0], ["M9", 173.0, 125.0], ["M9", 173.0, 129.0], ["M9", 173.0, 133.0], ["M9", 173.0, 217.0], ["M9", 173.0, 221.0], ["M9", 173.0, 225.0], ["M9", 173.0, 229.0], ["M9", 173.0, 233.0]]
