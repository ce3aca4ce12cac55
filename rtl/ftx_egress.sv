module ftx_egress
  import ftx_pkg::*;
(
  input  logic                   clk,
  input  logic [LINKS-1:0]       clk_link,
  input  logic                   rst,
  input  logic [3:0]             unit_number,
  input  logic [LINKS-1:0]       link_enable,

  input  logic [LINKS-1:0]       pick_valid,
  input  cell_desc_t [LINKS-1:0] pick_desc,
  output logic [LINKS-1:0]       slot_empty,
  output logic [LINKS-1:0]       link_idle,
  output logic [LINKS-1:0]       work,

  output logic [1:0]             rd_valid,
  output logic [1:0][4:0]        rd_cell,
  output logic [1:0][2:0]        rd_beat,
  input  logic [1:0][255:0]      rd_data,
  output logic [1:0]             release_valid,
  output logic [1:0][4:0]        release_cell,

  output logic [LINKS-1:0]       cell_sent,
  output logic [LINKS-1:0]       link_valid,
  input  logic [LINKS-1:0]       link_ready,
  output logic [LINKS-1:0][63:0] link_data,
  output logic [LINKS-1:0]       link_first,
  output logic [LINKS-1:0]       link_last
);

  // read scheduler
  logic [LINKS-1:0][4:0] slot_cell;
  logic [LINKS-1:0][3:0] slot_beats;
  logic [LINKS-1:0]      room;
  logic [LINKS-1:0][4:0] words_held;
  logic [LINKS-1:0]      grant;
  logic [LINKS-1:0]      read_active;
  logic [1:0]            data_at_buffer;
  logic [1:0][LINKS-1:0] data_at_east;

  ftx_read_sched u_read_sched (
    .clk           (clk),
    .rst           (rst),
    .pick_valid    (pick_valid),
    .slot_empty    (slot_empty),
    .slot_cell     (slot_cell),
    .slot_beats    (slot_beats),
    .room          (room),
    .words_held    (words_held),
    .grant         (grant),
    .read_active   (read_active),
    .data_at_buffer(data_at_buffer),
    .data_at_east  (data_at_east),
    .rd_valid      (rd_valid),
    .rd_cell       (rd_cell),
    .rd_beat       (rd_beat),
    .release_valid (release_valid),
    .release_cell  (release_cell)
  );

  // second read data registers, at the head of the east column, one beat a bank
  logic [1:0][255:0] east_data;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (data_at_buffer[bank]) begin
        east_data[bank] <= rd_data[bank];
      end
    end
  end

  // gearboxes
  for (genvar link = 0; link < LINKS; link++) begin : g_gearbox
    ftx_gearbox u_gearbox (
      .clk        (clk),
      .clk_gated  (clk_link[link]),
      .rst        (rst),
      .unit_number(unit_number),
      .pick_valid (pick_valid[link]),
      .pick_desc  (pick_desc[link]),
      .slot_empty (slot_empty[link]),
      .slot_cell  (slot_cell[link]),
      .slot_beats (slot_beats[link]),
      .link_idle  (link_idle[link]),
      .work       (work[link]),
      .grant      (grant[link]),
      .read_active(read_active[link]),
      .room       (room[link]),
      .words_held (words_held[link]),
      .fifo_write (data_at_east[0][link] | data_at_east[1][link]),
      .fifo_bank  (data_at_east[1][link]),
      .fifo_data  (east_data),
      .cell_sent  (cell_sent[link]),
      .link_valid (link_valid[link]),
      .link_ready (link_ready[link]),
      .link_data  (link_data[link]),
      .link_first (link_first[link]),
      .link_last  (link_last[link])
    );
  end

  one_beat_per_gearbox: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (data_at_east[0] & data_at_east[1]) == '0);

  // a disabled link gets no new cell, but a pick decided before the enable fell may still arrive
  pick_enabled_link: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (pick_valid & ~link_enable & ~$past(link_enable)) == '0);

endmodule
