# written by eco/reset/eco.tcl (build/reset/pnr/frozen_except.toml); make checks that this copy equals it
[frozen]
except = [
  # added: lane unit reset, rst_rx0_n and rst_fab_n
  "u_clocks/eco_lane_unit_reset0",
  # added: lane unit reset synchronizer
  "u_clocks/eco_lane_reset_stage0",
  "u_clocks/eco_lane_reset_stage1",
  "u_clocks/u_rx0_lane_reset.stage1_n$_DFF_PN0_",
  "u_clocks/u_rx0_lane_reset.stage2_n$_DFF_PN0_",
  "u_clocks/u_rx1_lane_reset.stage1_n$_DFF_PN0_",
  "u_clocks/u_rx1_lane_reset.stage2_n$_DFF_PN0_",
  # added: lane unit reset tree
  "u_clocks/eco_lane_rst_driver0_0",
  "u_clocks/eco_lane_rst_driver0_1",
  "u_clocks/eco_lane_rst_driver1_0",
  "u_clocks/eco_lane_rst_driver1_1",
  # added: lane unit reset, rst_rx1_n and rst_fab_n
  "u_clocks/eco_lane_unit_reset1",
  # added: marker report held while the FIFO's write side is in reset
  "eco_marker_report_0_0",
  "eco_marker_report_0_1",
  "eco_marker_report_1_0",
  "eco_marker_report_1_1",
  # added: mac_subport cleared with mac_valid
  "eco_mac_subport_gate",
  # removed: gate or buffer left without loads
  "_103785_",
  # reconnected: reset of the lane unit, from rst_rx0_n and rst_fab_n
  "_129046_",
  "_129049_",
  "_129050_",
  "_129117_",
  "_130593_",
  "_130595_",
  "_130596_",
  "_130608_",
  "_130610_",
  "_130720_",
  "_131667_",
  "_144460_",
  "_145583_",
  "_145743_",
  "_145756_",
  "_145759_",
  "_146782_",
  "_157356_",
  "_157359_",
  "_158983_",
  "_158999_",
  "_159002_",
  "_159003_",
  "_159005_",
  "_159009_",
  "_165867_",
  # reconnected: reset of the lane unit, from rst_rx1_n and rst_fab_n
  "_129866_",
  "_129930_",
  "_129932_",
  "_129933_",
  "_129935_",
  "_129937_",
  "_129938_",
  "_129964_",
  "_129965_",
  "_131457_",
  "_134409_",
  "_146579_",
  "_146622_",
  "_148495_",
  "_160312_",
  "_160315_",
  "_165888_",
  "_165911_",
  "_165915_",
  "_165918_",
  "_165940_",
  "_166257_",
  "_166269_",
  "_166272_",
  "_166273_",
  "_169983_",
  "_170154_",
  # reconnected: report of a marker word, held while rx_rst[0] is asserted
  "_158989_",
  "_165855_",
  "rebuffer3618",
  # reconnected: report of a marker word, held while rx_rst[1] is asserted
  "_165930_",
  "_169960_",
  # reconnected: toggle path left out of the core reset
  "_146657_",
  "_146658_",
  "_146659_",
  "_146725_",
  "_146726_",
  "_146729_",
  "_146730_",
  "_146731_",
  "_146732_",
  "_158159_",
  "_158162_",
  "_158163_",
  # reconnected: next state with the read-side reset
  "u_mac_fifo.mac_subport$_DFF_P_",
  # renamed to the synthesized name of a register without reset
  "u_deskew.g_sync[0].u_sync.sync_out[0]$_DFF_P_",
  "u_deskew.g_sync[0].u_sync.sync_out[0]$_SDFF_PP0_",
  "u_deskew.g_sync[0].u_sync.sync_out[1]$_DFF_P_",
  "u_deskew.g_sync[0].u_sync.sync_out[1]$_SDFF_PP0_",
  "u_deskew.g_sync[1].u_sync.sync_out[0]$_DFF_P_",
  "u_deskew.g_sync[1].u_sync.sync_out[0]$_SDFF_PP0_",
  "u_deskew.g_sync[1].u_sync.sync_out[1]$_DFF_P_",
  "u_deskew.g_sync[1].u_sync.sync_out[1]$_SDFF_PP0_",
  "u_deskew.toggle_seen[0]$_DFF_P_",
  "u_deskew.toggle_seen[0]$_SDFF_PP0_",
  "u_deskew.toggle_seen[1]$_DFF_P_",
  "u_deskew.toggle_seen[1]$_SDFF_PP0_",
  "u_deskew.toggle_seen[2]$_DFF_P_",
  "u_deskew.toggle_seen[2]$_SDFF_PP0_",
  "u_deskew.toggle_seen[3]$_DFF_P_",
  "u_deskew.toggle_seen[3]$_SDFF_PP0_",
  # reads a renamed register
  "_105348_",
  "_105583_",
  "_105814_",
  "_105824_",
  "_146658_",
  "_146729_",
  "_146730_",
  "_158162_",
  "hold14908",
  "hold16366",
  "hold16640",
  "u_deskew.report_ptr[0][7]$_DFFE_PP_",
  "u_lane_fifo0.u_regfile.rd_data[41]$_DFF_P_",
  "u_lane_fifo1.u_wr_gray_sync.stage1[0]$_DFF_P_",
  "u_lane_fifo2.rd_ptr[2]$_DFFE_PP_",
  "u_lane_fifo3.u_wr_gray_sync.stage1[5]$_DFF_P_",
]
