# ------------------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to the M9 supply pins
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

#              layer  width  spacing  pitch  offset
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 21.60 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.80 -offset 3.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 10.80 -offset 3.000

# pdngen's default cut arrays break the V6 spacing rule and the M8 to M9 cut
# rule of the kit, so those two connections get their own cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# Every macro has horizontal M4 supply pins under its obstruction, which M5
# straps across the whole macro pick up.
define_pdn_grid -name banks -macro -cells fakeram_256x128 \
    -voltage_domains CORE -halo {0.1 0.1 0.1 0.1} -grid_over_boundary

add_pdn_stripe -grid banks -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.000

add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# The drop analysis draws a register file's whole current from the middle of
# its centre M4 pin, whose 96 nm width and single V4 cut per strap dominate
# the drop. Straps at half the bank pitch put a strap of each net within
# 0.7 um of that point and double the cuts.
define_pdn_grid -name register_files -macro -cells {fakeregfile_128x64 fakeregfile_32x46} \
    -voltage_domains CORE -halo {0.1 0.1 0.1 0.1} -grid_over_boundary

add_pdn_stripe -grid register_files -layer M5 -width 0.120 -spacing 0.072 -pitch 1.35 -offset 1.000

add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
