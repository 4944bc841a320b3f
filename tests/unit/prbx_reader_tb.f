rtl/prbx_pkg.sv
rtl/prbx_reader.sv
tests/unit/prbx_reader_tb.sv
