tests/cases/macro_gate/prbx_icg.sv
rtl/prbx_ram_256x256.sv
rtl/prbx_regfile_64x64.sv
models/asap7_cells.sv
models/fakeram7_256x256.v
models/fakeregfile_64x64.v
tests/unit/prbx_macro_gate_tb.sv
