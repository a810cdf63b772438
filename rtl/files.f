rtl/bcid_sync.v
rtl/bcid_reset_sync.v
rtl/bcid_clock_gate.v
rtl/bcid_hist_ram.v
rtl/bcid_history_ram.v
rtl/bcid_regfile.v
rtl/bcid_lane_config.v
rtl/bcid_channel_state.v
rtl/bcid_ratio.v
rtl/bcid_lane.v
rtl/bcid_init.v
rtl/bcid_hist.v
rtl/bcid_select.v
rtl/bcid_regport.v
rtl/bcid_core_regs.v
rtl/bcid.v
