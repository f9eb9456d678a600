# picture of a placed or routed level: openroad -exit -no_init scripts/layout_picture.tcl
# with DCR_DB (the database) and DCR_PNG (the picture), run with QT_QPA_PLATFORM=offscreen
read_db $::env(DCR_DB)

# the supply straps cover most of the die, so they are left out
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
save_image -resolution [expr {$width / 1000.0}] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(DCR_PNG)
