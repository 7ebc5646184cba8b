# a placed database widened by one margin, on which the floorplan check must fail
read_db $::env(OUTLINE_INPUT)
set block [ord::get_db_block]
$block setDieArea [odb::Rect rect 0 0 [ord::microns_to_dbu 108.81] [ord::microns_to_dbu 413.37]]
write_db $::env(OUTLINE_OUTPUT)
