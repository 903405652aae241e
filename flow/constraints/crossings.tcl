# ============================================================================
# crossings.tcl : bounds between the clocks and on asynchronous resets
# ============================================================================

# ----------------------------------------------------------------------------
# clk and ring_clk
# ----------------------------------------------------------------------------
set clk_period      [get_property [get_clocks clk] period]
set ring_clk_period [get_property [get_clocks ring_clk] period]

# The clocks are asynchronous. Data crosses through two-flop synchronizers or
# is held stable by a four-phase handshake, so a path may take up to one period
# of the capturing clock and has no hold relation.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $ring_clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Same reasoning in the other direction, bounded by the clk period.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and ring_rst_n are asynchronous and enter two-flop reset synchronizers
# in their own domain, so they get a bound of one period and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]

# Same for the ring reset, bounded by the ring_clk period.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_clk_period
set_false_path -hold -from [get_ports ring_rst_n]
