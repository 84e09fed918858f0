# second revision: the first revision's netlist in a bank without its north strip
include = ["signoff/tcc_bank.limits.toml", "signoff/tcc_bank.common.toml"]
name = "tcc_bank-rev2"

[files]
synth = "build/rev2/tcc_bank/synth.v"
def = "build/rev2/tcc_bank/final.def"
gds = "build/rev2/tcc_bank/final.gds"

# the frozen outline less the north strip of 25 rows (specification, Second revision)
[[goal]]
figure = "die_width_um"
min = 75.869
max = 75.871

[[goal]]
figure = "die_height_um"
min = 213.029
max = 213.031
