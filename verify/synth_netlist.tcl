yosys -import

set files $::env(FILES)
set out $::env(OUT)

read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_slang -D SYNTHESIS -v /usr/local/share/yosys/ecp5/cells_bb.v --top fpga_top {*}$files

synth_ecp5 -top fpga_top -nowidelut -json $out/fpga_top.json
tee -o $out/utilization.txt stat -width
