# Top taps, power grid and bumps
source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(BUILD_DIR)/2_2_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump sites
# A 50 um array of 16 um pads covers the block, VDD and VSS alternating in a
# checkerboard.
set die [$block getDieArea]
set bumps {}
for {set column 0} {$bump_pitch * ($column + 0.5) < [$die dx] / 1000.0} {incr column} {
  for {set row 0} {$bump_pitch * ($row + 0.5) < [$die dy] / 1000.0} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    dict lappend bumps $net [list [expr {$bump_pitch * ($column + 0.5)}] [expr {$bump_pitch * ($row + 0.5)}]]
  }
}

# standard cell grid in the spine and channels
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# upper grid over the whole block
# M7 keeps one pair of straps in 10.8 um, about an eighth of its tracks, for the
# partitions' M6 pins and the spine's straps; the rest of M7 carries signals.
# M9 and M8 take a VDD and VSS pair every quarter bump pitch, at the layers'
# widest strap, with one pair centred under each bump column and row so that
# each pad lands on a strap of its own net.
set upper_width 2.0
set upper_spacing 2.0
set upper_pitch [expr {$bump_pitch / 4}]
set upper_offset [expr {$bump_pitch / 2 - $upper_spacing / 2 - $upper_width}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch \
  -offset [expr {fmod($upper_offset - $core_y, $upper_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch \
  -offset [expr {fmod($upper_offset - $core_x, $upper_pitch)}]

# Each channel between partitions takes one more M7 pair on its centre line,
# because the partitions cut the channel's M6 straps short on both sides and
# its rows would otherwise hang from M5 alone, over 100 um from the spine.
set partitions [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} continue
  list [expr {[[$inst getBBox] xMin] / 1000.0}] [expr {[[$inst getBBox] xMax] / 1000.0}]
}]]
for {set k 1} {$k < [llength $partitions]} {incr k} {
  set centre [expr {([lindex $partitions $k-1 1] + [lindex $partitions $k 0]) / 2}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -number_of_straps 1 \
    -offset [format %.3f [expr {$centre - 0.816 - $core_x}]]
}

# Rows that end at an SRAM's or a partition's halo hang from the M5 pair
# before their end, up to one M5 pitch away, while inner rows are fed from
# both sides within half of it. The clock buffers at the row ends beside
# event SRAM 0 dropped 2.03% on VDD, against 1.0% 9 um further on (run t19),
# so each such row end takes an M5 pair of its own over its last sites,
# unless a pair of the regular pitch already lies within a micron of it.
set micron [$block getDbUnitsPerMicron]
set pair [expr {2 * $m5_width + $m5_spacing}]
set core_x_min [$core xMin]
set core_x_max [$core xMax]
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > $core_x_min} { dict set row_ends [$box xMin] start }
  if {[$box xMax] < $core_x_max} { dict set row_ends [$box xMax] end }
}
set end_pairs 0
dict for {x side} $row_ends {
  set x [expr {double($x) / $micron}]
  # the pair over the row's last sites, on a 4 nm grid inside the row
  if {$side eq "start"} {
    set left [expr {ceil(($x + 0.004) / 0.004) * 0.004}]
  } else {
    set left [expr {floor(($x - $pair - 0.004) / 0.004) * 0.004}]
  }
  # the regular pairs near it
  set k [expr {floor(($left - $core_x - $m5_offset) / $m5_pitch)}]
  set skip 0
  foreach j [list [expr {$k - 1}] $k [expr {$k + 1}] [expr {$k + 2}]] {
    set regular [expr {$core_x + $m5_offset + $j * $m5_pitch}]
    set inside [expr {$side eq "start" ? $regular >= $x && $regular - $x < 1.0 : \
      $regular + $pair <= $x && $x - $regular - $pair < 1.0}]
    set clash [expr {$left < $regular + $pair + $m5_spacing && $regular < $left + $pair + $m5_spacing}]
    if {$inside || $clash} { set skip 1 }
  }
  if {$skip} continue
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -number_of_straps 1 -offset [format %.3f [expr {$left - $core_x}]]
  incr end_pairs
}
utl::info FLW 87 "[dict size $row_ends] row ends beside blocks, $end_pairs M5 pairs added over them"

# pdngen's default via arrays between these straps break the cut spacing rules
# of V6 and V8, so their cuts are spread to a legal pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions, fed from M7 onto their M6 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $blocks -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# event SRAMs, fed from M5 onto their M4 supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# bump pins
# Each pad becomes a supply pin on the part of its own net's M9 straps that
# lies under the pad, so the drop analysis feeds the grid there.
set m9 [[ord::get_db_tech] findLayer M9]
set half [expr {round($bump_size * 500)}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setSpecial
  foreach bump [dict get $bumps $name] {
    lassign $bump x y
    set x [expr {round($x * 1000)}]
    set y [expr {round($y * 1000)}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m9} continue
        set x0 [expr {max([$box xMin], $x - $half)}]
        set x1 [expr {min([$box xMax], $x + $half)}]
        set y0 [expr {max([$box yMin], $y - $half)}]
        set y1 [expr {min([$box yMax], $y + $half)}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m9 $x0 $y0 $x1 $y1
        $pin setPlacementStatus FIRM
      }
    }
  }
}

# supply checks
source $::env(FLOW_DIR)/scripts/supply_check.tcl

write_db $::env(BUILD_DIR)/2_floorplan.odb
