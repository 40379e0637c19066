# asynchronous resets
# rst_n and hresetn assert at any time and are released through reset_sync, so their paths are bounded
# rather than timed to an edge
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# an asynchronous edge has no hold relation to either clock, and reset_sync releases it two edges later
set_false_path -hold -from [get_ports {rst_n hresetn}]
