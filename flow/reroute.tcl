# Edits on a routed database: only new and changed cells move, and only
# their nets are routed again.

# The router writes its congestion markers only when some gcell overflows,
# and the channel check needs the file after every route. A stage that
# routes nothing says so in the file.
proc finish_congestion_report {file {routed 1}} {
  if {$routed && [file exists $file]} {
    return
  }
  set channel [open $file w]
  if {$routed} {
    puts $channel "# global route finished with no congested gcell"
  } else {
    puts $channel "# no global route in this stage"
  }
  close $channel
}

# Every cell's master and location, by name
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Legalizes the cells that are new or resized since BEFORE with every other
# placed cell locked, so that no neighbour moves and loses its wires.
proc place_changed_cells {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set status [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$status} {
    error "detailed placement of the changed cells: $message"
  }
  return [llength $locked]
}

# Nets of every cell that is new, resized or moved since BEFORE lose their
# wires. Returns the number of changed cells and a dict of the nets.
proc unroute_changed_nets {block before} {
  set changed 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [list $changed $touched]
}

# Detailed route after an edit. The router can stop on a pin without an
# access point (DRT-1231) on a net that the edit never touched, next to new
# cells. That cell's nets then lose their wires too and the router starts
# again; the pin is read from the stage's log, since the error carries only
# its number. Returns the router's violation count.
proc route_after_edit {block log_file drc_report end_iteration} {
  set attempts 0
  while {[catch {
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $end_iteration
  } message]} {
    set pin_name ""
    if {[file exists $log_file]} {
      set channel [open $log_file]
      foreach line [split [read $channel] \n] {
        regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
      }
      close $channel
    }
    if {[incr attempts] > 5 || $pin_name eq ""} {
      error "detailed route: $message"
    }
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} {
      error "detailed route: $message, and no instance for $pin_name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "detailed route: $pin_name had no access point; the nets of [$inst getName] are routed again"
  }
  set violations 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  return $violations
}
