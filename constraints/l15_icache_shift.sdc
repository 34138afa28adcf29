# ============================================================================
# l15_icache_shift.sdc   Scan shift mode sign-off constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: scan test on, shift enable high. The rotation counter then opens
# one root gate per clk cycle, and the clock mux puts the ring domain on
# root gate 3, so ring_clk reaches no register in this mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 2500 [get_ports clk]

# Each root gate passes one clk edge in four, 2.5 ns after the gate before
# it. The group clocks carry those true edges, so a path between groups is
# timed over its real 2.5, 5 or 7.5 ns window rather than as clock skew.
create_generated_clock -name shift_group0 -source [get_ports clk] -master_clock clk \
  -edges {1 2 9} [get_pins u_clock_control*u_root_gate_0/u_icg/GCLK]
create_generated_clock -name shift_group1 -source [get_ports clk] -master_clock clk \
  -edges {3 4 11} [get_pins u_clock_control*u_root_gate_1/u_icg/GCLK]
create_generated_clock -name shift_group2 -source [get_ports clk] -master_clock clk \
  -edges {5 6 13} [get_pins u_clock_control*u_root_gate_2/u_icg/GCLK]
create_generated_clock -name shift_group3 -source [get_ports clk] -master_clock clk \
  -edges {7 8 15} [get_pins u_clock_control*u_root_gate_3/u_icg/GCLK]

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
# Resets
# ----------------------------------------------------------------------------

# The test procedure holds both resets high while scan_en is high. A reset
# reaches the scan flops only through D, which shift does not select.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The tester applies and strobes the data of a group once per group edge, so
# each port is timed against the group clock of the registers behind it,
# from that group's mean arrival. Each interface keeps its functional share
# of the 10 ns group period: 40% for the core ports, 55% for AXI4, 50% for
# the ring and 40% for the rest. The ungated clk reaches only the rotation
# counter in this mode, so its mean arrival would lie 400 ps ahead of every
# port register.
source /opt/signoff/sdc.tcl
foreach group {0 1 2 3} {
  set group_outside($group) [at_mean_arrival shift_group$group]
}

# Core fetch, fill and back-invalidation ports
# Group of each core's request and back-invalidation queues, and of its
# return buffer, cores 0 to 7 (the RTL package's group table)
set queue_group  {0 0 1 1 1 2 3 3}
set return_group {0 2 1 1 2 2 3 3}

foreach core {0 1 2 3 4 5 6 7} {
  set inputs  [get_ports [list fetch_valid\[$core\] binv_ready\[$core\]]]
  set outputs [get_ports [list fetch_ready\[$core\] binv_valid\[$core\] binv_all\[$core\]]]
  for {set bit [expr {$core * 26}]} {$bit < ($core + 1) * 26} {incr bit} {
    lappend inputs  [get_ports fetch_addr\[$bit\]]
    lappend outputs [get_ports binv_addr\[$bit\]]
  }
  set outside $group_outside([lindex $queue_group $core])
  set_input_delay  {*}$outside -max 4000 $inputs
  set_input_delay  {*}$outside -min 0    $inputs
  set_output_delay {*}$outside -max 4000 $outputs
  set_output_delay {*}$outside -min 0    $outputs

  set fills [get_ports [list fill_valid\[$core\] fill_last\[$core\]]]
  for {set bit [expr {$core * 256}]} {$bit < ($core + 1) * 256} {incr bit} {
    lappend fills [get_ports fill_data\[$bit\]]
  }
  for {set bit [expr {$core * 8}]} {$bit < ($core + 1) * 8} {incr bit} {
    lappend fills [get_ports fill_parity\[$bit\]]
  }
  set outside $group_outside([lindex $return_group $core])
  set_output_delay {*}$outside -max 4000 $fills
  set_output_delay {*}$outside -min 0    $fills
}

# AXI4 read master, group 0
set axi_inputs  [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst*
                            axi_arlock axi_arcache* axi_arprot* axi_arqos* axi_rready}]

set_input_delay  {*}$group_outside(0) -max 5500 $axi_inputs
set_input_delay  {*}$group_outside(0) -min 0    $axi_inputs
set_output_delay {*}$group_outside(0) -max 5500 $axi_outputs
set_output_delay {*}$group_outside(0) -min 0    $axi_outputs

# Register ring, group 3
set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]

set_input_delay  {*}$group_outside(3) -max 5000 $ring_inputs
set_input_delay  {*}$group_outside(3) -min 0    $ring_inputs
set_output_delay {*}$group_outside(3) -max 5000 $ring_outputs
set_output_delay {*}$group_outside(3) -min 0    $ring_outputs

# Resets, held by case analysis above; rst_n's own registers are in group 1
set_input_delay {*}$group_outside(1) -max 4000 [get_ports rst_n]
set_input_delay {*}$group_outside(1) -min 0    [get_ports rst_n]
set_input_delay {*}$group_outside(3) -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$group_outside(3) -min 0    [get_ports ring_rst_n]

# Idle ring clock input
# ring_clk reaches no register in this mode. It takes the general budget so
# that every input carries a delay.
set_input_delay {*}$group_outside(3) -max 4000 [get_ports ring_clk]
set_input_delay {*}$group_outside(3) -min 0    [get_ports ring_clk]

# Test controls, held by case analysis above
# scan_en keeps the 1.0 ns that the chip takes of its 2.5 ns. Its 1.5 ns
# inside the block is timed on the routed block by make check_scan_enable.
set_input_delay {*}$group_outside(0) -max 4000 [get_ports test_mode]
set_input_delay {*}$group_outside(0) -min 0    [get_ports test_mode]
set_input_delay {*}$group_outside(0) -max 1000 [get_ports scan_en]
set_input_delay {*}$group_outside(0) -min 0    [get_ports scan_en]

# Scan ports, chain i of group g on bit 8g + i
foreach group {0 1 2 3} {
  set scan_inputs  {}
  set scan_outputs {}
  for {set bit [expr {$group * 8}]} {$bit < ($group + 1) * 8} {incr bit} {
    lappend scan_inputs  [get_ports scan_in\[$bit\]]
    lappend scan_outputs [get_ports scan_out\[$bit\]]
  }
  set_input_delay  {*}$group_outside($group) -max 4000 $scan_inputs
  set_input_delay  {*}$group_outside($group) -min 0    $scan_inputs
  set_output_delay {*}$group_outside($group) -max 4000 $scan_outputs
  set_output_delay {*}$group_outside($group) -min 0    $scan_outputs
}
