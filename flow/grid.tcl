add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, M5 and M6 mesh, sparse M7, and M8 and M9 pairs under the bumps
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.96 -pitch $m7_strap_pitch -offset 1.0
# each pair is centred on a bump line, and pdngen counts the offset from the core's corner to the first strap's centre
set pair_offset [expr {$bump_offset - $die_margin - ($top_strap_width + $top_strap_spacing) / 2}]
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $top_strap_pitch -offset $pair_offset
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $top_strap_pitch -offset $pair_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default cut arrays break the kit's via spacing above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply stripes are on M4, joined by the M5 straps that cross them
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 MY} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
