# Synthesis of gt_top for the ECP5, driven by the Makefile through TOP, RTL and OUT
yosys -import

set top $::env(TOP)
set rtl $::env(RTL)
set out $::env(OUT)
set cells /usr/local/share/yosys/ecp5/cells_bb.v

# Vendor primitives come in as black boxes from the Yosys cell library, so
# their parameters survive into the netlist for nextpnr.
read_slang -v $cells -v scripts/ccu2c_box.sv -v scripts/lut4_box.sv -v scripts/dp16kd_box.sv --empty-blackboxes {*}$rtl --top $top

synth_ecp5 -top $top -nowidelut -json $out.json
tee -o $out.stat stat -width
