# Partition SDC for its timing views, read without its port drivers.
# write_timing_model adds an input's driving cell to every arc from that
# port, the clock port included, so the top would see each driver twice.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

set status [catch {
  foreach sdc_file $::env(FLOW_SDC) {
    uplevel #0 [list source $sdc_file]
  }
} message]

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
if {$status} {
  error "reading $::env(FLOW_SDC): $message"
}
