# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# SAMPLE STREAM IN
set_input_delay {*}$core -max 3.1 [get_ports {smp_in_data[*] smp_in_valid smp_in_sof}]
set_input_delay {*}$core -min 0.0 [get_ports {smp_in_data[*] smp_in_valid smp_in_sof}]

# CLEANED STREAM OUT
set_output_delay {*}$core -max 3.5 [get_ports {cln_out_data[*] cln_out_valid cln_out_sof}]
set_output_delay {*}$core -min 0.0 [get_ports {cln_out_data[*] cln_out_valid cln_out_sof}]
set_input_delay {*}$core -max 3.5 [get_ports cln_out_ready]
set_input_delay {*}$core -min 0.0 [get_ports cln_out_ready]

# STIMULATOR MARKERS
set_input_delay {*}$core -max 3.9 [get_ports {stim_pulse stim_train_end}]
set_input_delay {*}$core -min 0.0 [get_ports {stim_pulse stim_train_end}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# SCAN
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set core_scan_budget [expr {0.25 * $clk_period}]
set apb_scan_budget [expr {0.25 * $pclk_period}]
# scan_en and test_mode take the core clock alone; their paths into pclk flops are bounded as crossings.
set core_scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $core_scan_budget [concat $core_scan_in $core_scan_controls]
set_input_delay {*}$core -min 0.0 [concat $core_scan_in $core_scan_controls]
set_output_delay {*}$core -max $core_scan_budget $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max $apb_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max $apb_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[15]}]

# RESETS
# Both resets assert asynchronously; their release is timed behind the synchronizers. Bound the pin's
# spread to one core period, which covers the direct path to every clear in test mode.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Hold on an asynchronous pin has no reference edge.
set_false_path -hold -from [get_ports {rst_n presetn}]
