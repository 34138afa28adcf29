# ============================================================================
# l15_icache_flow.sdc   Functional constraints for placement and routing
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have only a typical view, so they carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Core fetch, fill and back-invalidation ports
set core_inputs  [get_ports {fetch_valid* fetch_addr* binv_ready*}]
set core_outputs [get_ports {fetch_ready* fill_* binv_valid* binv_addr* binv_all*}]

set_input_delay  {*}$clk_outside -max 400 $core_inputs
set_input_delay  {*}$clk_outside -min 0   $core_inputs
set_output_delay {*}$clk_outside -max 400 $core_outputs
set_output_delay {*}$clk_outside -min 0   $core_outputs

# AXI4 read master
set axi_inputs  [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst*
                            axi_arlock axi_arcache* axi_arprot* axi_arqos* axi_rready}]

set_input_delay  {*}$clk_outside -max 550 $axi_inputs
set_input_delay  {*}$clk_outside -min 0   $axi_inputs
set_output_delay {*}$clk_outside -max 550 $axi_outputs
set_output_delay {*}$clk_outside -min 0   $axi_outputs

# Register ring
set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]

set_input_delay  {*}$ring_outside -max 5000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# Resets
set_input_delay {*}$clk_outside  -max 400  [get_ports rst_n]
set_input_delay {*}$clk_outside  -min 0    [get_ports rst_n]
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0    [get_ports ring_rst_n]

# Test controls and scan ports
# test_mode and scan_en are left free here, because an ICG held open by a
# constant passes no rising edge in the timer, which would leave every
# register behind the root gates untimed.
set_input_delay  {*}$clk_outside -max 400 [get_ports scan_in*]
set_input_delay  {*}$clk_outside -min 0   [get_ports scan_in*]

# Both controls also reach the root gates' enables, which are clocked at the
# root of the tree, ahead of the mean arrival. Sign-off holds both by case
# analysis in every mode, so they are timed here from the pin: test_mode
# with the 400 ps of the other test ports, and scan_en with none, since in
# the test modes it has 1.5 ns of the 2.5 ns shift clock and the 1 ns clk
# asks for more.
set_input_delay  -clock clk -max 400 [get_ports test_mode]
set_input_delay  -clock clk -min 0   [get_ports test_mode]
set_input_delay  -clock clk -max 0   [get_ports scan_en]
set_input_delay  -clock clk -min 0   [get_ports scan_en]

# The test procedure changes test_mode and scan_en only between patterns,
# with at least one idle clk cycle on either side, so they have no hold
# relation to any edge. Counted from the pin, their hold would put buffers
# on every scan enable pin.
set_false_path -hold -from [get_ports {test_mode scan_en}]
set_output_delay {*}$clk_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# Every crossing enters a two-flop synchronizer or a held register whose
# load follows a synchronized request, so each path is bounded to one clk
# period instead of being timed between unrelated edges. A held word then
# settles at least one clk cycle before its load.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]

# The clocks are asynchronous, so no hold relation exists across them.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Ring domain clock select
# ----------------------------------------------------------------------------

# With test_mode free, clk would also reach the ring domain through the test
# input of the clock mux and time the ring ports against the wrong clock.
# That input is cut here, so the flow builds and repairs the ring domain on
# ring_clk as in function. The capture and shift constraints time the test
# clock through it.
set_disable_timing -from A1 -to Y [get_cells u_clock_control*u_ring_clock_mux/u_mux]
