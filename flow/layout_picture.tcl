set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(DEF)

# Cells, macros and the routed clock nets. Signal wires and the supply grid
# would cover the whole strip at this scale.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible false

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution $::env(RESOLUTION) $::env(IMAGE)
