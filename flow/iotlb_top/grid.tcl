# iotlb_top power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5/M6 straps for the cells in the spine and channels
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# M7 straps over the whole die land on the slices' M6 supply pins. They stand 3.6 um apart because the
# slices draw nearly all the current, and at 10.8 um the estimated drop at the slices was 6%.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch $top_strap_pitch -offset 2.0

# The bumps of each rail lie on a 50 um grid, VSS at the bump origin plus (50i, 50j) um and VDD 25 um
# further in both axes. M9 is thin (about 0.4 ohm a square) and 2 um is its widest strap, so each rail
# gets a strap every 10 um on M8 and M9 rather than one under each line of pads; at 50 um the slices'
# current drove the drop to 2.7%. The grid puts the ground strap of each pair at the offset, so a
# strap of the right rail still runs under every pad.
set upper_spacing [expr {$upper_strap_pitch / 2 - $bump_strap}]
add_pdn_stripe -grid top -layer M8 -width $bump_strap -spacing $upper_spacing -pitch $upper_strap_pitch \
  -offset [expr {fmod([lindex $bump_origin 1], $upper_strap_pitch)}] -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $bump_strap -spacing $upper_spacing -pitch $upper_strap_pitch \
  -offset [expr {fmod([lindex $bump_origin 0], $upper_strap_pitch)}] -extend_to_boundary

# The stock via arrays above M6 break the cut spacing rules of V6 and V8, so those take wider cut pitches.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: M7 straps onto their M6 supply pins
define_pdn_grid -name slice -macro -cells $slice_master -voltage_domains CORE \
  -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen
