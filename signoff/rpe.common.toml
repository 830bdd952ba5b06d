# Chemainus-RPE sign-off: what every configuration shares, the macros,
# inserted scan ports and crossings

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# Reset pins, each into its own two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_lnk_n"]
to = ["u_rst_lnk.meta"]
modes = ["func"]
reason = "asynchronous reset pin of the link side"

[[crossing]]
scheme = "reset"
from = ["rst_mem_n"]
to = ["u_rst_mem.meta"]
modes = ["func"]
reason = "asynchronous reset pin of the clk_mem side"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_rst_fab.meta"]
modes = ["func"]
reason = "asynchronous reset pin of the clk_fab side"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_rst_ring.meta"]
modes = ["func"]
reason = "asynchronous reset pin of the ring node"

# Domain resets seen by the ring node, which answers at once for a domain in reset
[[crossing]]
scheme = "reset"
from = ["u_rst_lnk.held", "u_rst_mem.held", "u_rst_fab.held"]
modes = ["func"]
reason = "synchronized domain resets, taken into clk_ring through a synchronizer each"

# In test mode the reset pins drive the domain resets directly, bypassing
# their synchronizers, and the ring node takes each domain's reset through its
# own two-stage synchronizer, as in the functional mode
[[crossing]]
scheme = "reset"
from = ["rst_lnk_n", "rst_mem_n", "rst_fab_n"]
to = ["u_ring.g_domain[*].u_rst_sync.meta"]
modes = ["shift"]
reason = "domain resets in test mode, straight from their pins, taken into clk_ring through a synchronizer each"

# Ring handshakes: request toggles in, acknowledge toggles out
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_toggle"]
reason = "request toggle of the ring handshake into each register domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_lnk_port.ack_toggle", "u_regs.u_mem_port.ack_toggle", "u_regs.u_fab_port.ack_toggle"]
reason = "acknowledge toggles of the ring handshakes back into clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_index", "u_ring.req_wdata", "u_ring.req_write"]
reason = "request fields held steady by the ring node while its toggle is pending"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_lnk_port.resp_data", "u_regs.u_mem_port.resp_data", "u_regs.u_fab_port.resp_data", "u_regs.u_lnk_port.resp_error", "u_regs.u_mem_port.resp_error", "u_regs.u_fab_port.resp_error"]
reason = "answer fields held steady by the register domain from its acknowledge on"
