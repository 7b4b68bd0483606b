source [file dirname [info script]]/platform.tcl

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
set stage [env_or DRAW_STAGE 5_dplace]
read_def $results_dir/$stage.def

# PICTURES
set cells_only {}
foreach control {Layers/* Nets/*} {
  lappend cells_only -display_option [list $control false]
}
foreach control {Instances/* Blockages/*} {
  lappend cells_only -display_option [list $control true]
}
save_image -width 1400 {*}$cells_only $reports_dir/${stage}_placement.png
set everything {}
foreach control {Layers/* Nets/* Instances/*} {
  lappend everything -display_option [list $control true]
}
save_image -width 1400 {*}$everything $reports_dir/${stage}_layout.png
