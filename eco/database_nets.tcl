read_db $::env(ECO_START_DIR)/6_final.odb
set stream [open $::env(ECO_NETS) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getFirstOutput] ne "NULL"} {
    puts $stream [$net getName]
  }
}
close $stream
