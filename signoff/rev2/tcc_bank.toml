# second revision: the first revision's netlist in a bank without its north strip
include = ["signoff/tcc_bank.limits.toml", "signoff/tcc_bank.common.toml"]
name = "tcc_bank-rev2"

[files]
synth = "build/rev2/tcc_bank/synth.v"
def = "build/rev2/tcc_bank/final.def"
gds = "build/rev2/tcc_bank/final.gds"

# the frozen outline less the north strip of 29 rows (specification, Second revision)
[[goal]]
figure = "die_width_um"
min = 75.869
max = 75.871

[[goal]]
figure = "die_height_um"
min = 211.949
max = 211.951

# Held against the first revision's routed bank, which is this bank's final layout with the
# north strip added (flow/bank/add_strip.py): the ports, every west and south pin's shape, the
# pins' edges and order, the logic, every cell and connection, the clock tree, and every cell's
# place. Left out, because the strip changes them: the outline, 7.830 um lower, and the base
# layers (the strip's rows, taps and fill, and the north pins' wires). The north pins' shapes
# come down with the edge, and their order is held by the pin comparison
# (make REVISION=2 signoff-pins).
[frozen]
start = "build/tcc_bank/final.def"
keep = ["ports", "pins", "pin_order", "logic", "netlist", "clock_tree", "placement"]
except = ["stb_*", "cfg_*", "walk_*"]
reason = "the north pins move down with the north edge"
