# Top grid

# The top's cells take their supply from M7 through via stacks on the rails,
# which leaves M3 to M6 free in the channels and margins. M8 and M9 carry the
# supply from the bumps, and the M9 straps are the block's supply pins. The
# partitions join the M7 straps at their M6 pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 {*}$m7_strap -pitch $strap_pitch -offset $m7_strap_first
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 43.2 -offset 10.8
add_pdn_connect -grid core -layers {M1 M2}

# V6 cuts at the default pitch break the deck's spacing rule, and V8 cuts
# the wire rules, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {smem_bank_group smem_collector} -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
