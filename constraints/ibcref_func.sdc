# Reference store, functional mode
# Times in ps, capacitances in fF.

# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_recon -period 1333 [get_ports clk_recon]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Case analysis holds scan_en and scan_mode low, so every flop captures its
# functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# reconstruction stream
set stream_inputs [get_ports {rc_tvalid rc_tdata[*] rc_tuser[*] rc_tlast}]
set_input_delay {*}$recon -max 530 $stream_inputs
set_input_delay {*}$recon -min 0 $stream_inputs
set_output_delay {*}$recon -max 530 [get_ports rc_tready]
set_output_delay {*}$recon -min 0 [get_ports rc_tready]

# fetch request
set request_inputs [get_ports {req_valid req_x[*] req_y[*] req_picture[*]}]
set_input_delay {*}$core -max 450 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 500 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# residency map
set_output_delay {*}$core -max 500 [get_ports res_*]
set_output_delay {*}$core -min 0 [get_ports res_*]

# reference block and palette restore
set_output_delay {*}$core -max 400 [get_ports {ref_* pal_*}]
set_output_delay {*}$core -min 0 [get_ports {ref_* pal_*}]

# scan chains, chain 15 in the reconstruction domain
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$recon -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$recon -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$recon -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$recon -min 0 [get_ports {scan_out[15]}]

# asynchronous resets
# Both resets are asserted asynchronously and are sampled only by their
# request synchronizers in the reconstruction domain, so their paths are
# bounded to 1000 ps from the clock edge and carry no hold check.
set resets [get_ports {rst_core_n rst_recon_n}]
set_input_delay {*}$recon -max 500 $resets
set_input_delay {*}$recon -min 0 $resets
set_max_delay -ignore_clock_latency 1000 -from $resets
set_false_path -hold -from $resets

# clock crossings
# The two clocks are asynchronous. Every path between them ends on a
# synchronizer or on a FIFO word whose read is qualified by a synchronized Gray
# pointer, so each direction is bounded to one core period and carries no hold
# check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_recon] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_recon] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_recon]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_recon]
