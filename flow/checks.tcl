# Conditions that stop a stage

# constraints: check_setup must report nothing but scan_en, which has no
# input delay, and the scan-enable pins of cells and partitions that only
# it reaches
proc check_level_setup {file} {
  check_setup -verbose > $file
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  set faults {}
  set heading ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      continue
    }
    set name [string trim $line]
    if {[string match "*input port*missing set_input_delay*" $heading] && $name eq "scan_en"} {
      continue
    }
    if {[string match "*unconstrained endpoints*" $heading]
        && ([string match */SE $name] || [string match */scan_en $name])} {
      continue
    }
    lappend faults "$heading $name"
  }
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 20] \n]
    error "check_setup reports problems, see $file"
  }
}

# macros: placed and fixed, allowed orientation, inside the core, apart
proc check_level_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni $::macro_orientations} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [lindex $macros $i]
    set box [$first getBBox]
    foreach second [lrange $macros [expr {$i + 1}] end] {
      set other [$second getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
          && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macros:\n[join $faults \n]"
  }
}

# supplies: every supply pin on its net, and both nets joined to the grid
proc check_level_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "supply pins on no net: [lrange $faults 0 20]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
