module ftx_spray_pick
  import ftx_pkg::*;
#(
  parameter int WINDOW = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [WINDOW-1:0]             entry_valid,
  input  logic [WINDOW-1:0][LINKS-1:0]  entry_mask,
  input  logic [WINDOW-1:0][WINDOW-1:0] entry_older,
  input  logic [LINKS-1:0]              link_enable,
  input  logic [LINKS-1:0]              link_open,
  input  logic [LINKS-1:0]              link_idle,
  output logic [WINDOW-1:0]             first_entry,
  output logic [LINKS-1:0]              first_link,
  output logic [WINDOW-1:0]             second_entry,
  output logic [LINKS-1:0]              second_link,
  output logic [WINDOW-1:0]             drop_entry
);

  function automatic logic [WINDOW-1:0] oldest(input logic [WINDOW-1:0] candidate,
                                               input logic [WINDOW-1:0][WINDOW-1:0] older);
    logic [WINDOW-1:0] result;
    for (int e = 0; e < WINDOW; e++) begin
      result[e] = candidate[e];
      for (int j = 0; j < WINDOW; j++) begin
        if (j != e && candidate[j] && older[j][e]) begin
          result[e] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  function automatic logic at_least_two(input logic [LINKS-1:0] value);
    logic [3:0] pair_any;
    logic [3:0] pair_two;
    logic [1:0] quad_any;
    logic [1:0] quad_two;
    for (int p = 0; p < 4; p++) begin
      pair_any[p] = value[2*p] | value[2*p+1];
      pair_two[p] = value[2*p] & value[2*p+1];
    end
    for (int q = 0; q < 2; q++) begin
      quad_any[q] = pair_any[2*q] | pair_any[2*q+1];
      quad_two[q] = pair_two[2*q] | pair_two[2*q+1] | (pair_any[2*q] & pair_any[2*q+1]);
    end
    return quad_two[0] | quad_two[1] | (quad_any[0] & quad_any[1]);
  endfunction

  function automatic logic [LINKS-1:0] above(input logic [LINKS-1:0] grant);
    logic [LINKS-1:0] result;
    for (int n = 0; n < LINKS; n++) begin
      result[n] = 1'b0;
      for (int j = 0; j < n; j++) begin
        result[n] = result[n] | grant[j];
      end
    end
    return result;
  endfunction

  // round-robin pointer, kept as the set of links at or above it
  logic [LINKS-1:0] pointer_high;

  // link order
  // One order serves every entry: idle links first, then links at or above the pointer, then by index.
  // beats[y][x] is set when link y comes before link x.
  logic [LINKS-1:0][LINKS-1:0] beats;

  always_comb begin
    for (int y = 0; y < LINKS; y++) begin
      for (int x = 0; x < LINKS; x++) begin
        if (y == x) begin
          beats[y][x] = 1'b0;
        end else if (link_idle[y] != link_idle[x]) begin
          beats[y][x] = link_idle[y];
        end else if (pointer_high[y] != pointer_high[x]) begin
          beats[y][x] = pointer_high[y];
        end else begin
          beats[y][x] = y < x;
        end
      end
    end
  end

  // eligible links of each entry, and its first and second in the order
  logic [WINDOW-1:0][LINKS-1:0] eligible;
  logic [WINDOW-1:0]            eligible_any;
  logic [WINDOW-1:0]            eligible_two;
  logic [WINDOW-1:0][LINKS-1:0] choice_first;
  logic [WINDOW-1:0][LINKS-1:0] choice_second;

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      eligible[e] = entry_mask[e] & link_open & {LINKS{entry_valid[e]}};
      eligible_any[e] = |eligible[e];
      eligible_two[e] = at_least_two(eligible[e]);
      for (int x = 0; x < LINKS; x++) begin
        logic [LINKS-1:0] ahead;
        for (int y = 0; y < LINKS; y++) begin
          ahead[y] = eligible[e][y] & beats[y][x];
        end
        choice_first[e][x] = eligible[e][x] & ~|ahead;
        choice_second[e][x] = eligible[e][x] & |ahead & ~at_least_two(ahead);
      end
    end
  end

  // first pick
  logic first_any;

  assign first_entry = oldest(eligible_any, entry_older);
  assign first_any = |eligible_any;

  always_comb begin
    first_link = '0;
    for (int e = 0; e < WINDOW; e++) begin
      if (first_entry[e]) begin
        first_link = first_link | choice_first[e];
      end
    end
  end

  // second pick
  // The second pick is worked out for each link that the first pick could take, in parallel with the first pick,
  // and the first link then selects one outcome. Only an entry with a single eligible link can lose it to the
  // first pick, and an entry whose first choice is taken falls back to its second choice.
  logic [LINKS-1:0][WINDOW-1:0]            case_entry;
  logic [LINKS-1:0][LINKS-1:0]             case_link;
  logic [LINKS-1:0][LINKS-1:0]             case_above;
  logic [LINKS-1:0]                        case_any;
  logic [WINDOW-1:0][LINKS-1:0]            above_first;
  logic [WINDOW-1:0][LINKS-1:0]            above_second;

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      above_first[e] = above(choice_first[e]);
      above_second[e] = above(choice_second[e]);
    end
  end

  always_comb begin
    for (int y = 0; y < LINKS; y++) begin
      logic [WINDOW-1:0] candidate;
      for (int b = 0; b < WINDOW; b++) begin
        candidate[b] = ~first_entry[b] & (eligible_two[b] | (eligible_any[b] & ~eligible[b][y]));
      end
      case_entry[y] = oldest(candidate, entry_older);
      case_any[y] = |candidate;
      case_link[y] = '0;
      case_above[y] = '0;
      for (int b = 0; b < WINDOW; b++) begin
        if (case_entry[y][b]) begin
          case_link[y] = case_link[y] | (choice_first[b][y] ? choice_second[b] : choice_first[b]);
          case_above[y] = case_above[y] | (choice_first[b][y] ? above_second[b] : above_first[b]);
        end
      end
    end
  end

  logic [LINKS-1:0] second_above;
  logic             second_any;

  always_comb begin
    second_entry = '0;
    second_link = '0;
    second_any = 1'b0;
    second_above = '0;
    for (int y = 0; y < LINKS; y++) begin
      if (first_link[y]) begin
        second_entry = second_entry | case_entry[y];
        second_link = second_link | case_link[y];
        second_any = second_any | case_any[y];
        second_above = second_above | case_above[y];
      end
    end
  end

  // drop, in the place of a second pick
  logic [WINDOW-1:0] drop_candidate;

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      drop_candidate[e] = entry_valid[e] & ~|(entry_mask[e] & link_enable);
    end
  end

  assign drop_entry = oldest(drop_candidate, entry_older) & {WINDOW{~second_any}};

  // pointer moves past the last link granted
  logic [LINKS-1:0] first_above;

  always_comb begin
    first_above = '0;
    for (int e = 0; e < WINDOW; e++) begin
      if (first_entry[e]) begin
        first_above = first_above | above_first[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_high <= '1;
    end else if (second_any) begin
      pointer_high <= second_above;
    end else if (first_any) begin
      pointer_high <= first_above;
    end
  end

  // checks
  pick_first_onehot: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(first_entry) && $onehot0(first_link) && (|first_entry == |first_link));

  pick_second_onehot: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(second_entry) && $onehot0(second_link) && (|second_entry == |second_link));

  pick_second_after_first: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    |second_entry |-> |first_entry && !(|(first_entry & second_entry)) && !(|(first_link & second_link)));

  pick_eligible: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(|(first_link & ~link_open)) && !(|(second_link & ~link_open)));

  for (genvar e = 0; e < WINDOW; e++) begin : g_check
    pick_first_in_mask: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      first_entry[e] |-> !(|(first_link & ~entry_mask[e])));

    pick_second_in_mask: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      second_entry[e] |-> !(|(second_link & ~entry_mask[e])));
  end

  drop_onehot: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(drop_entry) && !(|(drop_entry & (first_entry | second_entry))));

endmodule
