[tasks]
first_take
first_take_reached
short_reset

[options]
first_take: mode prove
first_take: depth 8
first_take_reached: mode cover
first_take_reached: depth 24
short_reset: mode bmc
short_reset: depth 16
multiclock on
timeout 300

[engines]
smtbmc yices

[script]
read_slang --ignore-assertions tulip_fbc_pkg.sv tulip_clock_gate.sv clock_gate_cell.sv tulip_dec_parser.sv tulip_dec_output.sv parser_first_take.sv --top parser_first_take
first_take: read_verilog -formal -sv parser_proof.sv
first_take_reached: read_verilog -formal -sv parser_proof.sv
short_reset: read_verilog -formal -sv -DSHORT_RESET parser_proof.sv
prep -top parser_proof

[files]
tulip_fbc_pkg.sv
tulip_clock_gate.sv
clock_gate_cell.sv
tulip_dec_parser.sv
tulip_dec_output.sv
parser_first_take.sv
parser_proof.sv
