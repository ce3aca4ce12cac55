module ftx_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  // scan flops have no asynchronous reset, so assertion is synchronized as well
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_in;
    sync_stage2 <= sync_stage1;
  end

  assign rst_out = ~sync_stage2;

endmodule
