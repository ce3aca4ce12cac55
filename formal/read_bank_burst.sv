// Fixed requests for bank 0 of the read bank model at eight gearboxes, which end in a current read granted late.
// The gearboxes keep their numbers (SORTED = 0) and every link stays ready.

module read_bank_burst #(
  parameter int PICKS = 0
) (
  input logic clk
);

  localparam int GEARBOXES = 8;

  // request codes of read_bank
  localparam logic [2:0] CURRENT_READ = 1;
  localparam logic [2:0] START_READ = 2;
  localparam logic [2:0] LATER_READ = 5;

  logic [5:0] cycle = 0;
  logic [3*GEARBOXES-1:0] action;
  logic [4*GEARBOXES-1:0] value;
  logic [2:0] crossing;
  logic [2:0] pointer;

  always_ff @(posedge clk)
    if (cycle < 63)
      cycle <= cycle + 1;

  always_comb begin
    action = '0;
    value = '0;
    crossing = 0;
    pointer = 0;
    for (int g = 0; g < 4; g++) begin
      // one cell each, granted in cycles 0 to 3, later reads granted as other reads
      if (cycle == 0) begin
        action[3*g +: 3] = START_READ;
        value[4*g +: 4] = 5;
      end
      if (cycle == 4)
        action[3*g +: 3] = LATER_READ;
      // current reads through the crossing, all due in cycle 22
      if (cycle == 19 - g) begin
        action[3*g +: 3] = CURRENT_READ;
        value[4*g +: 4] = 3 + g;
        crossing = g;
      end
    end
    // four start reads in one cycle, due in cycle 21
    for (int g = 4; g < GEARBOXES; g++) begin
      if (cycle == 16) begin
        action[3*g +: 3] = START_READ;
        value[4*g +: 4] = 5;
      end
    end
    if (cycle >= 1 && cycle <= 3)
      pointer = cycle[2:0];
  end

  read_bank #(
    .GEARBOXES(GEARBOXES),
    .BANK(0),
    .RELEASE(13),
    .SORTED(0),
    .PICKS(PICKS)
  ) bank (
    .clk,
    .action,
    .value,
    .not_ready('0),
    .crossing,
    .pointer
  );

endmodule
