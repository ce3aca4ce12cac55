module ftx_spray_credit
  import ftx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  init_busy,
  input  logic [LINKS-1:0]      link_credit,
  input  logic [LINKS-1:0]      credit_load,
  input  logic [7:0]            credit_load_value,
  input  logic [LINKS-1:0]      pick,
  output logic [LINKS-1:0][7:0] credit_count,
  output logic [LINKS-1:0]      credit_available,
  output logic [3:0]            credit_errors
);

  // credit port register
  logic [LINKS-1:0] credit_return;
  logic             return_blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= '0;
      return_blocked <= 1'b1;
    end else begin
      credit_return <= link_credit;
      return_blocked <= init_busy;
    end
  end

  // counters
  // The next count and its nonzero flag are formed for both outcomes of the pick, which arrives last.
  logic [LINKS-1:0] returning;
  logic [LINKS-1:0] overflow;

  assign returning = credit_return & {LINKS{~return_blocked}};

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    logic       at_max;
    logic [7:0] count_kept;
    logic [7:0] count_picked;
    logic       available_kept;
    logic       available_picked;

    assign at_max = credit_count[link] == 8'hFF;
    assign overflow[link] = returning[link] & at_max & ~credit_load[link];

    always_comb begin
      if (credit_load[link]) begin
        count_kept = credit_load_value;
        count_picked = credit_load_value;
        available_kept = |credit_load_value;
        available_picked = |credit_load_value;
      end else if (returning[link]) begin
        count_kept = at_max ? credit_count[link] : credit_count[link] + 8'd1;
        count_picked = credit_count[link];
        available_kept = 1'b1;
        available_picked = credit_available[link];
      end else begin
        count_kept = credit_count[link];
        count_picked = credit_count[link] - 8'd1;
        available_kept = credit_available[link];
        available_picked = credit_count[link] != 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        credit_count[link] <= '0;
        credit_available[link] <= 1'b0;
      end else if (pick[link]) begin
        credit_count[link] <= count_picked;
        credit_available[link] <= available_picked;
      end else begin
        credit_count[link] <= count_kept;
        credit_available[link] <= available_kept;
      end
    end

    credit_never_negative: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      pick[link] |-> credit_count[link] != 8'd0);

    credit_flag_matches: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      credit_available[link] == (credit_count[link] != 8'd0));
  end

  // returns at the maximum, counted over the links
  logic [3:0] overflow_links;

  always_comb begin
    overflow_links = '0;
    for (int link = 0; link < LINKS; link++) begin
      overflow_links = overflow_links + 4'(overflow[link]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_errors <= '0;
    end else begin
      credit_errors <= overflow_links;
    end
  end

endmodule
