# Functional mode of txs (ps, fF)

# Clocks
# The 1 GHz speed grade sets TXS_CORE_PERIOD to 1000. Every core_clk figure below follows the period.
set clk_period 1111
if {[info exists ::env(TXS_CORE_PERIOD)]} {
  set clk_period $::env(TXS_CORE_PERIOD)
}
create_clock -name core_clk -period $clk_period [get_ports core_clk]
create_clock -name pipe_clk -period 3200 [get_ports pipe_clk]
create_clock -name hclk -period 2000 [get_ports hclk]

# Forwarded lane clocks, pipe_clk through each lane's clock gate
foreach lane {0 1 2 3} {
  create_generated_clock -name txclk$lane -source [get_ports pipe_clk] -divide_by 1 \
    [get_ports pipe${lane}_tx_clk]
}

# Ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Setup uncertainty is 3% of each period, to 0.1 ps
set_clock_uncertainty -setup [expr {round(30.0 * $clk_period / 100.0) / 10.0}] [get_clocks core_clk]
set_clock_uncertainty -setup 96 [get_clocks {pipe_clk txclk*}]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Test controls
# Scan shift is off in this mode, and every clock gate other than the lane gates follows its enable.
# The implementation flow sets SCAN_EN_FREE and leaves scan_en switching, since repair would neither
# buffer a net held constant nor give its port a buffer.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}
# The reset synchronizers drive their domains, and the lane clock gates take their enables.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {pipe*_tx_data* pipe*_tx_sync_header* pipe*_tx_start_block pipe*_tx_clk}]

source /opt/signoff/sdc.tcl

# Port hold in the implementation flow
# Port delays count from a register clock pin near the mean arrival of their clock, which sign-off
# chooses at each corner alone. The flow times both corners in one session, where the chosen pin
# reached scan_in[7]'s hold check at FF 9.8 ps later than sign-off's, and global-route parasitics
# read 5.1 ps kinder than extraction on the same path (run hold-1). The flow sets
# TXS_PORT_HOLD_MARGIN, which lowers every minimum port delay by that much, so that its hold repair
# covers both; sign-off reads the delays as 0.
set port_min 0
if {[info exists ::env(TXS_PORT_HOLD_MARGIN)]} {
  set port_min [expr {-$::env(TXS_PORT_HOLD_MARGIN)}]
}

# core_clk budgets outside the block: 45% of the period on the west edge and 40% on the north edge,
# each rounded up to 5 ps (500 and 445 ps at 1111 ps), and half the period elsewhere
set west_budget [expr {5 * int(ceil(45.0 * $clk_period / 500.0))}]
set north_budget [expr {5 * int(ceil(40.0 * $clk_period / 500.0))}]
set half_period [expr {$clk_period / 2.0}]

# core_clk: DMA write and protocol requests, west edge
set core_outside [at_mean_arrival core_clk]
set west_inputs [get_ports -filter "direction == input" {dma_wr_* pe_req_*}]
set west_outputs [get_ports -filter "direction == output" {dma_wr_* pe_req_*}]
set_input_delay -max $west_budget {*}$core_outside $west_inputs
set_input_delay -min $port_min {*}$core_outside $west_inputs
set_output_delay -max $west_budget {*}$core_outside $west_outputs
set_output_delay -min $port_min {*}$core_outside $west_outputs

# core_clk: acknowledgements and credits, north edge
set_input_delay -max $north_budget {*}$core_outside [get_ports rx_*]
set_input_delay -min $port_min {*}$core_outside [get_ports rx_*]

# core_clk: link state
set_input_delay -max $half_period {*}$core_outside [get_ports link_up*]
set_input_delay -min $port_min {*}$core_outside [get_ports link_up*]
set_output_delay -max $half_period {*}$core_outside [get_ports link_recover_req*]
set_output_delay -min $port_min {*}$core_outside [get_ports link_recover_req*]

# hclk: AHB-Lite slave, north edge
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay -max 1000 {*}$ahb_outside $ahb_inputs
set_input_delay -min $port_min {*}$ahb_outside $ahb_inputs
set_output_delay -max 1000 {*}$ahb_outside $ahb_outputs
set_output_delay -min $port_min {*}$ahb_outside $ahb_outputs

# pipe_clk: PHY status, south edge
set pipe_outside [at_mean_arrival pipe_clk]
set_input_delay -max 1600 {*}$pipe_outside [get_ports pipe*_phy_status*]
set_input_delay -min $port_min {*}$pipe_outside [get_ports pipe*_phy_status*]

# txclk0 to txclk3: lane outputs at the pins, against the rising edge of their own forwarded clock
foreach lane {0 1 2 3} {
  set lane_outputs [get_ports "pipe${lane}_tx_data* pipe${lane}_tx_sync_header* pipe${lane}_tx_start_block"]
  set_output_delay -max 1350 -clock txclk$lane $lane_outputs
  set_output_delay -min -1350 -clock txclk$lane $lane_outputs
}

# Scan chains 0 to 12 shift core_clk flops, 13 and 14 pipe_clk flops and 15 hclk flops. The pipe_clk
# chains start on falling-edge lane flops, so their inputs count from the falling edge.
foreach {clock budget first last edge} [list core_clk $half_period 0 12 {} pipe_clk 1600 13 14 -clock_fall hclk 1000 15 15 {}] {
  set outside [at_mean_arrival $clock]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay -max $budget {*}$outside {*}$edge [get_ports "scan_in\[$chain\]"]
    set_input_delay -min $port_min {*}$outside {*}$edge [get_ports "scan_in\[$chain\]"]
    set_output_delay -max $budget {*}$outside [get_ports "scan_out\[$chain\]"]
    set_output_delay -min $port_min {*}$outside [get_ports "scan_out\[$chain\]"]
  }
}

# Clock domain crossings
# core_clk, pipe_clk and hclk are asynchronous. Every crossing ends in a synchronizer or in FIFO words
# that a synchronized pointer qualifies, so its delay is bounded to the faster period and hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pipe_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pipe_clk]
# pipe_clk to core_clk: read pointers, underrun toggles, PHY status and the pipe reset, all synchronized
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pipe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pipe_clk] -to [get_clocks core_clk]
# core_clk to hclk: the bridge acknowledge and its read data, held until the synchronized acknowledge
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# hclk to core_clk: the bridge request and its address and data, held until the synchronized request
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Asynchronous resets
# Each reset pin asserts its synchronizer asynchronously and is released through two flops, so the pin
# has no input delay. Its path is bounded to one period of its domain and hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# The pipe domain reset, released by its own synchronizer
set_max_delay 3200 -ignore_clock_latency -from [get_ports pipe_rst_n]
set_false_path -hold -from [get_ports pipe_rst_n]
# The AHB reset, released by its own synchronizer
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
