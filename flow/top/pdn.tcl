source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/checks.tcl
flow_stage_start
top_load 2_floorplan

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid: rails, M5 straps for the top's own cells, M8 and M9 mesh over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.312 -spacing 2.388 -pitch 5.4 -offset 1.2

# M8 and M9 at their widest (2 um) and as close as wide-metal spacing allows, since M9 is thin and the
# banks draw most of the current through it
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 1.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# the M8 to M5 stacks stay two cuts deep, so that they close few M6 and M7 tracks under the buses
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 2 -max_columns 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Banks: their M5 supply pins are joined from the M8 straps. The drop analysis draws each bank's
# current from the middle of its pins, so these stacks are eight cuts deep, which closes about 18%
# of the M6 tracks over the banks.
define_pdn_grid -name banks -macro -cells tcc_bank -voltage_domains CORE -halo {0.54 0.27 0.54 0.27}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078 -max_rows 8 -max_columns 4

# fifo macros: M5 straps across their M4 supply pins, joined to M8
define_pdn_grid -name fifo -macro -cells {fakeram7_256x256 fakeram_256x128} -voltage_domains CORE \
    -halo {1.08 0.27 1.08 0.27}
add_pdn_stripe -grid fifo -layer M5 -width 0.312 -spacing 2.388 -pitch 5.4 -offset 1.2
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M8} -cut_pitch 0.078 -max_rows 2 -max_columns 4

pdngen
checks_supplies $flow_build/3_pdn

flow_save 3_pdn
flow_stage_end pdn
