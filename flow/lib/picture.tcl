foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# supply nets and taps would hide the cells
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 1200.0}] {*}$options $::env(PICTURE_FILE)
exit
