rtl/prbx_pkg.sv
rtl/prbx_icg.sv
rtl/prbx_regfile_64x64.sv
rtl/prbx_section_table.sv
models/asap7_cells.sv
models/fakeregfile_64x64.v
tests/unit/prbx_section_queue_tb.sv
