# expect: pin noc_ar_valid is on the east edge
set die [[ord::get_db_block] getDieArea]
set x [ord::dbu_to_microns [$die xMax]]
set y [expr {[ord::dbu_to_microns [$die yMax]] / 2}]
place_pin -pin_name noc_ar_valid -layer M4 -location [list $x $y] -pin_size {0.2 0.024} -force_to_die_boundary
