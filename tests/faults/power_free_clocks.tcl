# Every clock pin toggles twice in each core clock period, as if no clock gate ever closed.
set_power_activity -pins [get_pins -hier -filter "is_clock" *] -activity 2.0 -duty 0.5 -clock clk
