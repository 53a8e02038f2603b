# Picture of a saved layout, drawn from its DEF
set dir $::env(RESULTS_DIR)
set stage [expr { [info exists ::env(STAGE)] ? $::env(STAGE) : "placed" }]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $dir/$stage.def

# Cells, macros and pins, about 2,000 pixels on the long side unless PICTURE_PIXELS says
# otherwise; the supply straps would hide them
set pixels [expr { [info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 2000 }]
set die [[ord::get_db_block] getDieArea]
set resolution [expr { max([$die dx], [$die dy]) / double($pixels) / [[ord::get_db_block] getDbUnitsPerMicron] }]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $dir/$stage.png
