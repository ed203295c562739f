# DEF of the placed design, for the layout picture
source flow/aisle_demod/setup.tcl
source flow/lib/stage.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef [kit_macro_lefs] {
  read_lef $lef
}
load_stage 3_place
write_def $build_dir/3_place.def
