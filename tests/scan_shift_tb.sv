`timescale 1ns / 1ps

// The package scan_shift_chains is written from the traced netlist. INVERTED is 1 for a chain with an odd
// number of inversions, since every ASAP7 scan flop passes its QN on.
module scan_shift_tb;
  import scan_shift_chains::*;

  localparam int CHECK_BITS = 96;
  localparam real SCAN_PERIOD = 10.0;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[i]) begin
      result = LENGTH[i] > result ? LENGTH[i] : result;
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + CHECK_BITS;

  logic scan_clk = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;
  logic [7:0] link_unused_valid;
  logic [7:0] link_unused_first;
  logic [7:0] link_unused_last;
  logic [7:0][63:0] link_unused_data;
  logic dq_unused_ready;
  logic pp_unused_valid;
  logic [543:0] pp_unused_data;
  logic reg_unused_ack;
  logic [31:0] reg_unused_rdata;

  // shift mode: functional clocks stopped, resets released
  penistone_ftx dut (
    .clk_core    (1'b0),
    .clk_pp      (1'b0),
    .clk_reg     (1'b0),
    .scan_clk    (scan_clk),
    .rst_core_n  (1'b1),
    .rst_pp_n    (1'b1),
    .rst_reg_n   (1'b1),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .dq_valid    (1'b0),
    .dq_ready    (dq_unused_ready),
    .dq_data     (256'b0),
    .dq_sop      (1'b0),
    .dq_eop      (1'b0),
    .dq_bytes    (6'b0),
    .dq_context  (8'b0),
    .dq_dest     (11'b0),
    .link0_valid (link_unused_valid[0]),
    .link0_ready (1'b0),
    .link0_data  (link_unused_data[0]),
    .link0_first (link_unused_first[0]),
    .link0_last  (link_unused_last[0]),
    .link0_credit(1'b0),
    .link1_valid (link_unused_valid[1]),
    .link1_ready (1'b0),
    .link1_data  (link_unused_data[1]),
    .link1_first (link_unused_first[1]),
    .link1_last  (link_unused_last[1]),
    .link1_credit(1'b0),
    .link2_valid (link_unused_valid[2]),
    .link2_ready (1'b0),
    .link2_data  (link_unused_data[2]),
    .link2_first (link_unused_first[2]),
    .link2_last  (link_unused_last[2]),
    .link2_credit(1'b0),
    .link3_valid (link_unused_valid[3]),
    .link3_ready (1'b0),
    .link3_data  (link_unused_data[3]),
    .link3_first (link_unused_first[3]),
    .link3_last  (link_unused_last[3]),
    .link3_credit(1'b0),
    .link4_valid (link_unused_valid[4]),
    .link4_ready (1'b0),
    .link4_data  (link_unused_data[4]),
    .link4_first (link_unused_first[4]),
    .link4_last  (link_unused_last[4]),
    .link4_credit(1'b0),
    .link5_valid (link_unused_valid[5]),
    .link5_ready (1'b0),
    .link5_data  (link_unused_data[5]),
    .link5_first (link_unused_first[5]),
    .link5_last  (link_unused_last[5]),
    .link5_credit(1'b0),
    .link6_valid (link_unused_valid[6]),
    .link6_ready (1'b0),
    .link6_data  (link_unused_data[6]),
    .link6_first (link_unused_first[6]),
    .link6_last  (link_unused_last[6]),
    .link6_credit(1'b0),
    .link7_valid (link_unused_valid[7]),
    .link7_ready (1'b0),
    .link7_data  (link_unused_data[7]),
    .link7_first (link_unused_first[7]),
    .link7_last  (link_unused_last[7]),
    .link7_credit(1'b0),
    .pp_in_valid (1'b0),
    .pp_in_data  (544'b0),
    .pp_out_valid(pp_unused_valid),
    .pp_out_data (pp_unused_data),
    .reg_req     (1'b0),
    .reg_ack     (reg_unused_ack),
    .reg_write   (1'b0),
    .reg_addr    (16'b0),
    .reg_wdata   (32'b0),
    .reg_rdata   (reg_unused_rdata)
  );

  logic [CYCLES-1:0] pattern [CHAIN_COUNT];
  int errors = 0;
  int checked = 0;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    foreach (pattern[chain]) begin
      for (int bit_index = 0; bit_index < CYCLES; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end

    // scan_in changes while scan_clk is low, and scan_out is sampled a quarter period after the rising edge
    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern[chain][edge_count - 1];
      end
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 4.0);
      // after edge_count edges a chain shows the bit that went in LENGTH edges earlier
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int shifted;
        logic expected;
        shifted = edge_count - LENGTH[chain];
        if (shifted < 0) continue;
        expected = pattern[chain][shifted] ^ INVERTED[chain];
        checked++;
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("SCAN SHIFT FAIL: chain %0d (length %0d) edge %0d: scan_out %b, expected %b",
                     chain, LENGTH[chain], edge_count, scan_out[chain], expected);
          end
        end
      end
      #(SCAN_PERIOD / 4.0);
      scan_clk = 1'b0;
    end

    if (errors == 0 && checked > 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits checked over %0d scan clock edges", CHAIN_COUNT, checked,
               CYCLES);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d bits wrong", errors, checked);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
