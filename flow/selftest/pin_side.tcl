# Bad settings for the floorplan check: the first pin group on the wrong edge
set edges {north south west east}
set edge [lindex $pin_groups 0 0]
lset pin_groups 0 0 [lindex $edges [expr {([lsearch -exact $edges $edge] + 1) % 4}]]
