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
set stage 3_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
load_stage $stage
write_def $build_dir/$stage.def
