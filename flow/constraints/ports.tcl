# ============================================================================
# ports.tcl : port drivers, loads and budgets by interface
# ============================================================================

# ----------------------------------------------------------------------------
# Electrical
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Budgets from the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

if {$::rce_mode eq "shift"} {
  # Functional ports
  set core_in  [get_ports {s_tok_tvalid s_tok_tdata[*] s_tok_tdest[*] s_tok_tlast m_byt_tready}]
  set core_out [get_ports {s_tok_tready m_byt_tvalid m_byt_tdata[*] m_byt_tkeep[*] m_byt_tdest[*] m_byt_tlast}]
  set ring_in  [get_ports {ring_in_valid ring_in_data[*]}]
  set ring_out [get_ports {ring_out_valid ring_out_data[*]}]

  set_input_delay  {*}$core -max 3000 $core_in
  set_input_delay  {*}$core -min 0    $core_in
  set_output_delay {*}$core -max 3000 $core_out
  set_output_delay {*}$core -min 0    $core_out
  set_input_delay  {*}$ring -max 3000 $ring_in
  set_input_delay  {*}$ring -min 0    $ring_in
  set_output_delay {*}$ring -max 3000 $ring_out
  set_output_delay {*}$ring -min 0    $ring_out

  # Scan chains, chain 15 on ring_clk
  for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain == 15 ? $ring : $core}]
    set_input_delay  {*}$clock -max 3000 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$clock -min 0    [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max 3000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0    [get_ports "scan_out\[$chain\]"]
  }
} else {
  # Token stream
  set token_in  [get_ports {s_tok_tvalid s_tok_tdata[*] s_tok_tdest[*] s_tok_tlast}]
  set token_out [get_ports s_tok_tready]

  set_input_delay  {*}$core -max 500 $token_in
  set_input_delay  {*}$core -min 0   $token_in
  set_output_delay {*}$core -max 500 $token_out
  set_output_delay {*}$core -min 0   $token_out

  # Byte stream
  set byte_in  [get_ports m_byt_tready]
  set byte_out [get_ports {m_byt_tvalid m_byt_tdata[*] m_byt_tkeep[*] m_byt_tdest[*] m_byt_tlast}]

  set_input_delay  {*}$core -max 445 $byte_in
  set_input_delay  {*}$core -min 0   $byte_in
  set_output_delay {*}$core -max 445 $byte_out
  set_output_delay {*}$core -min 0   $byte_out

  # Register ring
  set ring_in  [get_ports {ring_in_valid ring_in_data[*]}]
  set ring_out [get_ports {ring_out_valid ring_out_data[*]}]

  set_input_delay  {*}$ring -max 4000 $ring_in
  set_input_delay  {*}$ring -min 0    $ring_in
  set_output_delay {*}$ring -max 4000 $ring_out
  set_output_delay {*}$ring -min 0    $ring_out

  # Scan chains carry no functional data, but keep the budgets of the edge
  # they sit on: the token side for scan_in, the byte side for scan_out, and
  # the ring's for chain 15.
  for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain == 15} {
      set clock $ring
      set in_budget  4000
      set out_budget 4000
    } else {
      set clock $core
      set in_budget  500
      set out_budget 445
    }
    set_input_delay  {*}$clock -max $in_budget  [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$clock -min 0           [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max $out_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0           [get_ports "scan_out\[$chain\]"]
  }
}
