+define+TIMED_CELLS
+define+CORNER_FF
rtl/prbx_sync.sv
rtl/prbx_icg.sv
rtl/prbx_clock_mux.sv
rtl/prbx_occ.sv
tests/unit/prbx_occ_timed_cells.sv
tests/unit/prbx_occ_tb.sv
