# Top power grid: rails and M5 straps for the top's own cells, M6 and M7
# straps over everything, joined to the partitions' M5 supply pins, and an
# M8 and M9 mesh for supply only
source $::env(FLOW_ROOT)/flow/top_views.tcl

read_db $out/2_floorplan.odb

# The platform gives M8 and M9 no resistance, which stops the flow's own
# drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

set_voltage_domain -name CORE -power VDD -ground VSS

# Own rows. The M5 straps are cut at the partitions, whose M5 is their own.
# The supply pins of the top are its M9 straps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $own_strap_width -spacing $own_strap_spacing \
  -pitch $own_strap_pitch -offset $own_strap_offset

# The drop analysis draws each partition's current from the middle of its
# M5 straps, about 2.6 mA a strap in a tile, and an M6 pair 5 um away from
# there cost 1.3% of drop. So a pair straddles the middle row of every
# partition: the pitch divides the distance between the rows, and the
# offset centres a pair on them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend middles [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set middles [lsort -unique -real $middles]
set m6_strap_pitch $m6_nominal_pitch
if {[llength $middles] > 1} {
  set span [expr {[lindex $middles end] - [lindex $middles 0]}]
  set m6_strap_pitch [expr {$span / max(1, round($span / $m6_nominal_pitch))}]
}
set grid_step 0.004
set m6_strap_pitch [expr {round($m6_strap_pitch / $grid_step) * $grid_step}]
set pair_middle [expr {[lindex $middles 0] - $core_bottom - ($m6_strap_width + $m6_strap_spacing) / 2.0}]
set m6_strap_offset [expr {round(fmod($pair_middle, $m6_strap_pitch) / $grid_step) * $grid_step}]
puts [format "M6 straps: pitch %.3f, offset %.3f, partition middle rows %s" \
  $m6_strap_pitch $m6_strap_offset $middles]

# straps over the whole core
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset

# supply mesh
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset

# The default via arrays between M6 and M7 and between M8 and M9 break the
# deck's cut spacing, so their cuts are spread.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Partitions: their M5 straps join the M6 straps that cross them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions \
  -orient $macro_orientations \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

# every supply pin must reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/3_pdn_$net.rpt
}

# report
set block [ord::get_db_block]
set report [open $out/3_pdn.rpt w]
foreach net {VDD VSS} {
  array unset count
  foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    set count($layer) 0
  }
  set vias 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        incr vias
      } elseif {[info exists count([[$wire getTechLayer] getName])]} {
        incr count([[$wire getTechLayer] getName])
      }
    }
  }
  set joined {}
  foreach partition_inst [$block getInsts] {
    if {![[$partition_inst getMaster] isBlock]} {
      continue
    }
    set pins 0
    foreach iterm [$partition_inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net} {
        incr pins
      }
    }
    lappend joined "[$partition_inst getName] $pins"
  }
  puts $report [format "%s: straps M5 %d, M6 %d, M7 %d, M8 %d, M9 %d; %d vias; partition pins on the net: %s" \
    $net $count(M5) $count(M6) $count(M7) $count(M8) $count(M9) $vias [join $joined ", "]]
}
close $report

write_db $out/3_pdn.odb
