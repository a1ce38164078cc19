# Block power grid

source [file join [file dirname [info script]] geometry.tcl]

# supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# connect the fixed buffers too
# global_connect skips do-not-touch instances (ODB-0383), and the ring's
# port buffers and the scan_en branches are do-not-touch, so the mark is
# lifted around it. Later global connections skip them, since they are
# connected by then.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "pdn: [llength $held] do-not-touch instances connected to the supplies"
source [file join [file dirname [info script]] supply_check.tcl]
supply_check

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $units}]

# rails and straps
# The M7 straps repeat every 2.592 um, a whole fraction of the tile pitch, so
# the vias onto every tile's M6 pins land at the same places in the tile.
# M8 and M9 carry power only. Each M9 strap lies under one column of bumps,
# as wide as the bumps' 20 um landing pads, and alternates VDD and VSS with
# its neighbours. M7 is at the widest width that its rules allow, and M8 at
# its 2 um limit. M9 has the same limit, so the strap under each column of
# bumps is a group of fingers across the pad (geometry.tcl). pdngen's offset
# places a strap's centre line. The M9 fingers are the block's supply pins.
set columns [geometry_bump_columns $die_width]
set m9_first [lindex $columns 0 1]
define_pdn_grid -name block -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.752 -pitch 2.592 -offset 0.376 -starts_with POWER

# Both rings need a VSS strap on M8 over them, to tie down the ring windows
# that ring_supply.tcl turns over to VSS. A VSS pair at each die edge needs
# a whole number of pitches between them, so the pitch is stretched from
# 5.4 um to the nearest such pitch above it, on a 2 nm grid. pdngen counts
# the offset from the core, which starts one row above the die.
set die_height [expr {double([[$block getDieArea] dy]) / $units}]
set core_low [expr {double([[$block getCoreArea] yMin]) / $units}]
set m8_pitches [expr {int(floor(($die_height - 2.0) / 5.4))}]
set m8_pitch [expr {floor(($die_height - 2.0) / $m8_pitches / 0.002) * 0.002}]
puts [format "pdn: M8 pitch %.3f um, %d pitches between the VSS straps at the die edges" $m8_pitch $m8_pitches]
add_pdn_stripe -grid block -layer M8 -width 2.0 -spacing [expr {$m8_pitch / 2 - 2.0}] -pitch $m8_pitch \
  -offset [expr {1.0 - $core_low}] -starts_with GROUND
foreach offset $::geometry_m9_offsets {
  add_pdn_stripe -grid block -layer M9 -width $::geometry_m9_finger \
    -spacing [expr {$::geometry_bump_column - $::geometry_m9_finger}] \
    -pitch [expr {2 * $::geometry_bump_column}] -offset [expr {$m9_first + $offset}] -starts_with POWER
}

# The spine's rails reach M7 through via stacks where the straps cross them.
# Each stack is capped at two cuts across. At the strap's full width, its
# M3 and M5 pads at every rail blocked about 45% of the vertical tracks in
# the band and the strip, and global route overflowed by 5,134 there.
# M8 to M9 needs a wider cut pitch than pdngen's default to keep the deck's
# spacing, and its arrays are capped to keep the drop analysis small. The
# stacks' V6 pairs stood 34 nm apart at pdngen's default, against the deck's
# 45 nm (V6.S.1-2-3, 7,396 markers in run q5), hence their cut pitch.
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M7} -max_columns 2 -cut_pitch {0.078 0.078}
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch {0.114 0.114} -max_rows 12 -max_columns 12

# tiles
# Each tile's M6 pins join the M7 straps. pdngen's default V6 arrays stand
# too close for the deck, hence the cut pitch.
define_pdn_grid -macro -cells vrs_tile -name tiles -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
