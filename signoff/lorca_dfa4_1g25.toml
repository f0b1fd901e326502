include = "signoff/lorca_dfa4_1g25.limits.toml"
design = "designs/lorca_dfa4_1g25.json"

[files]
synth = "build/lorca_dfa4_1g25/flow/synth/lorca_dfa.v"
def = "build/lorca_dfa4_1g25/flow/final/lorca_dfa.def"
gds = "build/lorca_dfa4_1g25/flow/final/lorca_dfa.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/lorca_dfa4_1g25/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lorca_dfa4_1g25/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lorca_dfa4_1g25/shift.sdc"]

# MACROS

[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "every APB3 transfer starts with a setup phase (PSEL high, PENABLE low), also when PSEL stays high from the previous transfer, and APB holds address, direction and data stable until PREADY; the slave captures them in the first cycle of PSEL high once its previous handshake has ended, and holds PREADY low for at least three wait states, so PENABLE carries nothing that the slave needs; +test=apb_held drives transfers with PSEL held high"

# CROSSINGS
# The only crossings are the APB handshake between pclk and clk and the core
# reset flag that the APB side reads.

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req", "u_apb_bridge.ack", "u_apb_bridge.core_reset_flag"]
reason = "four-phase request and acknowledge, and the core reset flag, each into a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.req_addr", "u_apb_slave.req_wdata", "u_apb_slave.req_write"]
to = ["u_apb_bridge.access_addr", "u_apb_bridge.access_wdata", "u_apb_bridge.access_write"]
reason = "held from before the request rises until the acknowledge returns, and taken by the core only when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.ack_rdata", "u_apb_bridge.ack_error"]
to = ["u_apb_slave.apb_prdata", "u_apb_slave.apb_pslverr"]
reason = "held from before the acknowledge rises until the request falls, and taken by the APB side only when its synchronized acknowledge rises"

# POWER

[power]
mode = "func"
workload = "test=workload,period_ns=0.8"
