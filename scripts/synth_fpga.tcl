yosys -import

set files $::env(FILES)
set out $::env(OUT)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "fpga_top"}]

read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_slang -D SYNTHESIS -v /usr/local/share/yosys/ecp5/cells_bb.v --top $top {*}$files

synth_ecp5 -top $top -nowidelut -abc9 -json $out/$top.json
tee -o $out/utilization.txt stat -width
