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
# The drop analysis draws each bank's current from the middle of its pins, so the M8 and M9 pattern
# keeps its place against that middle in both revisions: an offset of 1.0 um where the first
# revision's banks have their middle (122.850 um), moved with it in the second.
set mesh_pitch 6.48
set bank_middle 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "tcc_bank"} {
        set box [$inst getBBox]
        set bank_middle [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
    }
}
if {$bank_middle == 0.0} { error "pdn: no tcc_bank instance" }
set mesh_offset [format %.3f [expr {fmod(1.0 + $bank_middle - 122.850 + 10 * $mesh_pitch, $mesh_pitch)}]]
puts "pdn: banks' middle at y $bank_middle um, M8 and M9 offset $mesh_offset um"
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.24 -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.24 -pitch $mesh_pitch -offset $mesh_offset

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
