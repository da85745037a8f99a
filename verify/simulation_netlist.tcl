yosys -import

set out $::env(OUT)

read_json $out/fpga_top.json

# Verilator rejects the tristate handling in the yosys model of TRELLIS_IO, so
# the bidirectional pads are renamed to a plain model of the same pad.
chtype -set bidirectional_pad t:TRELLIS_IO r:DIR=BIDIR
setparam -unset DIR t:bidirectional_pad
select -assert-none t:TRELLIS_IO

write_verilog -noattr $out/fpga_top_netlist.v
