kind = "block"
kit = "asap7"
cells = 60000                  # twice the planned 30,000 of one bank

[limits]
ir_drop_pct = 1.0              # the bank's share of the 3% budget; the top grid has 2%

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.690
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_64x28 = 0.5
macro_mw.fakeram7_64x21 = 0.4

[[goal]]
figure = "die_area_um2"        # the outline fixed at RTL freeze: 143.424 x 99.36 um
max = 14251
