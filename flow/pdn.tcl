# Power grid: M1 and M2 rails, M5 straps over the core and every macro
source $::env(FLOW_ROOT)/flow/views.tcl

read_db $out/2_floorplan.odb

set_voltage_domain -name CORE -power VDD -ground VSS

# The partition's supply pins are its M5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The core straps run on over the macros and join their M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient $macro_orientations \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# every supply pin must reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/3_pdn_$net.rpt
}

# report
set block [ord::get_db_block]
set report [open $out/3_pdn.rpt w]
foreach net {VDD VSS} {
  set straps 0
  set vias 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        incr vias
      } elseif {[[$wire getTechLayer] getName] eq "M5"} {
        incr straps
      }
    }
  }
  puts $report "$net: $straps M5 straps, $vias via stacks, joined to the grid"
}
close $report

write_db $out/3_pdn.odb
