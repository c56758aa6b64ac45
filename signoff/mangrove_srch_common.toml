# Mangrove-SRCH sign-off settings shared by both grades
patience = 4

[files]
synth = "build/flow/results/asap7/mangrove_srch/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/mangrove_srch/$variant/6_final.odb"
gds = "build/flow/results/asap7/mangrove_srch/$variant/6_final.gds"

# Macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# Power at sign-off
[power]
workload = "test=workload"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches eight chains by location"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters its own two-stage synchronizer; in scan shift it is an ordinary input of the shift clock and test_mode holds the synchronized reset inactive"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n_q", "u_core_reset_sync.stage[1]"]
stages = 2
reason = "the registered bus reset enters the core through a two-stage synchronizer, and the synchronized core reset reaches the fabric as a status level through one"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.bridge_ack", "u_bridge_fabric.bridge_req", "u_core.search_busy", "u_core.u_capture.capture_done", "u_core_regs.capture_done_toggle", "u_core_regs.config_error", "u_core_regs.search_done_toggle"]
stages = 2
reason = "bridge handshake and status levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_fabric.bridge_addr", "u_bridge_fabric.bridge_write", "u_bridge_fabric.bridge_wdata"]
reason = "the fabric holds the access registers from before it raises the request until the acknowledge returns, and the core reads them only after the synchronized request rose"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.bridge_rdata", "u_bridge_core.bridge_error"]
reason = "the core holds read data and error from before it raises the acknowledge until the request falls, and the fabric reads them only after the synchronized acknowledge rose"

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the slave serves SEQ like NONSEQ and BUSY like IDLE"

# Register map bench: every word of the address space at the ports
[[extra_bench]]
top = "mangrove_srch_map_tb"
files = ["tb/mgv_ahb_master.sv", "scripts/map_bench.sv"]
plusargs = ["+test=map"]
