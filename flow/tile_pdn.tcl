# Tile power grid

# rails, straps and M6 supply pins
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $strap_m5_um -spacing 0.072 -pitch $strap_pitch_um -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width $strap_m6_um -spacing 0.096 -pitch $strap_pitch_um -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
