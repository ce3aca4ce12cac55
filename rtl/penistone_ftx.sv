module penistone_ftx
  import ftx_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic         clk_core,
  input  logic         clk_pp,
  input  logic         clk_reg,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_pp_n,
  input  logic         rst_reg_n,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

  input  logic         dq_valid,
  output logic         dq_ready,
  input  logic [255:0] dq_data,
  input  logic         dq_sop,
  input  logic         dq_eop,
  input  logic [5:0]   dq_bytes,
  input  logic [7:0]   dq_context,
  input  logic [10:0]  dq_dest,

  output logic         link0_valid,
  input  logic         link0_ready,
  output logic [63:0]  link0_data,
  output logic         link0_first,
  output logic         link0_last,
  input  logic         link0_credit,
  output logic         link1_valid,
  input  logic         link1_ready,
  output logic [63:0]  link1_data,
  output logic         link1_first,
  output logic         link1_last,
  input  logic         link1_credit,
  output logic         link2_valid,
  input  logic         link2_ready,
  output logic [63:0]  link2_data,
  output logic         link2_first,
  output logic         link2_last,
  input  logic         link2_credit,
  output logic         link3_valid,
  input  logic         link3_ready,
  output logic [63:0]  link3_data,
  output logic         link3_first,
  output logic         link3_last,
  input  logic         link3_credit,
  output logic         link4_valid,
  input  logic         link4_ready,
  output logic [63:0]  link4_data,
  output logic         link4_first,
  output logic         link4_last,
  input  logic         link4_credit,
  output logic         link5_valid,
  input  logic         link5_ready,
  output logic [63:0]  link5_data,
  output logic         link5_first,
  output logic         link5_last,
  input  logic         link5_credit,
  output logic         link6_valid,
  input  logic         link6_ready,
  output logic [63:0]  link6_data,
  output logic         link6_first,
  output logic         link6_last,
  input  logic         link6_credit,
  output logic         link7_valid,
  input  logic         link7_ready,
  output logic [63:0]  link7_data,
  output logic         link7_first,
  output logic         link7_last,
  input  logic         link7_credit,

  input  logic         pp_in_valid,
  input  logic [543:0] pp_in_data,
  output logic         pp_out_valid,
  output logic [543:0] pp_out_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  // test clock multiplexers
  logic clk;
  logic clk_pp_root;
  logic clk_reg_root;

  ftx_clock_mux u_clk_core_mux (
    .clk_func (clk_core),
    .clk_test (scan_clk),
    .test_mode(scan_mode),
    .clk_out  (clk)
  );

  ftx_clock_mux u_clk_pp_mux (
    .clk_func (clk_pp),
    .clk_test (scan_clk),
    .test_mode(scan_mode),
    .clk_out  (clk_pp_root)
  );

  ftx_clock_mux u_clk_reg_mux (
    .clk_func (clk_reg),
    .clk_test (scan_clk),
    .test_mode(scan_mode),
    .clk_out  (clk_reg_root)
  );

  // reset synchronizers
  logic rst;
  logic rst_pp;
  logic rst_reg;

  ftx_reset_sync u_rst_core_sync (
    .clk    (clk),
    .rst_n_in(rst_core_n),
    .rst_out(rst)
  );

  ftx_reset_sync u_rst_pp_sync (
    .clk    (clk_pp_root),
    .rst_n_in(rst_pp_n),
    .rst_out(rst_pp)
  );

  ftx_reset_sync u_rst_reg_sync (
    .clk    (clk_reg_root),
    .rst_n_in(rst_reg_n),
    .rst_out(rst_reg)
  );

  // scan ports stay unconnected until stitching
  assign scan_out = '0;

  // link port bundles
  logic [LINKS-1:0]       link_valid;
  logic [LINKS-1:0]       link_ready;
  logic [LINKS-1:0][63:0] link_data;
  logic [LINKS-1:0]       link_first;
  logic [LINKS-1:0]       link_last;
  logic [LINKS-1:0]       link_credit;

  assign link_ready  = {link7_ready, link6_ready, link5_ready, link4_ready,
                        link3_ready, link2_ready, link1_ready, link0_ready};
  assign link_credit = {link7_credit, link6_credit, link5_credit, link4_credit,
                        link3_credit, link2_credit, link1_credit, link0_credit};

  assign link0_valid = link_valid[0];
  assign link1_valid = link_valid[1];
  assign link2_valid = link_valid[2];
  assign link3_valid = link_valid[3];
  assign link4_valid = link_valid[4];
  assign link5_valid = link_valid[5];
  assign link6_valid = link_valid[6];
  assign link7_valid = link_valid[7];
  assign link0_data  = link_data[0];
  assign link1_data  = link_data[1];
  assign link2_data  = link_data[2];
  assign link3_data  = link_data[3];
  assign link4_data  = link_data[4];
  assign link5_data  = link_data[5];
  assign link6_data  = link_data[6];
  assign link7_data  = link_data[7];
  assign link0_first = link_first[0];
  assign link1_first = link_first[1];
  assign link2_first = link_first[2];
  assign link3_first = link_first[3];
  assign link4_first = link_first[4];
  assign link5_first = link_first[5];
  assign link6_first = link_first[6];
  assign link7_first = link_first[7];
  assign link0_last  = link_last[0];
  assign link1_last  = link_last[1];
  assign link2_last  = link_last[2];
  assign link3_last  = link_last[3];
  assign link4_last  = link_last[4];
  assign link5_last  = link_last[5];
  assign link6_last  = link_last[6];
  assign link7_last  = link_last[7];

  // register port
  logic        bus_req;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;

  ftx_reg_bridge u_reg_bridge (
    .clk      (clk_reg_root),
    .rst      (rst_reg),
    .reg_req  (reg_req),
    .reg_ack  (reg_ack),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .bus_req  (bus_req),
    .bus_write(bus_write),
    .bus_addr (bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack  (bus_ack),
    .bus_rdata(bus_rdata)
  );

  logic                  init_busy;
  logic [7:0]            init_addr;
  logic                  block_enable;
  logic [LINKS-1:0]      link_enable;
  logic [15:0]           flush_half;
  logic [3:0]            unit_number;
  logic [LINKS-1:0]      credit_load;
  logic [7:0]            credit_load_value;
  logic [LINKS-1:0][7:0] credit_count;
  logic                  mask_req;
  logic                  mask_write;
  logic [10:0]           mask_dest;
  logic [7:0]            mask_wdata;
  logic                  mask_done;
  logic [7:0]            mask_rdata;
  logic [LINKS-1:0]      cell_sent;
  logic                  drop_event;
  logic                  flush_event;
  logic                  dest_error_event;
  logic [3:0]            credit_errors;
  logic [5:0]            free_cells;
  logic [5:0]            queue_free;

  ftx_reg_file u_reg_file (
    .clk               (clk),
    .rst               (rst),
    .test_en           (scan_en),
    .bus_req           (bus_req),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack),
    .bus_rdata         (bus_rdata),
    .init_busy         (init_busy),
    .init_addr         (init_addr),
    .block_enable      (block_enable),
    .link_enable       (link_enable),
    .flush_half        (flush_half),
    .unit_number       (unit_number),
    .credit_load       (credit_load),
    .credit_load_value (credit_load_value),
    .credit_count      (credit_count),
    .mask_req          (mask_req),
    .mask_write        (mask_write),
    .mask_dest         (mask_dest),
    .mask_wdata        (mask_wdata),
    .mask_done         (mask_done),
    .mask_rdata        (mask_rdata),
    .cell_sent         (cell_sent),
    .drop_event        (drop_event),
    .flush_event       (flush_event),
    .dest_error_event  (dest_error_event),
    .credit_errors     (credit_errors),
    .free_cells        (free_cells),
    .queue_free        (queue_free)
  );

  // regional clock gates on the core trunk
  logic             clk_packer;
  logic [LINKS-1:0] clk_link;
  logic             packer_work;
  logic [LINKS-1:0] link_work;
  logic             dq_handshake;

  assign dq_handshake = dq_valid & dq_ready;

  ftx_region_gate u_gate_packer (
    .clk      (clk),
    .rst      (rst),
    .init_busy(init_busy),
    .work     (dq_handshake | packer_work),
    .test_en  (scan_en),
    .clk_gated(clk_packer)
  );

  for (genvar link = 0; link < LINKS; link++) begin : g_link_gate
    ftx_region_gate u_gate_link (
      .clk      (clk),
      .rst      (rst),
      .init_busy(init_busy),
      .work     (link_work[link]),
      .test_en  (scan_en),
      .clk_gated(clk_link[link])
    );
  end

  // dequeue
  logic         accept_allowed;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_sop;
  logic         beat_eop;
  logic [5:0]   beat_bytes;
  logic [7:0]   beat_context;
  logic [10:0]  beat_dest;

  ftx_dequeue u_dequeue (
    .clk           (clk),
    .rst           (rst),
    .test_en       (scan_en),
    .dq_valid      (dq_valid),
    .dq_ready      (dq_ready),
    .dq_data       (dq_data),
    .dq_sop        (dq_sop),
    .dq_eop        (dq_eop),
    .dq_bytes      (dq_bytes),
    .dq_context    (dq_context),
    .dq_dest       (dq_dest),
    .accept_allowed(accept_allowed),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_sop      (beat_sop),
    .beat_eop      (beat_eop),
    .beat_bytes    (beat_bytes),
    .beat_context  (beat_context),
    .beat_dest     (beat_dest)
  );

  // packer
  logic         cb_wr_valid;
  logic [4:0]   cb_wr_cell;
  logic [2:0]   cb_wr_beat;
  logic [255:0] cb_wr_data;
  logic         cell_alloc;
  logic         free_cell_valid;
  logic [4:0]   free_cell_id;
  logic         close_valid;
  cell_desc_t   close_desc;

  ftx_packer u_packer (
    .clk             (clk),
    .clk_gated       (clk_packer),
    .rst             (rst),
    .test_en         (scan_en),
    .init_busy       (init_busy),
    .init_addr       (init_addr),
    .block_enable    (block_enable),
    .flush_half      (flush_half),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_sop        (beat_sop),
    .beat_eop        (beat_eop),
    .beat_bytes      (beat_bytes),
    .beat_context    (beat_context),
    .beat_dest       (beat_dest),
    .accept_allowed  (accept_allowed),
    .work            (packer_work),
    .free_cell_valid (free_cell_valid),
    .free_cell_id    (free_cell_id),
    .free_cells      (free_cells),
    .queue_free      (queue_free),
    .cell_alloc      (cell_alloc),
    .cb_wr_valid     (cb_wr_valid),
    .cb_wr_cell      (cb_wr_cell),
    .cb_wr_beat      (cb_wr_beat),
    .cb_wr_data      (cb_wr_data),
    .close_valid     (close_valid),
    .close_desc      (close_desc),
    .flush_event     (flush_event),
    .dest_error_event(dest_error_event)
  );

  // cell buffer and free list
  logic [1:0]        rd_valid;
  logic [1:0][4:0]   rd_cell;
  logic [1:0][2:0]   rd_beat;
  logic [1:0][255:0] rd_data;
  logic [1:0]        free_valid;
  logic [1:0][4:0]   free_cell;
  logic              drop_valid;
  logic [4:0]        drop_cell;

  ftx_cell_buffer u_cell_buffer (
    .clk            (clk),
    .wclk           (clk_packer),
    .rst            (rst),
    .wr_valid       (cb_wr_valid),
    .wr_cell        (cb_wr_cell),
    .wr_beat        (cb_wr_beat),
    .wr_data        (cb_wr_data),
    .rd_valid       (rd_valid),
    .rd_cell        (rd_cell),
    .rd_beat        (rd_beat),
    .rd_data        (rd_data),
    .cell_alloc     (cell_alloc),
    .free_cell_valid(free_cell_valid),
    .free_cell_id   (free_cell_id),
    .free_cells     (free_cells),
    .release_valid  (free_valid),
    .release_cell   (free_cell),
    .drop_valid     (drop_valid),
    .drop_cell      (drop_cell)
  );

  // spray queue and sprayer
  logic [LINKS-1:0]             slot_empty;
  logic [LINKS-1:0]             link_idle;
  logic [LINKS-1:0]             pick_valid;
  cell_desc_t [LINKS-1:0]       pick_desc;

  ftx_spray #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_spray (
    .clk               (clk),
    .rst               (rst),
    .test_en           (scan_en),
    .init_busy         (init_busy),
    .init_addr         (init_addr),
    .close_valid       (close_valid),
    .close_desc        (close_desc),
    .queue_free        (queue_free),
    .link_enable       (link_enable),
    .link_credit       (link_credit),
    .credit_load       (credit_load),
    .credit_load_value (credit_load_value),
    .credit_count      (credit_count),
    .slot_empty        (slot_empty),
    .link_idle         (link_idle),
    .pick_valid        (pick_valid),
    .pick_desc         (pick_desc),
    .drop_valid        (drop_valid),
    .drop_cell         (drop_cell),
    .drop_event        (drop_event),
    .credit_errors     (credit_errors),
    .mask_req          (mask_req),
    .mask_write        (mask_write),
    .mask_dest         (mask_dest),
    .mask_wdata        (mask_wdata),
    .mask_done         (mask_done),
    .mask_rdata        (mask_rdata)
  );

  // read scheduler and gearboxes
  ftx_egress u_egress (
    .clk          (clk),
    .clk_link     (clk_link),
    .rst          (rst),
    .unit_number  (unit_number),
    .link_enable  (link_enable),
    .pick_valid   (pick_valid),
    .pick_desc    (pick_desc),
    .slot_empty   (slot_empty),
    .link_idle    (link_idle),
    .work         (link_work),
    .rd_valid     (rd_valid),
    .rd_cell      (rd_cell),
    .rd_beat      (rd_beat),
    .rd_data      (rd_data),
    .release_valid(free_valid),
    .release_cell (free_cell),
    .cell_sent    (cell_sent),
    .link_valid   (link_valid),
    .link_ready   (link_ready),
    .link_data    (link_data),
    .link_first   (link_first),
    .link_last    (link_last)
  );

  // descriptor pass-through on clk_pp
  ftx_desc_stages u_desc_stages (
    .clk         (clk_pp_root),
    .rst         (rst_pp),
    .test_en     (scan_en),
    .pp_in_valid (pp_in_valid),
    .pp_in_data  (pp_in_data),
    .pp_out_valid(pp_out_valid),
    .pp_out_data (pp_out_data)
  );

endmodule
