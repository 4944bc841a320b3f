rtl/prbx_pkg.sv
rtl/prbx_regs.sv
rtl/prbx_response.sv
tests/unit/prbx_regs_tb.sv
