# sign-off settings of the top shared by both revisions
[[mode]]
name = "func"
sdc = ["constraints/tcc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcc_top.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.sv"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "outside pins, each into its own domain's reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by placement after synthesis"

# register file handshakes between apb_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req", "u_regs.creg_req", "u_regs_core.cfg_ack", "u_regs_core.creg_ack", "rst_regs_q"]
reason = "request and acknowledge levels of the four-phase handshakes, and the core-in-reset flag, each into a three-stage synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_age_enable", "u_regs.cfg_walk_interval", "u_regs.cfg_age_threshold", "u_regs.cfg_residence"]
to = ["u_regs_core.age_enable", "u_regs_core.walk_interval", "u_regs_core.age_threshold", "u_regs_core.residence"]
reason = "configuration held in the APB domain from the rise of cfg_req until the synchronized acknowledge, and loaded by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.creg_select", "u_regs.creg_wdata", "u_regs.creg_write"]
to = ["u_regs_core.creg_rdata", "u_regs_core.flush_request"]
reason = "core-register access held in the APB domain from the rise of creg_req until the synchronized acknowledge, taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs_core.creg_rdata"]
to = ["u_regs.apb_prdata"]
reason = "read data held in the core from the acknowledge's rise until the request falls, read by the APB side on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the register file decodes an access in its setup phase and ends it with a registered pready in the first access-phase cycle, so penable carries nothing it needs (Sundsvall-TCC interface, APB)"
