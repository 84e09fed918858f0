source [file dirname [info script]]/../common/setup.tcl
flow_stage_start
flow_load 2_floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid: rails on M1 and M2, M3 straps in the cell area and M5 straps over
# everything, the M5 straps being the supply pins that the top reaches. Both
# strap layers drop to the M2 rails, so no M4 is used in the cell area.
# The M5 straps end at the core's edge, so that the signal pins on the north
# and south edges can take any M5 track without touching a supply. They are
# 0.312 um wide because the top's drop analysis draws the bank's current from
# the middle of each strap, whence it runs along the strap to the top's nearest
# via stack. Their stacks down to the rails stay two cuts wide, as under the
# narrow straps, since wider ones close the M3 and M4 tracks beside every rail.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.090 -pitch 5.400 -offset 2.700
add_pdn_stripe -grid core -layer M5 -width 0.312 -pitch 5.400 -offset 1.350
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2

# The SRAMs carry their supply on horizontal M4 straps, which the M5 straps cross.
define_pdn_grid -name sram -macro -cells {fakeram_.*} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

checks_supplies $flow_build/3_pdn
checks_pins_clear

flow_save 3_pdn
flow_stage_end pdn
