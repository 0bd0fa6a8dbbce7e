# Top power grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps for the spine and channels, M7 across the lanes, and the
# M8 and M9 mesh that carries the bumps down. M8 and M9 hold only VDD and VSS,
# and the straps' widths and pitches are derived in the specification's power
# section. A pitch of 5.4 um puts two straps of each rail under every 16 um
# bump pad.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen packs M6 to M7 vias 34 nm apart and the deck wants 45, and the
# default M8 to M9 array breaks the GDS check, so both get a cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: their M6 supply pins taken up to the M7 straps. The halo must be
# narrower than the rows' (0.54 um), or the spine's outer rails, which end
# that far from a lane, get no via to M5 and are fed only from the channels.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells vxe_lane -halo {0.27 0.27 0.27 0.27}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}
