# Cluster power grid

# Over the spine and the east strip the grid repeats the slice's: M1 and M2
# rails, M5 straps north to south and M6 straps east to west. M7 straps run
# north to south over everything, and over each slice they land on its M6
# supply pins through a macro grid. M8 and M9 straps cover the cluster and
# carry the bump feeds; the M9 straps are the cluster's supply pins.
# Via pitches: V6 cuts stand at least 45 nm apart, and V8 arrays need the
# wider pitch to stream cleanly.
#
# Strap positions (the first routed cluster dropped 4.5% on VSS and 3.0% on
# VDD against 2.25%; run 2026-12-20-cluster-route-3):
# - M7 repeats ten times in the slice pitch (98.64 um), so every slice sees
#   the same straps, and a VDD and a VSS strap pass 0.37 um either side of
#   its middle. At 10.8 um the slices' M6 pins carried their current up to
#   5.4 um sideways, at 1.3 ohm/um, to the nearest M7 strap. The pitch is
#   taken from the placed slices, so the narrow outline (92.016 um slice
#   pitch) gets straps at 9.2016 um with the same place in every slice.
# - M8 and M9 repeat every 6.25 um (M8 and M9 allow 2 um at most, so the
#   straps are doubled rather than widened). The M9 offset puts each net's
#   straps 1.2, 5.0 and 7.5 um from the middle of its bump pads (VDD on 25 um
#   plus multiples of 50, VSS on multiples of 50), so that three straps of
#   each net lie under every 16 um pad. At 12.5 um with offset 2.0, only one
#   VSS strap lay under each VSS pad.

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place M7 pairs from the slice pitch
# Each of the ten pairs in a slice pitch is a stripe of its own at the slice
# pitch, because a tenth of the narrow pitch is off the 1 nm grid, and one
# stripe at 9.202 um would drift 4 nm a slice. The VSS strap of a pair lies
# 0.395 um west of a slice's middle, as the base offset of 7.453 um put it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first_slice [[$block findInst u_slice_0] getBBox]
set slice_pitch [expr {([[[$block findInst u_slice_1] getBBox] xMin] - [$first_slice xMin]) / double($dbu)}]
set vss_strap [expr {([$first_slice xMin] + [$first_slice xMax]) / 2.0 / $dbu - 0.395}]
set m7_offsets {}
for {set pair 0} {$pair < 10} {incr pair} {
  lappend m7_offsets [format %.3f [expr {fmod($vss_strap - $core_x0 + $pair * $slice_pitch / 10, $slice_pitch)}]]
}
set m7_offsets [lsort -real $m7_offsets]
puts "cluster_pdn: M7 pairs every [format %.4f [expr {$slice_pitch / 10}]] um, offsets $m7_offsets in a pitch of [format %.3f $slice_pitch] um"

# Standard-cell grid and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
foreach offset $m7_offsets {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch [format %.3f $slice_pitch] \
    -offset $offset
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 6.25 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 6.25 -offset 4.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices: M7 straps onto their M6 pins
# The halo above and below a slice is 0.3 um, so that the M5 straps reach
# the spine's outermost rails, 0.54 um from the slices: with 0.5 um those
# rails (VSS at both edges of the spine) got M2-M5 vias only in the channels
# and the strip, 10 against 151 on the other rails, and the spine's worst
# VSS drop (31.7 mV) lay on them.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells viu_slice \
  -halo {0.5 0.3 0.5 0.3}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}
