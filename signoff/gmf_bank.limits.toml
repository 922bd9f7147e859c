# gmf_bank: one bank partition, placed eight times in foremast_gmf
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram_256x64 = 3.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Outline at RTL freeze, from 62% partition utilisation (142.128 x 172.8 um)
[[goal]]
figure = "die_area_um2"
max = 24560
