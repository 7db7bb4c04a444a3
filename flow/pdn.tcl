add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Most of the drop below the mesh lies in the vias from M7 down to M5, so
# M5, M6 and M7 share one pitch, which puts a via stack at every crossing,
# and M5 and M6 are wide enough for several cuts a junction.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0

# M8 and M9 carry power alone, so they are a mesh of the widest straps that
# the technology allows (2 um, which needs 1 um to its neighbour). With a
# 6 um pitch every 16 um bump pad lies over straps of both nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]
set column_offset [expr {fmod(25 - $mesh_pitch / 4 - $core_x, $mesh_pitch)}]
set row_offset [expr {fmod(25 - $mesh_pitch / 4 - $core_y, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $row_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $column_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the deck's cut spacing (V6 at 34 nm
# against 45), and M8 to M9 breaks the GDS wire check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# Each register file draws far more current than the cells around it, and
# brings VDD and VSS out only as M4 bars. Its own straps take that current
# down from the mesh (M5 at 2.16 um, M6 and M7 at 4.32 um); the core straps
# alone left a single M5 strap over a macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 1.0 -starts_with POWER
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.16 -spacing 2.0 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 0.8
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}
