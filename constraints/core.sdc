set core [at_mean_arrival clk]

# gram and matched-filter streams
set stream_inputs [get_ports {gram_data* gram_exponent* gram_last gram_valid mf_data* mf_exponent* mf_last mf_valid}]
set_input_delay {*}$core -min 0 $stream_inputs
set_input_delay {*}$core -max 400 $stream_inputs
set_output_delay {*}$core -min 0 [get_ports {gram_ready mf_ready}]
set_output_delay {*}$core -max 400 [get_ports {gram_ready mf_ready}]

# estimate stream
set estimate_outputs [get_ports {estimate_data* estimate_exponent* estimate_last estimate_valid}]
set_output_delay {*}$core -min 0 $estimate_outputs
set_output_delay {*}$core -max 450 $estimate_outputs
set_input_delay {*}$core -min 0 [get_ports estimate_ready]
set_input_delay {*}$core -max 450 [get_ports estimate_ready]

# pass-through bus
set_input_delay {*}$core -min 0 [get_ports pass_in_*]
set_input_delay {*}$core -max 500 [get_ports pass_in_*]
set_output_delay {*}$core -min 0 [get_ports pass_out_*]
set_output_delay {*}$core -max 500 [get_ports pass_out_*]

# core reset
# rst_n is asserted asynchronously and released through the reset synchronizer, so it has no input delay. It is
# bounded to one core period instead, which also covers its combinational path to the stream handshakes.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000
# The synchronizer takes the release on a later edge, so a hold or removal check on rst_n has no meaning.
set_false_path -hold -from [get_ports rst_n]
