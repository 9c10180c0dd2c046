# Functional mode, six-lane derivative

# Clocks
set clk_period 941
set hclk_period 2500
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports ahb_hclk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Scan and test controls are held inactive in functional operation, so the
# clock gates follow their enables and the reset comes from its synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its delays carry 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]

# Samples from carrier recovery
set samples [get_ports {smp_valid smp_data[*] smp_dec[*]}]
set_input_delay {*}$at_clk -max 612 $samples
set_input_delay {*}$at_clk -min 0 $samples

# LLRs to the decoder
set llrs [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$at_clk -max 376 $llrs
set_output_delay {*}$at_clk -min 0 $llrs

# Scan ports
set scan_budget [expr {0.4 * $clk_period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$at_clk -max $scan_budget $scan_inputs
set_input_delay {*}$at_clk -min 0 $scan_inputs
set_output_delay {*}$at_clk -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {scan_out[*]}]

# AHB-Lite slave, including ahb_hresetn, which AMBA releases on a rising edge of hclk
set bus_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$at_hclk -max 1000 $bus_inputs
set_input_delay {*}$at_hclk -min 0 $bus_inputs
set_output_delay {*}$at_hclk -max 1000 $bus_outputs
set_output_delay {*}$at_hclk -min 0 $bus_outputs

# rst_n is asynchronous and reaches only the first flop of the reset
# synchronizer. Its wire is bounded to half a compute period, and hold is
# left to the synchronizer.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {0.5 * $clk_period}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Every path between clk and hclk enters a two-flop synchronizer or carries
# data that is held while a synchronized request or acknowledge is up. The
# destination takes such data at the edge after its second synchronizer flop
# rises, so two of its own periods after the first flop caught the request or
# acknowledge, which is launched with the data or later. A bound of one
# destination period therefore leaves one more period for skew between the
# bits, for setup and for the clock latency that the bound ignores. Hold is
# left to the handshake.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency [expr {0.75 * $hclk_period}] -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# ahb_hresetn also enters the compute domain through a two-flop synchronizer,
# with the same bound. A bound from a port counts its input delay, so this one
# adds the 1000 ps bus budget.
set_max_delay -ignore_clock_latency [expr {1000 + $clk_period}] -from [get_ports ahb_hresetn] -to [get_clocks clk]
