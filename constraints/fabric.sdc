set fabric [at_mean_arrival hclk]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_input_delay {*}$fabric -max 800 $ahb_inputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
set_output_delay {*}$fabric -max 800 $ahb_outputs

# fabric reset
set_input_delay {*}$fabric -min 0 [get_ports hresetn]
set_input_delay {*}$fabric -max 800 [get_ports hresetn]
