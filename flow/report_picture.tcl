# Picture of the routed design, supply wires and rows left out
# Usage: openroad -exit report_picture.tcl with DATABASE and PICTURE in the environment.
read_db $::env(DATABASE)
set options {}
foreach control {Nets/Power Nets/Ground Rows/CoreSite Misc/Instances/Names Misc/Instances/Pins} {
  lappend options -display_option [list $control false]
}
save_image -width 700 {*}$options $::env(PICTURE)
