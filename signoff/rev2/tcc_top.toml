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
min = 233.009
max = 233.011

# Held against the first revision's routed top: the ports, every west, east and
# south pin's shape, the pins' edges and order, and the logic, since the scan
# chains are the first revision's, read from its stitched layout. Left out,
# because the strip changes them: the outline, 7.830 um lower; placement, base
# layers and the clock tree, since the banks' abstract changed and every cell is
# placed and the tree built again; and the netlist, whose repair buffers and
# sizes follow that placement. The north pins' shapes come down with the edge,
# and their order is held by the pin comparison (make REVISION=2 signoff-pins).
[frozen]
start = "build/tcc_top/final.def"
keep = ["ports", "pins", "pin_order", "logic"]
except = ["tod_ns*", "apb_*"]
reason = "the north pins move down with the north edge"
