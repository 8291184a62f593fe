# The layout flow leaves scan_en free for its buffer tree and the shift paths. Its paths into hclk
# registers then count as a clk to hclk crossing that starts at the mean clock arrival of clk, which
# the tree puts some 550 ps after the port, and the crossing bound ignores only the capture latency.
# Sign-off holds scan_en at 0 outside shift, where the two clocks are one group, so these paths are
# left out of setup in the flow.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks hclk]
