include = "signoff/tcc_top.limits.toml"

[files]
synth = "build/tcc_top/synth.v"
def = "build/tcc_top/final.def"
gds = "build/tcc_top/final.gds"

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

[[macro]]
name = "tcc_bank"
lef = "build/tcc_bank/tcc_bank.lef"
gds = "build/tcc_bank/final.gds"
lib = { slow = "build/tcc_bank/tcc_bank_SS.lib", typical = "build/tcc_bank/tcc_bank_TT.lib", fast = "build/tcc_bank/tcc_bank_FF.lib" }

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
