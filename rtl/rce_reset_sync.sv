// ============================================================================
// rce_reset_sync.sv : reset synchronizer, synchronous active-high output
// ============================================================================
module rce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // The scan flops have no asynchronous reset, so the port is sampled like
  // any other asynchronous input and the chain output is used synchronously.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  assign rst = stage2;

endmodule
