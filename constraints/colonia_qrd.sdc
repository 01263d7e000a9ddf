set core_period [get_property [get_clocks clk] period]
set apb_period [get_property [get_clocks apb_clk] period]

# clock margins
set_clock_uncertainty -setup 30 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_clk}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# pixel stream
set_input_delay {*}$core_outside -max 390 [get_ports {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tlast}]
set_output_delay {*}$core_outside -max 390 [get_ports s_axis_pix_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_pix_tready]

# result stream
set_input_delay {*}$core_outside -max 490 [get_ports m_axis_res_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_res_tready]
set_output_delay {*}$core_outside -max 490 [get_ports {m_axis_res_tdata[*] m_axis_res_tvalid}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_axis_res_tdata[*] m_axis_res_tvalid}]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chains
# Chains 0 to 17 shift on clk and chain 18 on apb_clk. The tester gets 40% of the period on either side.
set core_chains {}
set core_chain_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_chains [get_ports "scan_in\[$chain\]"]
  lappend core_chain_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_chains
set_input_delay {*}$core_outside -min 0 $core_chains
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_chain_outputs
set_output_delay {*}$core_outside -min 0 $core_chain_outputs
set_input_delay {*}$apb_outside -max [expr {0.40 * $apb_period}] [get_ports {scan_in[18]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$apb_outside -max [expr {0.40 * $apb_period}] [get_ports {scan_out[18]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[18]}]

# resets
# rst_n and apb_rst_n are asynchronous and enter two-flop synchronizers. The bound of one period
# of their own clock keeps the first stage's input settled well inside a cycle.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# The synchronizer's first stage may go metastable by design, so its hold check is meaningless.
set_false_path -hold -from [get_ports rst_n]
# As for rst_n, on apb_clk.
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_rst_n]
# As for rst_n, on apb_clk.
set_false_path -hold -from [get_ports apb_rst_n]

# register set crossing
# The committed set crosses from apb_clk to clk held stable behind a synchronized handshake, and the
# handshake and status bits cross back. One core period bounds the skew between the bits of a word.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks clk]
# The destination samples the held word only after the synchronized request, so hold is not a constraint.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# The return path of the handshake into the apb_clk synchronizers, with the same bound.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks apb_clk]
# As for the forward path, the synchronizers' first stages make hold meaningless here.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
