rtl/prbx_sync.sv
rtl/prbx_icg.sv
rtl/prbx_clock_mux.sv
rtl/prbx_occ.sv
models/asap7_cells.sv
tests/unit/prbx_occ_tb.sv
