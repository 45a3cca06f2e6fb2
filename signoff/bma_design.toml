# The block's design, modes, crossings and ports, which both of its
# configurations read
design = "design.json"
patience = 4

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "bma_tile"
lef = "build/bma_tile/bma_tile.lef"
gds = "build/bma_tile/final.gds"
lib = { slow = "build/bma_tile/bma_tile_slow.lib", typical = "build/bma_tile/bma_tile_typical.lib", fast = "build/bma_tile/bma_tile_fast.lib" }
# The tile's own whole run, whose power each tile draws in the top's power
# and IR drop; make signoff runs it first.
report = "build/signoff/bma_tile/report.json"

[[mode]]
name = "func"
sdc = ["constraints/bma.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bma.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added by the layout flow"

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, each synchronized by two plain flip-flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_regfile.ack"]
reason = "four-phase request and acknowledge between the APB bridge and the register file, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.held"]
reason = "the synchronized core reset, which the bridge takes through its own two-flop synchronizer to refuse accesses while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_addr", "u_apb_bridge.req_write", "u_apb_bridge.req_wdata"]
reason = "held by the bridge while its request is high; the register file uses them only once its synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.ack_rdata", "u_regfile.ack_err"]
reason = "held by the register file while its acknowledge is high; the bridge takes them only once its synchronized acknowledge has risen"

# Inputs that the function does not read

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the setup phase of an APB access lasts exactly one pclk cycle, so the bridge starts on apb_psel and always answers in the access phase"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable bit above bit 15"

# Drivers and loads of every port, and the budgets of the test mode. The scan
# ports are idle in func and keep the stream budgets there.
[[timing.port]]
name = "s_axis_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "m_axis_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 2.5]
load_ff = 2

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

