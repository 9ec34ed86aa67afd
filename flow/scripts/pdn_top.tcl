# ============================================================================
# pdn_top.tcl : top supply mesh up to M9, with the M7 reservation
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# M7 reservation
# ----------------------------------------------------------------------------
# A third of the M7 tracks stay empty over the whole outline for the chip's
# host buses: 32 tracks of every 96, as routing obstructions that the top's
# abstract carries too. The M7 straps below stand in the other two thirds.
set m7 [$tech findLayer M7]
set track [$m7 getPitch]
set period   [expr {96 * $track}]
set reserved [expr {32 * $track}]
# The east edge of each reservation lies 16 nm from the first free track,
# and the router put M6-M7 via pads on that track 11 nm into the reservation
# (32 shapes, top-12), so each obstruction runs one track further east and
# that track stays empty too. The last period may be cut short by the die
# edge, and its reservation then runs to the edge, so that the share stays
# at least a third.
set guard $track
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $period} {
  set end [expr {min($x + $reserved + $guard, [$die xMax])}]
  odb::dbObstruction_create $block $m7 $x [$die yMin] $end [$die yMax]
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# Rails and M5/M6 straps serve the top's own cells in the strips and
# channels. M7 joins the partitions' M6 pins, and M8/M9 form the mesh that
# the bumps feed, each rail every 50 um.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 4.320 -offset 1.500
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 1.504

# Both M7 straps of a pair lie in the free part of one reservation period
set m7_offset [expr {[ord::dbu_to_microns $reserved] + 0.448}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.000 \
  -pitch [expr {2 * [ord::dbu_to_microns $period]}] -offset $m7_offset
# M8 carries no signals, so its straps repeat every 10 um. At the bumps'
# 50 um the current to a partition ran up to 25 um along the thin M7
# straps, and the drop at u_bank0 was 4.58% (top-9).
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 3.400 -pitch 10.0 -offset 5.0
# M9 carries each bump's current along its strap, and a single 1.6 um strap
# held most of the 2.25% drop at decode_pack (top-10). M9 may be at most
# 2 um wide, so two straps of 2 um lie side by side under each pad.
foreach offset {10.0 17.2} {
  add_pdn_stripe -grid top -layer M9 -width 2.000 -spacing 23.000 -pitch 50.0 -offset $offset
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias at the default cut pitch break the V6 spacing rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# and break the V8 rules between M8 and M9
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition's supply pins are its M6 straps, which the top's M7 straps
# cross and join
define_pdn_grid -macro -name partitions -cells {gather_bank decode_pack} \
  -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
