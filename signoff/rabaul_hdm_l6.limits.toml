# Rabaul-HDM six-lane derivative: the specification's sign-off limits at six
# lanes. Clock, uncertainty, port budgets, layers, supply and scan are those of
# the 1.0625 GHz block; throughput scales with the lane count.
kind = "block"
kit = "asap7"

# Ceiling: twice the derivative's planned 49,000 placed cells
cells = 98000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static drop is judged with each SRAM drawing 4 mW
[power]
macro_mw = { fakeram_256x128 = 4.0 }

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

# Latency: cycles from a sample to its LLRs, over every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 9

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
