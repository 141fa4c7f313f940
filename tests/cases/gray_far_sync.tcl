# Layout with one far synchronizer stage

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT)
set block [ord::get_db_block]

# Move the first stage of lane 0 write pointer bit 1 to the west core edge
set moved 0
foreach inst [$block getInsts] {
  if {[regexp {^u_lane0\.u_buffer\.u_write_sync\.stage\W*1\W*\$} [$inst getName]]} {
    set location [$inst getLocation]
    $inst setLocation [[$block getCoreArea] xMin] [lindex $location 1]
    puts "gray_far_sync: moved [$inst getName] from x [lindex $location 0] to the west edge"
    incr moved
  }
}
if {$moved != 1} {
  puts "gray_far_sync: found $moved stages, 1 expected"
  exit 1
}
write_def $::env(BAD_LAYOUT)
