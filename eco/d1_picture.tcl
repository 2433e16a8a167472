# D1's top: the spares that D1 used in one colour, the spares left in another, over the placement with the
# wires hidden. A second picture shows the patch's part of the north strip with its new nets.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(PICTURE_DEF)

gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set used $::env(D1_USED)
if {![llength $used]} { error "no used spare named" }
foreach name $used { select -type Inst -name $name -highlight 0 }
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && $name ni $used} { select -type Inst -name $name -highlight 1 }
}
foreach net {d1_status_word_n d1_status_read d1_rdata_d_2} { select -type Net -name $net -highlight 0 }
gui::clear_selections
save_image -width 1600 -area $::env(PICTURE_AREA) $::env(PICTURE_ZOOM)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
save_image -width 1600 -area [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($v) / $dbu} }] \
  $::env(PICTURE_FILE)
exit
