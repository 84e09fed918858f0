# second revision: the first revision's netlist, with the banks and the top lower by the strip depth
include = ["signoff/tcc_top.limits.toml", "signoff/rev2/tcc_top.bumps.toml", "signoff/tcc_top.common.toml"]
name = "tcc_top-rev2"

[files]
synth = "build/rev2/tcc_top/synth.v"
def = "build/rev2/tcc_top/final.def"
gds = "build/rev2/tcc_top/final.gds"

[[macro]]
name = "tcc_bank"
lef = "build/rev2/tcc_bank/tcc_bank.lef"
gds = "build/rev2/tcc_bank/final.gds"
report = "build/rev2/so/tcc_bank-signoff/report.json"
lib = { slow = "build/rev2/tcc_bank/tcc_bank_SS.lib", typical = "build/rev2/tcc_bank/tcc_bank_TT.lib", fast = "build/rev2/tcc_bank/tcc_bank_FF.lib" }

# the frozen outline less the banks' north strip (specification, Second revision)
[[goal]]
figure = "die_width_um"
min = 428.543
max = 428.545

[[goal]]
figure = "die_height_um"
min = 234.089
max = 234.091
