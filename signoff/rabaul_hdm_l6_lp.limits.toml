# Rabaul-HDM six-lane derivative, power recovery: the specification's
# sign-off limits of the six-lane derivative, with the latency fixed at its
# 8 cycles and a bound on the logic power drawn on the workload.
kind = "block"
kit = "asap7"

# Ceiling: twice the derivative's planned 49,000 placed cells
cells = 98000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static drop is judged with each SRAM drawing 4 mW. Power is taken in the
# functional mode at TT on the workload run, as for the six-lane derivative.
[power]
macro_mw = { fakeram_256x128 = 4.0 }
mode = "func"
corner = "TT"
workload = "+test=workload +period_ns=0.941"

# Compute clock, 1.0625 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Fabric clock, 400 MHz, asynchronous to compute
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift, 100 MHz on every clock input
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Samples and decisions from carrier recovery: 65% of the period
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.612]

# LLRs to the FEC decoder
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
output_ns = [0.0, 0.376]

# Configuration bus
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput: six lanes give 24 LLRs per valid input cycle, from the workload run
[[goal]]
figure = "bench_llrs_per_cycle"
min = 24

# Latency: 8 cycles from a sample to its LLRs in every run, as in the
# six-lane derivative, which the chip aligns to
[[goal]]
figure = "bench_max_latency_cycles"
max = 8

[[goal]]
figure = "bench_min_latency_cycles"
min = 8

# Outline width set by the SRAM row: eight 16.72 um columns and four 19.0 um
# streets on whole sites (209.79 um of core), with 1.08 um margins
[[goal]]
figure = "die_width_um"
min = 211.5
max = 212.5

# Die of the outline fixed at the RTL freeze: 211.95 x 123.66 um, the height
# from 46% starting utilization of the scan netlist with its spares
[[goal]]
figure = "die_area_um2"
min = 26209.0
max = 26210.5

# The whole workload run: its 27,245 cycles at 941 ps
[[goal]]
figure = "workload_ns"
min = 25600

# Logic power, everything but the SRAMs and their allowance: the six-lane
# derivative's 16.8 mW less at least 10%
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 15.1
