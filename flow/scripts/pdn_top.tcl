read_db $::env(BUILD_DIR)/floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# The top's own rows get M1 and M2 rails with M5 and M6 straps. M7 straps
# take the M6 straps of the top and of the tiles up to the M8 and M9 mesh,
# which spans the die under the bumps. M6 and M8 run the same way, so pdngen
# finds no channel between them without M7. M8 and M9 carry no signals, so
# they take the widest strap the rules allow (2 um). The M9 pitch of 8.1 um
# puts two straps of each supply under every 16 um bump pad, wherever the
# pad falls.
# The spine's SRAMs draw their current through the M5 straps that cross
# their M4 pins, and with M5 to M7 at the tile's pitches they dropped 3.4%
# on VDD and 4.1% on VSS. M5 and M6 at half the tile's pitch and M7 at half
# its old pitch brought that to 1.8% and 1.9% on full-3's placement, for 2%
# more wire and no overflow in global route (run ir-grid-1). M7 is 2% used.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 8.1 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's default cut arrays break the deck's V6 and V8 spacing, so these
# two connections get wider cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
# Each tile's supply pins are its M6 straps, which the M7 straps cross.
# The core grid stops at a tile's halo. With the placement halo of 2 um, the
# first VSS rail above the tiles lay 76 nm past that edge, pdngen dropped its
# vias to M5 (PDN-0195), and the rail was fed only from its ends: 14.5% of
# static drop along it (full-3). A halo of 1.5 um above and below keeps
# those vias.
define_pdn_grid -name tiles -macro -cells mac_tile -grid_over_boundary -halo {3.0 1.5 3.0 1.5}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# Spine and pattern macros
# The spine's six macros draw several times the array's current density.
# Their M4 pins join the M5 straps that cross them, and the grid's own M8 and
# M9 straps, as dense as the die's, take their place over each macro.
define_pdn_grid -name rams -macro -cells {fakeram_256x64 fakeram_256x128} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid rams -layer M8 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid rams -layer M9 -width 2.0 -spacing 1.6 -pitch 8.1 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M7 M8}
add_pdn_connect -grid rams -layers {M8 M9} -cut_pitch 0.114

pdngen
write_db $::env(BUILD_DIR)/pdn.odb
