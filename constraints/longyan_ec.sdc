# MODE

# Sign-off sets SIGNOFF_MODE for each mode. Flows that set nothing get func.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "longyan_ec.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# CLOCKS

set clk_period [expr {$shift ? 40.0 : 9.389}]
set aclk_period [expr {$shift ? 40.0 : 18.778}]

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]

set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# aclk is divided from clk outside the block, and its edges reach the pin 0 to
# 0.6 ns after the matching clk edge. The clocks are timed against each other
# at the earliest aclk, and the late case is added as uncertainty on the two
# checks that it makes worse. A source latency window would also charge
# 0.6 ns to every AXI port, whose partner runs on aclk itself.
set_clock_uncertainty -from aclk -to clk -setup [expr {0.28 + 0.6}]
set_clock_uncertainty -from clk -to aclk -hold [expr {0.05 + 0.6}]

# DERATES

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# TEST MODE

# Scan enable and scan mode are straps held by the tester in each mode.
set_case_analysis $shift [get_ports scan_en]
set_case_analysis $shift [get_ports scan_mode]

# PORT ELECTRICAL

# Every port, clocks included, sees a mid-size repeater of the chip's top
# level and about 40 um of wire beyond one more input.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DESIGN RULES

# The cells' own slew limit at the slow corner. The timer takes pin limits
# only from Liberty, so sign-off holds the SRAM address and mask pins to this
# one in place of their unmeetable 0.04 ns, and the layout holds them to
# 0.15 ns through its run-time copy of the SRAM views.
set_max_transition 1.5 [current_design]

# STREAM PORTS (clk)

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

set rx_inputs [get_ports {rx_data[*] rx_valid}]
set ref_inputs [get_ports {ref_data[*] ref_valid}]
set tx_outputs [get_ports {tx_data[*] tx_valid}]

if {$shift} {
    set port_delay [expr {0.25 * $clk_period}]
    set_input_delay {*}$clk_outside -max $port_delay [concat $rx_inputs $ref_inputs]
    set_output_delay {*}$clk_outside -max $port_delay $tx_outputs
} else {
    set_input_delay {*}$clk_outside -max 4.2 $rx_inputs
    set_input_delay {*}$clk_outside -max 4.7 $ref_inputs
    set_output_delay {*}$clk_outside -max 3.8 $tx_outputs
}
set_input_delay {*}$clk_outside -min 0.0 [concat $rx_inputs $ref_inputs]
set_output_delay {*}$clk_outside -min 0.0 $tx_outputs

# AXI4-LITE PORTS (aclk)

set aclk_outside [at_mean_arrival aclk]

set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set axi_delay [expr {$shift ? 0.25 * $aclk_period : 9.4}]

set_input_delay {*}$aclk_outside -max $axi_delay $axi_inputs
set_input_delay {*}$aclk_outside -min 0.0 $axi_inputs
set_output_delay {*}$aclk_outside -max $axi_delay $axi_outputs
set_output_delay {*}$aclk_outside -min 0.0 $axi_outputs

# SCAN PORTS

# Scan ports are timed against clk. A quarter of the period is left to the
# tester in shift, and the same share is their budget in func.
set scan_delay [expr {0.25 * $clk_period}]

set_input_delay {*}$clk_outside -max $scan_delay [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[*]}]

# RESETS

# rst_n and aresetn are asynchronous and enter their own two-stage
# synchronizers, or in shift mode the reset pins through the bypass. Bound
# them to one period of their domain's functional clock so that the reset
# reaches its synchronizer within one cycle.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 9.389
set_max_delay -ignore_clock_latency -from [get_ports aresetn] 18.778

# Assertion and release are both synchronized, so the pins carry no hold
# requirement.
set_false_path -hold -from [get_ports {rst_n aresetn}]
