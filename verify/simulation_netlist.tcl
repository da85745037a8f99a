yosys -import

set out $::env(OUT)
set top $::env(TOP)

read_json $out/$top.json

# Verilator rejects the tristate handling in the yosys model of TRELLIS_IO, so
# the bidirectional pads are renamed to a plain model of the same pad.
chtype -set bidirectional_pad t:TRELLIS_IO r:DIR=BIDIR
setparam -unset DIR t:bidirectional_pad
select -assert-none t:TRELLIS_IO

# The yosys cell library has DP16KD as an empty blackbox, whose outputs read as
# zero in Verilator, so the block rams are renamed to the model in netlist_cells.v.
chtype -set dp16kd_model t:DP16KD
select -assert-none t:DP16KD

write_verilog -noattr $out/${top}_netlist.v
