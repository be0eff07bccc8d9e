model/fakeram_256x64.v
tb/cells/AO22x1_ASAP7_75t_R.v
tb/cells/ICGx1_ASAP7_75t_R.v
rtl/dca_affinity_table.v
rtl/dca_affinity_update.v
rtl/dca_clock_gate.v
rtl/dca_config.v
rtl/dca_control.v
rtl/dca_crossbar.v
rtl/dca_event_counter.v
rtl/dca_first_one.v
rtl/dca_first_two.v
rtl/dca_hit_queue.v
rtl/dca_init_sweep.v
rtl/dca_learner.v
rtl/dca_port_front.v
rtl/dca_reset_sync.v
rtl/dca_ring_node.v
rtl/dca_slice_map.v
rtl/dca_sram.v
rtl/dca_sync.v
rtl/dca_tracker.v
rtl/urchin_dca.v
model/dca_ref.sv
tb/urchin_dca_tb.sv
