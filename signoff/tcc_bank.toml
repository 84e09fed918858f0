include = "signoff/tcc_bank.limits.toml"
design = "designs/tcc_bank.json"

[files]
synth = "build/tcc_bank/synth.v"
def = "build/tcc_bank/final.def"
gds = "build/tcc_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcc_bank.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by placement after synthesis"
