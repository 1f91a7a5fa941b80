# A copy of a database whose vias carry the platform's resistance, so that
# extraction from it reads them as sign-off does. The flow's extraction
# leaves them at 0. The values are the set_layer_rc -via figures, in ohms.
source $::env(FLOW_ROOT)/flow/level.tcl

read_db $::env(FLOW_DB)
set channel [open $platform_dir/setRC.tcl]
set vias 0
foreach {match layer resistance} [regexp -all -inline -line \
  {^set_layer_rc -via (V\d+) -resistance (\S+)} [read $channel]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
  incr vias
}
close $channel
if {$vias == 0} {
  error "no via resistance in $platform_dir/setRC.tcl"
}
puts "$vias via layers given their resistance"
write_db $::env(FLOW_DB_OUT)
