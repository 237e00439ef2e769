# Sign-off sets SIGNOFF_MODE to func, shift or bist. The layout flow leaves it unset, so it times the functional
# clocks with test_mode and scan_en free, and the shift paths get their hold repair there.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
set core_period 11.764
set byte_period 20.0
if {$mode eq "shift"} {
    set core_period 50.0
    set byte_period 50.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name byte_clk -period $byte_period [get_ports byte_clk]
create_clock -name jtag_tck -period 100.0 [get_ports jtag_tck]

# The pixel clock is forwarded, so its edges at the pad are the reference for the pixel outputs.
create_generated_clock -name pix_clk -source [get_ports core_clk] -divide_by 8 [get_ports pix_clk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODES
if {$mode in {func bist}} {
    # functional and BIST modes run with the scan muxes and test bypasses off
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # shift mode: test bypasses on and every scan mux on the chain input
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}
if {$mode eq "bist"} {
    # the memory BIST runs every macro from its BIST port at core_clk speed
    set_case_analysis 1 [get_pins -hierarchical */A_BIST_EN]
    set_case_analysis 1 [get_pins -hierarchical */B_BIST_EN]
}

# BOARD
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# BYTE BUS
set byte_ports [get_ports {byte_data[*] byte_valid}]
if {$mode eq "shift"} {
    set_input_delay -clock byte_clk -max 5.9 $byte_ports
    set_input_delay -clock byte_clk -min 0.0 $byte_ports
} else {
    set_input_delay -clock byte_clk -max 4.5 $byte_ports
    set_input_delay -clock byte_clk -min 1.0 $byte_ports
    set_input_delay -clock byte_clk -clock_fall -max 4.5 -add_delay $byte_ports
    set_input_delay -clock byte_clk -clock_fall -min 1.0 -add_delay $byte_ports
}

# PIXEL BUS
set pixel_data [get_ports {pix_data[*]}]
set pixel_sync [get_ports {pix_hsync pix_vsync pix_de}]
set_output_delay -clock pix_clk -max 19.0 $pixel_data
set_output_delay -clock pix_clk -min 0.0 $pixel_data
set_output_delay -clock pix_clk -clock_fall -max 19.0 -add_delay $pixel_data
set_output_delay -clock pix_clk -clock_fall -min 0.0 -add_delay $pixel_data
set_output_delay -clock pix_clk -max 19.0 $pixel_sync
set_output_delay -clock pix_clk -min 0.0 $pixel_sync

# Every pixel output register changes exactly two core cycles before the pix_clk edge it serves and holds for
# two cycles after it (testbench assertion on every pixel output), so setup counts from two core edges back and
# hold from two core edges on.
set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to [get_ports {pix_data[*] pix_hsync pix_vsync pix_de}]
set_multicycle_path -hold -start 3 -from [get_clocks core_clk] -to [get_ports {pix_data[*] pix_hsync pix_vsync pix_de}]

# OTHER CORE CLOCK PADS
set_output_delay -clock core_clk -max 5.9 [get_ports te]
set_output_delay -clock core_clk -min 0.0 [get_ports te]
set_input_delay -clock core_clk -max 5.9 [get_ports {rst_n test_mode scan_en}]
set_input_delay -clock core_clk -min 0.0 [get_ports {rst_n test_mode scan_en}]

# SCAN PORTS
# Chain 7 holds the byte_clk registers, the other chains the core_clk registers.
set_input_delay -clock core_clk -max 5.9 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock core_clk -max 5.9 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock byte_clk -max 5.9 [get_ports {scan_in[7]}]
set_input_delay -clock byte_clk -min 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock byte_clk -max 5.9 [get_ports {scan_out[7]}]
set_output_delay -clock byte_clk -min 0.0 [get_ports {scan_out[7]}]

# JTAG
set_input_delay -clock jtag_tck -max 50.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock jtag_tck -min 0.0 [get_ports {jtag_tms jtag_tdi}]

# The TAP reset also releases the falling-edge TDO register, so it must settle within the first half period.
set_input_delay -clock jtag_tck -max 5.9 [get_ports jtag_trst_n]
set_input_delay -clock jtag_tck -min 0.0 [get_ports jtag_trst_n]

# TDO launches on the falling edge, so its budget counts from that edge and the tester samples at the next rising one.
set_output_delay -clock jtag_tck -clock_fall -max 50.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -clock_fall -min 0.0 [get_ports jtag_tdo]

# CLOCK DOMAIN CROSSINGS
# Every crossing passes a synchronizer, a Gray pointer or a word held stable behind a toggle, so only the skew
# between bits is bounded, to less than the fastest period; hold has no meaning between asynchronous clocks.
# The TAP and the byte_clk domain share no signal.
# The jtag_tck to core_clk bound also brings a TAP request raised before the core leaves reset to the core's
# first stage ahead of its first clock edge out of reset, one core period later, where it is taken as the
# starting level and never served.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks byte_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks byte_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks byte_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks byte_clk] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks jtag_tck]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks core_clk]
