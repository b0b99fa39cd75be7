# ----------------------------------------------------------------------------
# clos_im.shared.toml  Ports and crossings of every build
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Port budgets the specification adds to the limits, in shift mode
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "ing*"
modes    = ["shift"]
input_ns = [0.0, 5.3]

[[timing.port]]
name     = "gnt*"
modes    = ["shift"]
input_ns = [0.0, 7.3]

[[timing.port]]
name      = "lnk*"
modes     = ["shift"]
output_ns = [0.0, 7.3]

[[timing.port]]
name      = "req_*"
modes     = ["shift"]
output_ns = [0.0, 6.7]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name   = "clk_*"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# ----------------------------------------------------------------------------
# Scan and crossings
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, chains and the scan_en tree are added in the layout flow, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "each pin reset is released through reset_sync in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["shift"]
reason = "in test mode reset_sync passes the pin reset to every register, and both resets stay released while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_level", "u_reg_bridge.done_level"]
reason = "the request and done levels of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.access_write", "u_reg_port.access_address", "u_reg_port.access_data", "u_reg_bridge.read_result"]
reason = "access and read result are held stable from before their level rises until the other side has answered"
