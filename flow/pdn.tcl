add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300

# M6 is the busiest signal layer, so its straps are narrow and stand at
# twice the M5 pitch.
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0

# M9 straps run in pairs under the bump columns, which stand on a 50 um
# checkerboard from 25 um off the lower-left die corner. M8 pairs cross
# them under every bump row and half way between. Offsets count from the
# core corner to the middle of the first strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set strap_width 1.6
set strap_spacing 2.0
set column_offset [expr {25 - $core_x - $strap_spacing / 2 - $strap_width / 2}]
set row_offset [expr {25 - $core_y - $strap_spacing / 2 - $strap_width / 2}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch 25 -offset $row_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch 50 -offset $column_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the deck's cut spacing (V6 at 34 nm
# against 45), and M8 to M9 breaks the GDS wire check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# The register files bring VDD and VSS out as M4 bars across their width,
# which the core grid's M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 1.0
add_pdn_connect -grid macros -layers {M4 M5}
