# cclk and sclk are asynchronous. Every crossing between them is a Gray-coded ring
# pointer, the capture reset handshake, the sclk activity toggle or a static
# configuration bit, each caught by a two-flop synchronizer. The paths are bounded
# by one cclk period, with the trees' latencies left out, so that the bits of a
# Gray count reach the synchronizer within one count of each other.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks cclk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks sclk]

# The synchronizers' first stages may go metastable by design, so the crossings
# carry no hold check.
set_false_path -hold -from [get_clocks sclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks sclk]
