# E0's lane: the SRAM clock gates in one colour and their macros' leaf buffers in another, over the placement
# with the wires hidden. The zoom adds the gated clock nets.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] { read_lef $lef }
read_def $::env(PICTURE_DEF)

gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name *u_gate.u_icg -highlight 0
select -type Inst -name sram_clock_buffer* -highlight 1
gui::clear_selections
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
save_image -width 1400 -area [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($v) / $dbu} }] \
  $::env(PICTURE_FILE)
select -type Net -name *gated_clk -highlight 2
gui::clear_selections
save_image -width 1400 -area $::env(PICTURE_AREA) $::env(PICTURE_ZOOM)
exit
