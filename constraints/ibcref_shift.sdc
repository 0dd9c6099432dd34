# Reference store, scan shift mode
# Times in ps, capacitances in fF.

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_recon -period 10000 [get_ports clk_recon]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Case analysis holds scan_en and scan_mode high, so every flop takes its scan
# input and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# The macros have a typical view only, so their delays and checks carry 10%
# each way at every corner.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
set_timing_derate -early 1.10 -cell_check $macro_cells
set_timing_derate -late 1.10 -cell_check $macro_cells

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set recon [at_mean_arrival clk_recon]
set core [at_mean_arrival clk_core]

# reconstruction domain ports
set recon_inputs [get_ports {rc_tvalid rc_tdata[*] rc_tuser[*] rc_tlast scan_in[15]}]
set recon_outputs [get_ports {rc_tready scan_out[15]}]
set_input_delay {*}$recon -max 3000 $recon_inputs
set_input_delay {*}$recon -min 0 $recon_inputs
set_output_delay {*}$recon -max 3000 $recon_outputs
set_output_delay {*}$recon -min 0 $recon_outputs

# core domain ports, chains 0 to 14 among them
set core_inputs {req_valid req_x[*] req_y[*] req_picture[*]}
set core_outputs {req_ready res_* ref_* pal_*}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# asynchronous resets
# Both resets are asserted asynchronously and are sampled only by their
# request synchronizers in the reconstruction domain, so their paths are
# bounded to 1000 ps from the clock edge and carry no hold check. The bound
# replaces the shift budget, and the input delay is that of the functional
# mode, so the bound keeps 500 ps for the wire.
set resets [get_ports {rst_core_n rst_recon_n}]
set_input_delay {*}$recon -max 500 $resets
set_input_delay {*}$recon -min 0 $resets
set_max_delay -ignore_clock_latency 1000 -from $resets
set_false_path -hold -from $resets

# clock crossings
# The two clocks stay asynchronous in shift and every chain keeps to one of
# them. The functional paths between them end on synchronizers or qualified
# FIFO words, so each direction is bounded to 1000 ps and carries no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_recon] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_recon] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_recon]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_recon]
