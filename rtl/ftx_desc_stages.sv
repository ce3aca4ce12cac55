module ftx_desc_stages (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         pp_in_valid,
  input  logic [543:0] pp_in_data,
  output logic         pp_out_valid,
  output logic [543:0] pp_out_data
);

  // valid bits
  logic stage1_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      pp_out_valid <= 1'b0;
    end else begin
      stage1_valid <= pp_in_valid;
      pp_out_valid <= stage1_valid;
    end
  end

  // stage 1 data, clocked only when a descriptor arrives
  logic         clk_stage1;
  logic [543:0] stage1_data;

  ftx_clock_gate u_gate_stage1 (
    .clk      (clk),
    .enable   (pp_in_valid),
    .test_en  (test_en),
    .clk_gated(clk_stage1)
  );

  always_ff @(posedge clk_stage1) begin
    stage1_data <= pp_in_data;
  end

  // stage 2 data, held through a reset so that the outputs keep their last descriptor
  logic clk_stage2;
  logic stage2_load;

  assign stage2_load = stage1_valid & ~rst;

  ftx_clock_gate u_gate_stage2 (
    .clk      (clk),
    .enable   (stage2_load),
    .test_en  (test_en),
    .clk_gated(clk_stage2)
  );

  always_ff @(posedge clk_stage2) begin
    pp_out_data <= stage1_data;
  end

  // pass-through checks
  two_stage_valid: assert property (@(posedge clk) disable iff (rst !== 1'b0 || test_en !== 1'b0)
    !$past(rst) && !$past(rst, 2) |-> pp_out_valid == $past(pp_in_valid, 2));

  two_stage_data: assert property (@(posedge clk) disable iff (rst !== 1'b0 || test_en !== 1'b0)
    pp_out_valid && !$past(rst) |-> pp_out_data === $past(pp_in_data, 2));

  data_held_while_idle: assert property (@(posedge clk) disable iff (test_en !== 1'b0)
    !pp_out_valid && !$past(test_en) |-> pp_out_data === $past(pp_out_data));

endmodule
