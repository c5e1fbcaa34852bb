# Names of this block that the stage scripts use

# Design and macros
set block_design tenerife_seg
set block_macros {fakeram7_2048x39 fakeram7_256x32 fakeram_256x64}
set block_macro_clock_pin clk

# Test ports
# The shift stage gives each constant test port a buffer beside its pin,
# since buffer_ports passes ports under case analysis by.
set block_scan_enable scan_en
set block_test_ports {test_mode scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                      scan_out[6] scan_out[7]}

# Scan chains
# Chain i runs from scan_in[i] to scan_out[i]. A synchronizer's first stage is
# found by its instance name and always keeps its second stage behind it.
set block_scan_chains 8
set block_scan_in scan_in
set block_scan_out scan_out
set block_synchronizer_first *first_stage*

# Clocks
# In shift the APB registers take the core clock through the mux's test leg,
# which the clock-tree stage hangs on the core tree (leave the mux empty for
# a block without one).
set block_core_clock clk
set block_test_clock_mux apb_clock_mux/mux
set block_test_clock_leg B1
set block_func_clock_leg A1
set block_func_clock pclk
set block_clock_ports {clk pclk}
set block_mode_clocks {func {clk pclk} shift {clk}}

# Paths reported after placement
# Report name and the macro master whose outputs start the paths, or the
# register name pattern that ends them.
set block_report_macro_outputs {bank_read fakeram7_2048x39}
set block_report_registers {tester *tester*}

# Floorplan and cell targets
set block_utilization 0.54
set block_aspect 1.2
set block_keepout 30.0
set block_keepout_layers {M1 M2 M3 M4}
set block_slvt_cap 28.0
