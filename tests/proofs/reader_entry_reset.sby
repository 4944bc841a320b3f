[options]
mode prove
timeout 1200

[engines]
abc pdr

[script]
read_slang -D ENTRY_BELOW_SECTIONS prbx_pkg.sv prbx_reader.sv prbx_reader_mutant.sv prbx_reader_miter.sv --top prbx_reader_miter
prep -top prbx_reader_miter
memory_map
setundef -zero -init

[files]
prbx_pkg.sv
prbx_reader.sv
prbx_reader_mutant.sv
prbx_reader_miter.sv
