# Picture of a placed level from its DEF: cells, macros, pins and blockages, without the supply rails

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set hidden {Nets/Power Nets/Ground Layers/M1 Layers/M2}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 700 {*}$options $::env(LAYOUT_PICTURE)
