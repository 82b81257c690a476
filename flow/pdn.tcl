# Power grid

source flow/settings.tcl

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, the kit's cell supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps shared with signals
# M5 at 5.4 um keeps every rail within 2.7 um of a via stack, the rows beside a macro's halo too, for about 6% of
# M5's tracks. At 10.8 um the rows between the bin buffers' halo and the first strap east of it were fed from one
# end over 7.2 um, and a clock leaf buffer there dropped VDD by 2.94% at 800 ps.
# M6 at 10.8 um takes about 5% of its tracks.
# M7 at 21.6 um crosses every M6 and M8 strap, which is the only way from the M8 mesh down to M6.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 5.4

# Straps for power alone, M9 as the block's pins
# Wide M8 and M9 at 21.6 um carry the current across the block, since their sheet resistance is the lowest.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4

# Join the layers
# Widen the via pitch from M6 up, because the stock arrays break the cut spacing rules there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each SRAM's M4 supply pins with M5 straps over it
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check that every supply pin is on the grid
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      puts "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS
puts "every supply pin reaches the grid"
