# Saar-CPR top level, 1.4 GHz grade: the specification's targets with the core clock at 1.4 GHz
kind = "block"
kit = "asap7"
cells = 50000                  # twice the top level's own estimate of 25,000 synthesized cells, tiles excluded

[limits]
ir_drop_pct = 2.2              # the top's share of 3% per rail; the tile holds the other 0.8%

[routing]
top_layer = "M7"               # signals up to M7 at the top
top_supply_layer = "M9"        # M8 and M9 carry supply only

[power]
macro_mw = { fakeregfile_128x64 = 1.5, fakeram7_128x64 = 1.5 }

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7143             # 1.4 GHz
uncertainty_ns = [0.008, 0.022]

# APB clock
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0                # 200 MHz
uncertainty_ns = [0.008, 0.022]

# Scan shift
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.008, 0.022]

# Input stream, south edge
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

# Output stream, north edge
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.370]

# APB
[[timing.port]]
name = ["p*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan ports, where the functional constraints time them
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
optional = true

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads
[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput of the sustained full-load run, 16 symbols a cycle per lane at three lanes
[[goal]]
figure = "bench_symbols_per_cycle"
min = 48

# Outline at the second RTL freeze: tiles at 70% and the top's cells at 62% of the area left to them
[[goal]]
figure = "die_area_um2"
max = 65005
