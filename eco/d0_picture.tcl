# D0's top: the change request's cells and clock leaf in one colour, the spare groups in another, over the
# placement with the wires hidden. A second picture shows the patch's part of the north strip.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(PICTURE_DEF)

gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach pattern {d0_* u_ecc_error* clkbuf_leaf_d0_clk} { select -type Inst -name $pattern -highlight 0 }
select -type Inst -name spare_* -highlight 1
gui::clear_selections
save_image -width 1600 -area $::env(PICTURE_AREA) $::env(PICTURE_ZOOM)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
save_image -width 1600 -area [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($v) / $dbu} }] \
  $::env(PICTURE_FILE)
exit
