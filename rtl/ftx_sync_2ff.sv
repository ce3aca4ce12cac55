module ftx_sync_2ff #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic data_in,
  output logic data_out
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_stage1 <= RESET_VALUE;
      sync_stage2 <= RESET_VALUE;
    end else begin
      sync_stage1 <= data_in;
      sync_stage2 <= sync_stage1;
    end
  end

  assign data_out = sync_stage2;

endmodule
