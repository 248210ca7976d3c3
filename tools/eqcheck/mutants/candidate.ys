# Mutated copy as Yosys gate cells, the candidate of a mutant's equivalence job
read_liberty -lib {STDCELL_LIB}
read_liberty -lib {SLICE_SRAM_LIB}
read_liberty -lib {TOP_SRAM_LIB}
read_verilog -sv -defer {SOURCES}
hierarchy -top {TOP}
proc
flatten
memory -nomap
memory_map

# Give every undefined bit a value, which the candidate may choose
opt_expr -mux_undef
setundef -zero
opt_clean
techmap
opt_expr -mux_undef
setundef -zero
opt_clean
write_verilog -noexpr -noattr {OUT}
