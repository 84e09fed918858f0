include = ["signoff/tcc_bank.limits.toml", "signoff/tcc_bank.common.toml"]

[files]
synth = "build/tcc_bank/synth.v"
def = "build/tcc_bank/final.def"
gds = "build/tcc_bank/final.gds"

# outline frozen at RTL freeze (specification, RTL freeze)
[[goal]]
figure = "die_width_um"
min = 75.869
max = 75.871

[[goal]]
figure = "die_height_um"
min = 219.779
max = 219.781
