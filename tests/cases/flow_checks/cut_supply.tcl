source $::env(FLOW_DIR)/common.tcl
read_db $::env(IN_DIR)/placed.odb

# The first standard cell with a plain name loses the net of its VDD pin.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set pin [$inst findITerm VDD]
  if {![[$inst getMaster] isBlock] && [regexp {^[A-Za-z0-9_]+$} $name] && $pin ne "NULL"} {
    $pin disconnect
    break
  }
}
set out [open $::env(OUT_DIR)/cut_instance.txt w]
puts $out $name
close $out

write_db $::env(OUT_DIR)/placed.odb
