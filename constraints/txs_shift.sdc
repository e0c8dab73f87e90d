# Scan shift mode of txs (ps, fF)

# Clocks, every root at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name pipe_clk -period 10000 [get_ports pipe_clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# Ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 300 [all_clocks]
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
# Every scan flop shifts, and every clock gate other than the lane gates passes the clock.
set_case_analysis 1 [get_ports scan_en]
# The reset pins bypass their synchronizers, and the lane clock gates hold the forwarded clocks low.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {pipe*_tx_data* pipe*_tx_sync_header* pipe*_tx_start_block pipe*_tx_clk}]

source /opt/signoff/sdc.tcl

# core_clk: west and north interfaces
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" {dma_wr_* pe_req_* rx_* link_*}]
set core_outputs [get_ports -filter "direction == output" {dma_wr_* pe_req_* link_*}]
set_input_delay -max 3000 {*}$core_outside $core_inputs
set_input_delay -min 0 {*}$core_outside $core_inputs
set_output_delay -max 3000 {*}$core_outside $core_outputs
set_output_delay -min 0 {*}$core_outside $core_outputs

# hclk: AHB-Lite slave
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay -max 3000 {*}$ahb_outside $ahb_inputs
set_input_delay -min 0 {*}$ahb_outside $ahb_inputs
set_output_delay -max 3000 {*}$ahb_outside $ahb_outputs
set_output_delay -min 0 {*}$ahb_outside $ahb_outputs

# pipe_clk: PHY status and lane outputs
set pipe_outside [at_mean_arrival pipe_clk]
set lane_outputs [get_ports {pipe*_tx_data* pipe*_tx_sync_header* pipe*_tx_start_block}]
set_input_delay -max 3000 {*}$pipe_outside [get_ports pipe*_phy_status*]
set_input_delay -min 0 {*}$pipe_outside [get_ports pipe*_phy_status*]
set_output_delay -max 3000 {*}$pipe_outside $lane_outputs
set_output_delay -min 0 {*}$pipe_outside $lane_outputs

# Scan chains 0 to 12 shift core_clk flops, 13 and 14 pipe_clk flops and 15 hclk flops. The pipe_clk
# chains start on falling-edge lane flops, so their inputs count from the falling edge.
foreach {clock first last edge} {core_clk 0 12 {} pipe_clk 13 14 -clock_fall hclk 15 15 {}} {
  set outside [at_mean_arrival $clock]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay -max 3000 {*}$outside {*}$edge [get_ports "scan_in\[$chain\]"]
    set_input_delay -min 0 {*}$outside {*}$edge [get_ports "scan_in\[$chain\]"]
    set_output_delay -max 3000 {*}$outside [get_ports "scan_out\[$chain\]"]
    set_output_delay -min 0 {*}$outside [get_ports "scan_out\[$chain\]"]
  }
}

# Clock domain crossings
# The tester's three roots keep no phase to each other, and no chain crosses a domain. The functional
# crossings still lie in the netlist, so they keep the bound of one shift period without a hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pipe_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pipe_clk]
# pipe_clk to core_clk, the functional crossings only
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pipe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pipe_clk] -to [get_clocks core_clk]
# core_clk to hclk, the functional crossings only
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# hclk to core_clk, the functional crossings only
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Asynchronous resets
# With scan_mode high each reset pin drives its domain directly. The tester sets it well before the
# shift starts, so the pin has no input delay, is bounded to one shift period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# The pipe domain reset, bypassing its synchronizer
set_max_delay 10000 -ignore_clock_latency -from [get_ports pipe_rst_n]
set_false_path -hold -from [get_ports pipe_rst_n]
# The AHB reset, bypassing its synchronizer
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
