# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M8 and M9 straps are as wide as the deck allows (2 um) at half the first pitch: with 1.6 um at 21.6 um,
# sign-off read 3.52% on VDD and 5.39% on VSS (r16); the bump points stay on straps of their own net.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 3.8
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 3.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 run the same way, so M6 meets the mesh on M9 through a stack over M7 and M8.
# Six columns of cuts keep the stack's M7 landing 0.532 um wide, under the deck's 0.64 um, so it takes
# 11 M7 tracks instead of the 27 under the whole M9 strap. The pitch holds V6 and V7 to 45 nm and V8 to
# 57 nm between cuts. The wide V6 bars are left out because their columns stand only 34 nm apart.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.1 0.098} -max_columns 6 -dont_use_vias {M7_M6widePWR.*}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the SRAMs' M4 supply pins to M5
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} \
  -cells {fakeram_256x128 fakeram7_64x256}
add_pdn_connect -grid macros -layers {M4 M5}

# Give the request queue's register file a grid of its own from M4 to M8
# It draws about 9.5 mW on 234 um2, four times the block's density, and through the core grid's few M6-to-M9
# stacks over it sign-off read 3.58% on VSS at its pins (r20). Dense M5 and M6 and 0.416 um M7 straps, under the
# deck's 0.64 um, take its current to the M8 straps at every crossing. The left side, where its pins are, keeps
# no halo, so that signals reach the pins on M4 without passing under the straps. The reserved M7 tracks
# over it are taken by the straps for those 30 um.
define_pdn_grid -name register_file -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {0 2.0 2.0 2.0} \
  -cells {fakeregfile_64x64}
add_pdn_stripe -grid register_file -layer M5 -width 0.12 -spacing 0.264 -pitch 0.768 -offset 0.3
add_pdn_stripe -grid register_file -layer M6 -width 0.288 -spacing 0.48 -pitch 1.536 -offset 0.3
add_pdn_stripe -grid register_file -layer M7 -width 0.416 -spacing 0.584 -pitch 2.0 -offset 0.3
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M6}
add_pdn_connect -grid register_file -layers {M6 M7} -cut_pitch {0.1 0.098}
add_pdn_connect -grid register_file -layers {M7 M8} -cut_pitch {0.1 0.098}
