# Pair engine out of context, run 5: tables registered in the block RAM

The whole design does not route, and the engines hold about 40% of its
estimated wire. Three changes took flip-flops out of the lane without
moving any result to another cycle (`d1dbcc2`):

- The two lookup tables of a lane pair are DP16KD instances with
  `REGMODE_A` and `REGMODE_B` set to `OUTREG`, so stage 3 sits inside the
  block and `tc_3` and `td_3` are gone. Yosys never sets the output
  register, so `engine_rom` instantiates the primitive with INITVAL
  parameters that `model/gtmodel/gen_rtl.py` writes into
  `rtl/gen/lane_tables_pkg.sv`.
- With the block's clock-to-output at 0.86 ns instead of 4.85 ns, the
  exponent compare, the select and the shift of the smaller mantissa fit in
  stage 4, which removes `big_5`, `small_5` and `pm_5`. A hit register at
  stage 9 keeps the pass matrix, the mask writes and the condition on their
  old cycles, and the delay line is read three cycles after it is written.
- In ΔR² mode `pm_4` carries |Δη|, and the second multiplier squares
  `pm_4`, which removes `ve_4`, `ve_5` and one multiplier operand select.

The engine unit test gives byte-identical logs (pass rows, conditions, mask
writes with their cycles and register answers) before and after on seeds
1 to 3, and the top-level smoke cases keep `L` at 78.

## Figures

One engine, `make -f tests/unit/engine/Makefile ooc RUN=5`, synthesized
with `synth_ecp5 -nowidelut`, placed with the static placer on seed 1 at
93 MHz.

| Figure | Before (`70e0c2d`) | Run 5 (`d1dbcc2`) |
|---|---|---|
| TRELLIS_FF | 6,669 | 5,360 |
| LUT4 | 5,477 | 5,446 |
| CCU2C | 1,201 | 1,201 |
| DP16KD | 24 | 24 |
| Fmax after routing, seed 1 | 110.1 MHz (run 4) | 104.77 MHz |

```
Info: 	          TRELLIS_FF:    5360/  83640     6%
Info: 	        TRELLIS_COMB:    8802/  83640    10%
Info: Max frequency for clock 'clk': 104.77 MHz (PASS at 93.00 MHz)
Info: 2.89 ns logic, 6.66 ns routing
```

The worst path runs from the table block output of lane 0 (`DOA17`)
through the exponent compare and the shift into `small_4`, 9.55 ns of which
6.66 ns is routing. The engine keeps 12% over the 93 MHz unit target.

![Placement of the engine alone, run 5](engine-ooc-5.png)

Only seed 1 was run. The whole design (run 9) takes the same RTL.
