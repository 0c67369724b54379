read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(DEF)

# Cells and macros, with the nets that revision 2 made highlighted over them, and the spare cells
# that it uses beside the clusters that it leaves tied off.
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name "spare_*" -highlight 3
    foreach name $::env(USED) { select -type Inst -name $name -highlight 1 }
    select -type Net -name "metal_*" -highlight 0
    save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
}
gui::show $view false
