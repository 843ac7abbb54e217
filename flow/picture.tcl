# ------------------------------------------------------------------
# picture.tcl   Layout picture of a stage's DEF
# ------------------------------------------------------------------

foreach lef [concat $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEF) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)
save_image -resolution $::env(FLOW_PICTURE_SCALE) $::env(FLOW_PICTURE)
