# Saar-CPR tile, 1.4 GHz grade: hardened once and placed sixteen times
kind = "block"
kit = "asap7"
cells = 30000                  # twice one tile's own estimate of 15,000 synthesized cells

[limits]
ir_drop_pct = 0.8              # the tile's share of 3% per rail, from its M6 pins

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7143             # 1.4 GHz
uncertainty_ns = [0.008, 0.022]

# Scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.008, 0.022]
