`timescale 1ns/1ps
module reset_xcheck_tb;

  // clocks
  logic clk_core = 1'b0;
  logic clk_pp = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_clk = 1'b0;

  always #0.5 clk_core = ~clk_core;
  always #0.45454 clk_pp = ~clk_pp;
  always #5 clk_reg = ~clk_reg;
  always #5 scan_clk = ~scan_clk;

  // ports: inputs are unknown during reset, then idle except for one register read
`ifdef XCHECK_SKIP_CORE_RESET
  logic          rst_core_n = 1'b1;
`else
  logic          rst_core_n = 1'b0;
`endif
  logic          rst_pp_n = 1'b0;
  logic          rst_reg_n = 1'b0;
  logic          scan_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [23:0]   scan_in = 'x;
  logic [23:0]   scan_out;
  logic          dq_valid = 1'bx;
  logic          dq_ready;
  logic [255:0]  dq_data = 'x;
  logic          dq_sop = 1'bx;
  logic          dq_eop = 1'bx;
  logic [5:0]    dq_bytes = 'x;
  logic [7:0]    dq_context = 'x;
  logic [10:0]   dq_dest = 'x;
  logic          pp_in_valid = 1'b0;
  logic [543:0]  pp_in_data = 'x;
  logic          pp_out_valid;
  logic [543:0]  pp_out_data;
  logic          reg_req = 1'bx;
  logic          reg_ack;
  logic          reg_write = 1'bx;
  logic [15:0]   reg_addr = 'x;
  logic [31:0]   reg_wdata = 'x;
  logic [31:0]   reg_rdata;

  logic [7:0]        link_ready = 'x;
  logic [7:0]        link_credit = 'x;
  logic [7:0]        link_valid;
  logic [7:0]        link_first;
  logic [7:0]        link_last;
  logic [7:0][63:0]  link_data;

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

  // control outputs
  bit checking = 1'b0;
  int unknown_count = 0;
  bit reported [string];

  task automatic check_known(input string name, input logic [31:0] value, input int width);
    string bit_name;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown_count++;
        bit_name = $sformatf("%s[%0d]", name, bit_index);
        if (!reported.exists(bit_name)) begin
          reported[bit_name] = 1'b1;
          $display("unknown: %s = %b from %0t", bit_name, value[bit_index], $realtime);
        end
      end
    end
  endtask

  task automatic check_outputs;
    check_known("dq_ready", 32'(dq_ready), 1);
    check_known("link_valid", 32'(link_valid), 8);
    check_known("link_first", 32'(link_first), 8);
    check_known("link_last", 32'(link_last), 8);
    check_known("reg_ack", 32'(reg_ack), 1);
    check_known("pp_out_valid", 32'(pp_out_valid), 1);
    check_known("scan_out", 32'(scan_out), 24);
  endtask

  always @(posedge clk_core or negedge clk_core or posedge clk_pp or posedge clk_reg) begin
    if (checking) begin
      check_outputs();
    end
  end

  // reset and release
  int status_errors = 0;

  initial begin
    #200.3;
    rst_core_n = 1'b1;
    rst_pp_n = 1'b1;
    rst_reg_n = 1'b1;
    scan_in = '0;
    dq_valid = 1'b0;
    dq_data = '0;
    dq_sop = 1'b0;
    dq_eop = 1'b0;
    dq_bytes = '0;
    dq_context = '0;
    dq_dest = '0;
    pp_in_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    link_ready = '1;
    link_credit = '0;
    checking = 1'b1;

    // past the init sweep, then read STATUS to see that the sweep has ended
    #400;
    @(posedge clk_reg);
    #1;
    reg_addr = 16'h0004;
    reg_req = 1'b1;
    for (int cycle = 0; cycle < 20 && reg_ack !== 1'b1; cycle++) begin
      @(posedge clk_reg);
    end
    if (reg_ack !== 1'b1 || reg_rdata[0] !== 1'b1) begin
      status_errors++;
      $display("status read: reg_ack %b, reg_rdata %h", reg_ack, reg_rdata);
    end
    #1;
    reg_req = 1'b0;
    repeat (5) @(posedge clk_reg);

    checking = 1'b0;
    if (unknown_count == 0 && status_errors == 0) begin
      $display("RESET XCHECK PASS: control outputs known after reset");
    end else begin
      $display("RESET XCHECK FAIL: %0d unknown control output samples, %0d status errors", unknown_count, status_errors);
    end
    $finish;
  end

endmodule
