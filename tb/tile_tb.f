rtl/clock_gate.v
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
tb/tile_icg_cell.sv
tb/noc_model_pkg.sv
tb/tile_tb.sv
