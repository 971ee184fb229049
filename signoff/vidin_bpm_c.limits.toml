# Vidin-BPM, compact die of the low-power release at 117.5 MHz, chip level: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# planned size 32,000 cells; ceiling at twice that
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# 2% of 1.2 V at 1.25 times the peak workload power; static drop scales with current
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.5

# scan shift at 25 MHz, each domain on its own clock pad
[[timing.clock]]
name = ["core_clk", "adc_clk", "dn_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# core clock, 117.5 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.5106
uncertainty_ns = [0.05, 0.2553]

# upstream forwarded clock, half the core clock
[[timing.clock]]
name = "up_clk"
modes = ["func", "bist"]
period_ns = 17.0212
uncertainty_ns = [0.05, 0.5106]

# ADC data clock, 47 MHz, double data rate
[[timing.clock]]
name = "adc_clk"
modes = ["func", "bist"]
period_ns = 21.2766
uncertainty_ns = [0.05, 0.6383]

# downstream link clock, 50 MHz
[[timing.clock]]
name = "dn_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# ADC buses, per edge, at the pins
[[timing.port]]
name = ["adca_*", "adcb_*"]
modes = ["func", "bist"]
input_ns = [1.0, 4.8]
both_edges = true
against = "pin"

# revolution marker and post-mortem trigger, in the ADC domain
[[timing.port]]
name = ["rev_marker", "pm_trig"]
modes = ["func", "bist"]
input_ns = [1.0, 10.0]
against = "pin"

# downstream link
[[timing.port]]
name = "dn_d*"
modes = ["func", "bist"]
input_ns = [1.0, 9.0]
against = "pin"

# upstream link, against its forwarded clock
[[timing.port]]
name = "up_*"
modes = ["func", "bist"]
output_ns = [-1.0, 6.8]
against = "pin"
load_ff = 5000

# tester budget in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [-1.0, 10.0]
against = "pin"
load_ff = 5000

# one record per turn: 110 core cycles at 44 samples per turn
[[goal]]
figure = "bench_record_cycles"
max = 110.5

# revolution marker to the first upstream word of that turn's record
[[goal]]
figure = "bench_max_latency_cycles"
max = 120

# the compact die: 2,520 um square at most, about 67.5% core utilization
[[goal]]
figure = "die_area_um2"
max = 6350400

# power over the stretch of the peak workload in which all channels run, both
# buffers write, the tune estimator runs and turn records stream, as for 1.0
[power]
workload = "test=workload,cases=cases"
mode = "func"
from_ns = "overlap_start_ns"
to_ns = "overlap_end_ns"

# the low-power release takes 47.68 mW over that window, 7.13 mW of it in the pads
[[goal]]
figure = "power_mw"
max = 50.0
