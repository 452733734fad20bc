+incdir+tb
rtl/digest_pkg.sv
rtl/cdc_sync.sv
rtl/clock_gate.sv
rtl/ram_256x128.sv
rtl/regfile_128x64.sv
rtl/ring_station.sv
rtl/lane_buffer.sv
rtl/lane_align.sv
rtl/lane_hash.sv
rtl/lane_counts.sv
rtl/lane_context.sv
rtl/lane_state.sv
rtl/lane_quartile.sv
rtl/lane_record.sv
rtl/digest_lane.sv
rtl/reset_sync.sv
rtl/cluster_ingress.sv
rtl/spine_station.sv
rtl/cluster_egress.sv
rtl/digest_cluster.sv
rtl/sim/fakeram_256x128.sv
rtl/sim/fakeregfile_128x64.sv
tb/cluster_tb.sv
