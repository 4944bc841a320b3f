rtl/prbx_pkg.sv
rtl/prbx_icg.sv
rtl/prbx_sync.sv
rtl/prbx_ram_256x256.sv
rtl/prbx_reader.sv
rtl/prbx_weight_loader.sv
rtl/prbx_cdc_fifo.sv
rtl/prbx_crossing_reset.sv
rtl/prbx_strobe_sync.sv
rtl/prbx_expander.sv
rtl/prbx_east_out.sv
models/asap7_cells.sv
models/fakeram7_256x256.v
tests/unit/prbx_readside_tb.sv
