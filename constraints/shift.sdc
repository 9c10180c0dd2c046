# Scan shift mode

# Clocks
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports ahb_hclk]
set_clock_uncertainty -setup 75 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# The tester holds scan_en and test_mode high while it shifts, so every flop
# takes its scan input, every clock gate is open and rst_n drives the reset.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
set port_budget [expr {0.4 * $shift_period}]

# Ports on the compute clock
set compute_inputs [get_ports {rst_n scan_en test_mode scan_in[*] smp_valid smp_data[*] smp_dec[*]}]
set compute_outputs [get_ports {scan_out[*] llr_valid llr_data[*]}]
set_input_delay {*}$at_clk -max $port_budget $compute_inputs
set_input_delay {*}$at_clk -min 0 $compute_inputs
set_output_delay {*}$at_clk -max $port_budget $compute_outputs
set_output_delay {*}$at_clk -min 0 $compute_outputs

# Ports on the fabric clock
set bus_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$at_hclk -max $port_budget $bus_inputs
set_input_delay {*}$at_hclk -min 0 $bus_inputs
set_output_delay {*}$at_hclk -max $port_budget $bus_outputs
set_output_delay {*}$at_hclk -min 0 $bus_outputs

# The tester drives clk and ahb_hclk from its one clock, so both clocks
# share a waveform and every scan path between them is timed. A chain that
# starts on hclk passes to clk through a lockup latch that is open while
# hclk is low, which gives that step half a period of hold margin.

# Functional crossings
# The registers that the crossing scheme names send data between the
# domains, and scan_en deselects their capture while the chains shift. They
# keep the functional bound of three quarters of a destination period, and
# their hold is not checked because no flop captures them in this mode.
set fabric_launch [get_cells {u_bridge.reg_req* u_bridge.reg_addr* u_bridge.reg_wdata* u_bridge.reg_write*}]
set compute_launch [get_cells {u_regs.reg_ack* u_regs.reg_rdata* u_reset_sync.stage3*}]
set_max_delay -ignore_clock_latency [expr {0.75 * $shift_period}] -from $fabric_launch -to [get_clocks clk]
set_false_path -hold -from $fabric_launch -to [get_clocks clk]
set_max_delay -ignore_clock_latency [expr {0.75 * $shift_period}] -from $compute_launch -to [get_clocks hclk]
set_false_path -hold -from $compute_launch -to [get_clocks hclk]

# The fabric reset is asynchronous to clk and enters it through the
# register file's two-flop synchronizer. It keeps the functional bound
# after its input delay, and its hold to clk is not checked.
set_max_delay -ignore_clock_latency [expr {$port_budget + 0.75 * $shift_period}] -from [get_ports ahb_hresetn] -to [get_clocks clk]
set_false_path -hold -from [get_ports ahb_hresetn] -to [get_clocks clk]
