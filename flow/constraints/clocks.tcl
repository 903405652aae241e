# ============================================================================
# clocks.tcl : clocks, margins and derates of every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$::rce_mode eq "shift"} {
  set clk_period      10000
  set ring_clk_period 10000
} else {
  set clk_period      1111
  set ring_clk_period 8000
}

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The counter macros have a typical view only, so their delays and their
# setup and hold checks carry a 10% derate. OpenSTA scales setup checks by the
# late factor and hold checks by the early one, so both check factors are 1.10.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeram_256x128]
