# ============================================================================
# l15_icache_capture.sdc   Scan capture mode sign-off constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Capture: scan test on, shift enable low. Every root gate is then open, and
# the clock mux puts the ring domain on clk through root gate 3, so ring_clk
# reaches no register in this mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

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

# Each interface keeps its functional share of the period: 40% for the core
# ports, 55% for AXI4, 50% for the ring and 40% for the rest.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Core fetch, fill and back-invalidation ports
set core_inputs  [get_ports {fetch_valid* fetch_addr* binv_ready*}]
set core_outputs [get_ports {fetch_ready* fill_* binv_valid* binv_addr* binv_all*}]

set_input_delay  {*}$clk_outside -max 4000 $core_inputs
set_input_delay  {*}$clk_outside -min 0    $core_inputs
set_output_delay {*}$clk_outside -max 4000 $core_outputs
set_output_delay {*}$clk_outside -min 0    $core_outputs

# AXI4 read master
set axi_inputs  [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst*
                            axi_arlock axi_arcache* axi_arprot* axi_arqos* axi_rready}]

set_input_delay  {*}$clk_outside -max 5500 $axi_inputs
set_input_delay  {*}$clk_outside -min 0    $axi_inputs
set_output_delay {*}$clk_outside -max 5500 $axi_outputs
set_output_delay {*}$clk_outside -min 0    $axi_outputs

# Register ring, on clk in this mode
set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]

set_input_delay  {*}$clk_outside -max 5000 $ring_inputs
set_input_delay  {*}$clk_outside -min 0    $ring_inputs
set_output_delay {*}$clk_outside -max 5000 $ring_outputs
set_output_delay {*}$clk_outside -min 0    $ring_outputs

# Resets
set_input_delay {*}$clk_outside -max 4000 [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$clk_outside -min 0    [get_ports {rst_n ring_rst_n}]

# Idle ring clock input
# ring_clk reaches no register in this mode. It takes the general budget so
# that every input carries a delay.
set_input_delay {*}$clk_outside -max 4000 [get_ports ring_clk]
set_input_delay {*}$clk_outside -min 0    [get_ports ring_clk]

# Test controls and scan ports
# The scan ports stay unconnected until the flow stitches the chains.
set test_inputs [get_ports {test_mode scan_en scan_in*}]

set_input_delay  {*}$clk_outside -max 4000 $test_inputs
set_input_delay  {*}$clk_outside -min 0    $test_inputs
set_output_delay {*}$clk_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0    [get_ports scan_out*]
