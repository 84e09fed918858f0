include = ["signoff/tcc_top.limits.toml", "signoff/tcc_top.bumps.toml", "signoff/tcc_top.common.toml"]

[files]
synth = "build/tcc_top/synth.v"
def = "build/tcc_top/final.def"
gds = "build/tcc_top/final.gds"

[[macro]]
name = "tcc_bank"
lef = "build/tcc_bank/tcc_bank.lef"
gds = "build/tcc_bank/final.gds"
report = "build/so/tcc_bank-signoff/report.json"
lib = { slow = "build/tcc_bank/tcc_bank_SS.lib", typical = "build/tcc_bank/tcc_bank_TT.lib", fast = "build/tcc_bank/tcc_bank_FF.lib" }

# outline frozen at RTL freeze (specification, RTL freeze)
[[goal]]
figure = "die_width_um"
min = 428.543
max = 428.545

[[goal]]
figure = "die_height_um"
min = 240.839
max = 240.841
