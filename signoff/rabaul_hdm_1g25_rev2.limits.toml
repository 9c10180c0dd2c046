# Rabaul-HDM demapper slice, metal revision 2 of the tape-out base of the
# 1.25 GHz speed grade: the specification's sign-off limits with the compute
# clock at 800 ps, as for the grade and its base. Port budgets, function but
# for the revision's reset rule, outline, layers, supply and scan are those
# of the 1.0625 GHz block.
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 48,000 placed cells
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static drop is judged with each SRAM drawing the specification's 4 mW at
# 1.0625 GHz scaled with the clock to 1.25 GHz: 4.0 x 1.25 / 1.0625 = 4.71 mW
[power]
macro_mw = { fakeram_256x128 = 4.71 }

# Compute clock, 1.25 GHz at SS 0.63 V 100 C, with the 1.0625 GHz block's
# uncertainty
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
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

# Samples and decisions from carrier recovery: the specification's 612 ps,
# kept in picoseconds, which is more than 65% of the faster period
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.612]

# LLRs to the FEC decoder: the specification's 376 ps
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

# Throughput: LLRs out per valid input cycle, from the workload run
[[goal]]
figure = "bench_llrs_per_cycle"
min = 16

# Latency: cycles from a sample to its LLRs, over every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 9

# The outline of the 1.0625 GHz block: die 159.462 x 127.980 um, a 5:4
# rectangle, so that the speed grade drops into the same place in the chip
[[goal]]
figure = "die_area_um2"
min = 20407.0
max = 20409.0
