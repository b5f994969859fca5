rtl/reset_sync.v
rtl/clock_reset.v
rtl/crossing_timer.v
rtl/control_regs.v
rtl/bus_mux.v
rtl/jtag_bridge.v
rtl/lane_search.v
rtl/lane_trainer.v
rtl/lane_rx.v
rtl/lane_sclk_phase.v
rtl/lane_bridge.v
rtl/lane_slots.v
rtl/lane_counters.v
rtl/lane_frontend.v
rtl/triad_image.v
rtl/pattern_tree.v
rtl/pattern_array.v
rtl/candidate_select.v
rtl/lookup.v
rtl/primitive_out.v
rtl/tmb_top.v
