// ============================================================================
// rce_sram.sv : counter macro wrapper with scan isolation
// ============================================================================
module rce_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Scan shift toggles every flop, so the macro is kept idle while it runs
  logic chip_enable;
  logic write_enable;

  assign chip_enable  = enable & ~scan_en;
  assign write_enable = write & ~scan_en;

  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
