set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(DEF)

# Cells, macros and pins only: the grid would hide the placement.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true

# Registers by unit: receive, transmit, correlator, controller and packet side.
set groups {
  {u_rx_* g_rx_tap*}
  {u_tx_* g_tx_tap*}
  {g_bank* u_corr_shift*}
  {u_place_ctrl*}
  {u_pkt_port* u_cfg_regs* u_*_handshake*}
}
foreach patterns $groups color {0 1 2 3 4} {
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $color
  }
}

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution $::env(RESOLUTION) $::env(IMAGE)
