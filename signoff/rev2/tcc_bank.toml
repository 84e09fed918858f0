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

# Held against the first revision's routed bank: the ports, every west and south
# pin's shape, the pins' edges and order, and the logic, which the second
# revision keeps by specification (the same netlist and scan chains); this bank's
# logic item is open in signoff/pending. Left out, because the
# strip changes them: the outline, 7.830 um lower; placement, base layers and the
# clock tree, since every cell is placed and the tree built again in the shorter
# core; and the netlist, whose repair buffers and sizes follow that placement.
# The north pins' shapes come down with the edge, and their order is held by the
# pin comparison (make REVISION=2 signoff-pins).
[frozen]
start = "build/tcc_bank/final.def"
keep = ["ports", "pins", "pin_order", "logic"]
except = ["stb_*", "cfg_*", "walk_*"]
reason = "the north pins move down with the north edge"
