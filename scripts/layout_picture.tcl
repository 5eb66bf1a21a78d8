# Pictures of a placed level from its DEF: cells, macros, pins and blockages without the
# supply rails, and the placement density and estimated congestion beside the reports

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set plain {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2} {
  lappend plain -display_option [list $control false]
}
save_image -width 450 {*}$plain $::env(LAYOUT_PICTURE)

set maps [list density "Heat Maps/Placement Density" congestion "Heat Maps/Estimated Congestion (RUDY)"]
foreach {name control} $maps {
  save_image -width 450 {*}$plain -display_option [list $control true] $::env(REPORTS_DIR)/3_place_$name.png
}
