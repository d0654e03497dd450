# Out-of-context synthesis of the cut array
read_slang -v scripts/ccu2c_box.sv -v scripts/lut4_box.sv --empty-blackboxes rtl/gt_pkg.sv rtl/cut_chain.sv rtl/cut_unit.sv rtl/cut_array.sv --top cut_array
synth_ecp5 -top cut_array -nowidelut
