read_db $env(DATABASE)

# second memory moved onto the first
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
set moved [lindex $memories 1]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[lindex $memories 0] getLocation]
write_db $env(OUT)
