# Synthesis of gt_top for the ECP5, driven by the Makefile through TOP, RTL and OUT
yosys -import

set top $::env(TOP)
set rtl $::env(RTL)
set out $::env(OUT)
set cells /usr/local/share/yosys/ecp5/cells_bb.v

# Vendor primitives come in as black boxes from the Yosys cell library, so
# their parameters survive into the netlist for nextpnr.
read_slang -v $cells -v scripts/ccu2c_box.sv -v scripts/lut4_box.sv -v scripts/dp16kd_box.sv --empty-blackboxes {*}$rtl --top $top

# A synchronous reset shared by fewer than eight flip-flops goes into their
# LUTs. The eight flip-flops of a logic tile share one LSR net, and the
# legaliser placed such flip-flops far from their loads.
synth_ecp5 -top $top -nowidelut -run begin:map_ffs
dfflegalize -minsrst 8 -cell {$_DFF_?_} 01 -cell {$_DFF_?P?_} r -cell {$_SDFF_?P?_} r -cell {$_DFFE_??_} 01 \
  -cell {$_DFFE_?P??_} r -cell {$_SDFFE_?P??_} r -cell {$_DLATCH_?_} x
synth_ecp5 -top $top -nowidelut -json $out.json -run map_ffs:
tee -o $out.stat stat -width
