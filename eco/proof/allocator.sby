[tasks]
equal
no_contract
next_scaled

[options]
equal: mode prove
equal: depth 2
no_contract: mode bmc
no_contract: depth 12
next_scaled: mode bmc
next_scaled: depth 12
timeout 300

[engines]
smtbmc z3

[script]
equal: read_slang --ignore-assertions tulip_fbc_pkg.sv tulip_allocator.sv tulip_allocator_mutant.sv spend_memory_cut.sv allocator_miter.sv --top allocator_miter
no_contract: read_slang --ignore-assertions tulip_fbc_pkg.sv tulip_allocator.sv tulip_allocator_mutant.sv spend_memory_cut.sv allocator_miter.sv --top allocator_miter
next_scaled: read_slang --ignore-assertions tulip_fbc_pkg.sv tulip_allocator.sv tulip_allocator_next_scaled.sv spend_memory_cut.sv allocator_miter.sv --top allocator_miter
equal: read_verilog -formal -sv allocator_proof.sv
no_contract: read_verilog -formal -sv -DFREE_FIRST_TAKE -DOUTPUTS_ONLY allocator_proof.sv
next_scaled: read_verilog -formal -sv -DOUTPUTS_ONLY allocator_proof.sv
hierarchy -top allocator_proof
proc
flatten
setundef -undriven -anyseq
prep -top allocator_proof

[files]
tulip_fbc_pkg.sv
tulip_allocator.sv
equal: tulip_allocator_mutant.sv
no_contract: tulip_allocator_mutant.sv
next_scaled: tulip_allocator_next_scaled.sv
spend_memory_cut.sv
allocator_miter.sv
allocator_proof.sv
