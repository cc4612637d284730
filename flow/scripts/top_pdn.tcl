add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# the core grid's M6 straps stay off the slices
# A slice's macro grid joins every M6 strap over the slice to M7, so a core
# strap there would get two via arrays, 8 nm apart. The slices are closed on M6
# while the grid is built, and opened again after it (top_pdn_post.tcl), so that
# the top can route over them.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set ::grid_blockages {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "qsch_slice" } {
    set box [$inst getBBox]
    lappend ::grid_blockages [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# core: rails, M5 and M6 under the top's cells, M7 to M9 over the whole L
# M8 and M9 carry supply only, and at 0.4 ohm a square a 1.6 um strap drops
# 5 ohm over 20 um. M6 and M7 have a pair every 10.8 um, so that no cell or
# memory lies more than about 5 um from their nearest strap of its net, and M8
# and M9 a pair every 5.4 um. A pair of M7 straps every 5.4 um overflowed the
# global route in the top region (297 tracks over, against 126).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the kit's rules want wider cut spacing than the default via arrays give on V6 and V8
# A V6 cut every 0.08 um both ways stands 48 nm from the next, against 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices: M7 pairs of their own, with a VDD strap on the slice's centre line
# Sign-off draws a slice's current at one point of each M6 pin, on the slice's
# centre line, and from there it ran up to 5 um along the 0.416 um pin to the
# nearest core M7 strap of its net. The slice grid's straps replace the core's
# over the slice. From the centre line, the pitch of 10.8 um also brings a VDD
# strap within 0.8 um of the short VDD pins above the state macros. The offset
# counts to the first strap's centre.
set slice_master [[ord::get_db] findMaster qsch_slice]
set slice_centre [expr { [$slice_master getWidth] / 2.0 / [$block getDbUnitsPerMicron] }]
set m7_offset [expr { fmod($slice_centre - 0.544 - 0.128, 10.8) }]
define_pdn_grid -name slice -voltage_domains CORE -macro -cells qsch_slice -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset $m7_offset -starts_with GROUND
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid slice -layers {M7 M8}

# top memories: M4 supply bars under M5 straps of their own
# A register file draws about 5 mW, so each of its bars needs several vias,
# as in the slice.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_256x32} -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
