# Flow settings

# Design
set design rabaul_hdm
set threads 6

# Outline
set utilization 0.46
set aspect_ratio 1.25
set core_margin 1.08
set min_row_width 14.0

# Growth of the utilization allowed through repair
set utilization_growth 0.10

# SRAM columns west to east. Pins face east in R180 and west in R0, and
# R180 also puts the read data at the top.
set sram_master fakeram_256x128
set sram_columns {lane0 R180 lane1 R0 hist_x R180 hist_y R0 lane2 R180 lane3 R0}

# SRAM keep-outs in microns, wider on the pin edge for the pin escape
set halo_pin_side 2.16
set halo_back_side 0.0
set halo_end 1.08

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set supply_layers {M8 M9}

# Threshold flavours, base first
set vt_flavours {L SL}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid. The strap width sets the width of the M5 pads in each stack,
# which must be an odd multiple of the 24 nm minimum (19 here).
set strap_layer M9
set strap_width 0.456

# Clock tree buffers, and the drivers of the SRAM clock pins
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sram_clock_cells {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Scan
set scan_chains 8
set lockup_master DLLx1_ASAP7_75t_L
set scan_buffer BUFx4_ASAP7_75t_L
set scan_fanout 24

# Placement
set place_density 0.62

# Settings of a speed grade, over those above
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    source $::env(FLOW_GRADE)
}
