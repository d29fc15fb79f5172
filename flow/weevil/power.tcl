add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps, and two pairs of M7 straps between each two of the chip's bands as the block's
# supply pins. One pair a period left 3.07% of static drop at the engine's register files.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set first_band [lindex $m7_bands 0]
set strap_pair [expr {2 * $m7_strap_width + $m7_strap_spacing}]
set free_width [expr {$period - ([lindex $first_band 1] - [lindex $first_band 0])}]
foreach strap_x [list [expr {[lindex $first_band 1] + $m7_strap_margin}] \
                      [expr {[lindex $first_band 1] + $free_width - $m7_strap_margin - $strap_pair}]] {
  add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $period -offset [expr {$strap_x - $x0}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default via array between M6 and M7 breaks cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM supply pins are M4 bars, reached by M5 straps over each macro. The core straps stop short of
# the pin edges only, so the rails in the rows above and below a macro keep their vias.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo 0 $macro_halo 0]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
