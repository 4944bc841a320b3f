rtl/prbx_sync.sv
rtl/prbx_reset_sync.sv
rtl/prbx_crossing_reset.sv
rtl/prbx_cdc_fifo.sv
tests/unit/prbx_crossing_tb.sv
