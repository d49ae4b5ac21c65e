# Power grid: rails on M1 and M2, M5 north-south, M6 east-west, M7 links, M8 and M9 mesh

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 and M6 straps
# The M5 straps also cross the memory rows, where they land on the memories' M4 supply pins.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 links
# Every third M7 track is kept for the chip's bus, so M6 reaches M8 only through M7 straps of
# one track's width on the two free tracks between two kept ones, VDD on the first and VSS on
# the second. Their pitch is a whole number of three-track periods, and the offset is to the
# centre of the first strap. Fourteen periods (2.7 um) take one M7 track in 21 from signals;
# the IR-drop runs in the plan show what the pitch gives.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {double([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / $dbu}]
set m7_width [expr {double([$m7 getWidth]) / $dbu}]
set m7_period [expr {3 * $m7_pitch}]
set m7_offset [expr {double([lindex $m7_tracks 1]) / $dbu - $core_left}]
set m7_offset [expr {$m7_offset - floor($m7_offset / $m7_period) * $m7_period}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch - $m7_width}] \
    -pitch [expr {14 * $m7_period}] -offset $m7_offset

# top mesh
# M8 and M9 carry power only, so each is two thirds covered: straps of the layer's largest
# width, 2 um, VDD and VSS in turn, 1 um apart as wide metal needs.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5

# vias
# The cut pitches keep pdngen's via arrays within the deck's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# memories
define_pdn_grid -name memories -macro -default -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
