# Power grid

# Supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core origin, to align the top straps with the bumps
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($units)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($units)}]

# Rails and the lower straps, as the kit's grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# Mesh on M8 and M9 from the bump map. Each rail has a 20 um bump every 50 um, VDD at
# (25, 25) and VSS at (50, 50) from the die origin. VDD straps are centred on multiples
# of 10 um and VSS straps 5 um further, so two straps of each rail lie under each of its
# pads. pdngen lays the VSS strap of each pair first and counts the offset to its centre.
set mesh_width 1.6
set mesh_pitch 10.0
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set m8_offset [expr {fmod(fmod($mesh_pitch / 2 - $core_bottom, $mesh_pitch) + $mesh_pitch, $mesh_pitch)}]
set m9_offset [expr {fmod(fmod($mesh_pitch / 2 - $core_left, $mesh_pitch) + $mesh_pitch, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset

# Vias; pdngen's default arrays above M6 break the deck's cut spacing. Its V6 cuts stand
# 34 nm apart in one direction, and the deck wants 45 (V6.S.1-2-3).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 straps across every SRAM's M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
