rtl/sync_cell.v
rtl/clock_gate.v
rtl/reset_sync.v
rtl/ahb_regs.v
rtl/cfg_cdc.v
rtl/cfg_pipe.v
rtl/link_pipe.v
rtl/rr_arbiter.v
rtl/vc_fifo.v
rtl/route_compute.v
rtl/input_unit.v
rtl/vc_allocator.v
rtl/switch_allocator.v
rtl/crossbar.v
rtl/output_unit.v
rtl/throttle_table.v
rtl/local_unit.v
rtl/noc_tile.v
rtl/noc_row.v
tb/row_icg_cell.sv
tb/noc_model_pkg.sv
tb/row_bench_pkg.sv
tb/row_tb.sv
