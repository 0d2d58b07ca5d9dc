# core and fabric clocks
# The clocks are asynchronous. Every path between them ends at a synchronizer's first stage or at held data that a
# synchronized handshake qualifies, so it is bounded to one core period, which keeps the held data ahead of its
# request, and its hold check is removed.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 1000
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 1000
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
