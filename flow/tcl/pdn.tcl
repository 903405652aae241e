# ============================================================================
# pdn.tcl : power grid from M1 rails to the M9 supply pins
# ============================================================================

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# Every third M7 track belongs to the chip, counted from the first track. The
# M7 straps are single tracks, VSS and VDD on the two free tracks between
# reserved ones, since no legal M7 width fits between them. The pitch is a
# whole number of track triples, and the offset counts from the core edge.
set m7_tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M7]]
set m7_core_x [[[ord::get_db_block] getCoreArea] xMin]
set m7_first  [lindex [$m7_tracks getGridX] 0]
set m7_pitch  [expr {[lindex [$m7_tracks getGridX] 1] - $m7_first}]
set m7_triple [expr {3 * $m7_pitch}]
set m7_free   [expr {$m7_first + $m7_pitch + $m7_triple * int(ceil(double($m7_core_x - $m7_first) / $m7_triple) + 4)}]
set m7_offset [expr {double($m7_free - $m7_core_x) / [[ord::get_db_tech] getDbUnitsPerMicron]}]

add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch 5.376 -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 20.0   -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 20.0   -offset 5.0

# The kit's default via arrays break cut spacing above M6, hence the pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The macros' supply rails run on M4 across the whole macro, fed from M5.
define_pdn_grid -name macros -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}

add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.600

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
