module ftx_region_gate (
  input  logic clk,
  input  logic rst,
  input  logic init_busy,
  input  logic work,
  input  logic test_en,
  output logic clk_gated
);

  // the enable flop resets to one so that every gated flop sees its reset and the init sweep
  logic enable_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= init_busy | work;
    end
  end

  ftx_clock_gate u_gate (
    .clk      (clk),
    .enable   (enable_q),
    .test_en  (test_en),
    .clk_gated(clk_gated)
  );

endmodule
