# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $flow(m5_strap) width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $flow(m6_strap) width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset

# Strap offsets give the centre of the first strap from the core's corner.
# M8 straps lie in the gaps between M6 pairs, so that the pads of the M6 to
# M9 stacks keep clear of the M8 straps of the other net.
lassign $flow(m6_strap) m6_width m6_spacing m6_pitch m6_offset
set gap_bottom [expr {$m6_offset + 1.5 * $m6_width + $m6_spacing}]
set gap_top [expr {$m6_offset - 0.5 * $m6_width + $m6_pitch}]
lassign $flow(m8_strap) width spacing pitch
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset [expr {($gap_bottom + $gap_top) / 2}]

# M9 straps are centred on unreserved M7 tracks, and their spacing and pitch
# are whole multiples of the M7 period, so every stack lands on such a track.
lassign $flow(m9_strap) width spacing pitch
set m7_step [expr {$flow(m7_pitch) * $flow(m7_period)}]
set core_left [to_um [[[ord::get_db_block] getCoreArea] xMin]]
set first_centre [expr {$flow(m7_offset) + ceil(($core_left + 2.0) / $m7_step) * $m7_step}]
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset [expr {$first_centre - $core_left}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# One column of cuts keeps the M7 pad to a single track wide.
add_pdn_connect -grid core -layers {M6 M9} -max_columns 1 -ongrid M7 -min_width_layers M7 -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACROS
# Each macro takes its current through thin M4 rails. Core straps 5.4 um
# apart met the smallest macros at one column of two cuts to M6, which
# dropped 5% at the typical corner, so every macro gets straps of its own.
# An offset of 0.148 to 0.226 um keeps every macro strap, the last VDD one
# included, wholly over the rails on all six macro widths. The keep-out above
# and below a macro must be at most 0.445 um, narrower than the row cut, for
# the core M5 straps to reach the first rail outside the cut.
lassign $flow(macro_m5_strap) width spacing pitch offset
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo [list $flow(macro_halo) $flow(macro_grid_halo_y)]
add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
