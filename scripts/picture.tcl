read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells and macros, without the grid, tracks and fill that hide them at this scale
set options {}
foreach {control visible} {
  Nets/Power false
  Nets/Ground false
  Tracks/Pref false
  Tracks/Non\ Pref false
  Instances/Physical/* false
  Misc/Instances/Pins false
} {
  lappend options -display_option [list $control $visible]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(PNG_FILE)
