`timescale 1ns / 1ps

`include "ftx_model.sv"

module penistone_ftx_tb;
  import ftx_model_pkg::*;

  localparam int LINK_COUNT = 8;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_pp = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pp_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // dequeue port
  logic         dq_valid = 1'b0;
  logic         dq_ready;
  logic [255:0] dq_data = '0;
  logic         dq_sop = 1'b0;
  logic         dq_eop = 1'b0;
  logic [5:0]   dq_bytes = '0;
  logic [7:0]   dq_context = '0;
  logic [10:0]  dq_dest = '0;

  // links
  logic [LINK_COUNT-1:0]       link_valid;
  logic [LINK_COUNT-1:0]       link_ready = '0;
  logic [LINK_COUNT-1:0][63:0] link_data;
  logic [LINK_COUNT-1:0]       link_first;
  logic [LINK_COUNT-1:0]       link_last;
  logic [LINK_COUNT-1:0]       link_credit = '0;

  // descriptor bus
  logic         pp_in_valid = 1'b0;
  logic [543:0] pp_in_data = '0;
  logic         pp_out_valid;
  logic [543:0] pp_out_data;

  // register port
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  penistone_ftx dut (
    .clk_core    (clk_core),
    .clk_pp      (clk_pp),
    .clk_reg     (clk_reg),
    .scan_clk    (scan_clk),
    .rst_core_n  (rst_core_n),
    .rst_pp_n    (rst_pp_n),
    .rst_reg_n   (rst_reg_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .dq_valid    (dq_valid),
    .dq_ready    (dq_ready),
    .dq_data     (dq_data),
    .dq_sop      (dq_sop),
    .dq_eop      (dq_eop),
    .dq_bytes    (dq_bytes),
    .dq_context  (dq_context),
    .dq_dest     (dq_dest),
    .link0_valid (link_valid[0]),
    .link0_ready (link_ready[0]),
    .link0_data  (link_data[0]),
    .link0_first (link_first[0]),
    .link0_last  (link_last[0]),
    .link0_credit(link_credit[0]),
    .link1_valid (link_valid[1]),
    .link1_ready (link_ready[1]),
    .link1_data  (link_data[1]),
    .link1_first (link_first[1]),
    .link1_last  (link_last[1]),
    .link1_credit(link_credit[1]),
    .link2_valid (link_valid[2]),
    .link2_ready (link_ready[2]),
    .link2_data  (link_data[2]),
    .link2_first (link_first[2]),
    .link2_last  (link_last[2]),
    .link2_credit(link_credit[2]),
    .link3_valid (link_valid[3]),
    .link3_ready (link_ready[3]),
    .link3_data  (link_data[3]),
    .link3_first (link_first[3]),
    .link3_last  (link_last[3]),
    .link3_credit(link_credit[3]),
    .link4_valid (link_valid[4]),
    .link4_ready (link_ready[4]),
    .link4_data  (link_data[4]),
    .link4_first (link_first[4]),
    .link4_last  (link_last[4]),
    .link4_credit(link_credit[4]),
    .link5_valid (link_valid[5]),
    .link5_ready (link_ready[5]),
    .link5_data  (link_data[5]),
    .link5_first (link_first[5]),
    .link5_last  (link_last[5]),
    .link5_credit(link_credit[5]),
    .link6_valid (link_valid[6]),
    .link6_ready (link_ready[6]),
    .link6_data  (link_data[6]),
    .link6_first (link_first[6]),
    .link6_last  (link_last[6]),
    .link6_credit(link_credit[6]),
    .link7_valid (link_valid[7]),
    .link7_ready (link_ready[7]),
    .link7_data  (link_data[7]),
    .link7_first (link_first[7]),
    .link7_last  (link_last[7]),
    .link7_credit(link_credit[7]),
    .pp_in_valid (pp_in_valid),
    .pp_in_data  (pp_in_data),
    .pp_out_valid(pp_out_valid),
    .pp_out_data (pp_out_data),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  `include "ftx_tb_bench.svh"
  `include "ftx_tb_tests.svh"

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    test_name = name;
    run_test(name);
    finish_run();
  end

endmodule
