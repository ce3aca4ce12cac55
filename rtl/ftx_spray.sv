module ftx_spray
  import ftx_pkg::*;
#(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic                  init_busy,
  input  logic [7:0]            init_addr,

  input  logic                  close_valid,
  input  cell_desc_t            close_desc,
  output logic [5:0]            queue_free,

  input  logic [LINKS-1:0]      link_enable,
  input  logic [LINKS-1:0]      link_credit,
  input  logic [LINKS-1:0]      credit_load,
  input  logic [7:0]            credit_load_value,
  output logic [LINKS-1:0][7:0] credit_count,

  input  logic [LINKS-1:0]      slot_empty,
  input  logic [LINKS-1:0]      link_idle,
  output logic [LINKS-1:0]      pick_valid,
  output cell_desc_t [LINKS-1:0] pick_desc,

  output logic                  drop_valid,
  output logic [4:0]            drop_cell,
  output logic                  drop_event,
  output logic [3:0]            credit_errors,

  input  logic                  mask_req,
  input  logic                  mask_write,
  input  logic [10:0]           mask_dest,
  input  logic [7:0]            mask_wdata,
  output logic                  mask_done,
  output logic [7:0]            mask_rdata
);

  localparam int WINDOW = 4;

  // close stage and MASK lookup
  logic         push_valid;
  queue_entry_t push_entry;

  ftx_spray_close u_close (
    .clk        (clk),
    .rst        (rst),
    .init_busy  (init_busy),
    .init_addr  (init_addr),
    .close_valid(close_valid),
    .close_desc (close_desc),
    .push_valid (push_valid),
    .push_entry (push_entry),
    .mask_req   (mask_req),
    .mask_write (mask_write),
    .mask_dest  (mask_dest),
    .mask_wdata (mask_wdata),
    .mask_done  (mask_done),
    .mask_rdata (mask_rdata)
  );

  // spray queue
  logic [WINDOW-1:0]             first_entry;
  logic [WINDOW-1:0]             second_entry;
  logic [WINDOW-1:0]             drop_entry;
  logic [WINDOW-1:0]             entry_valid;
  queue_entry_t [WINDOW-1:0]     entry;
  logic [WINDOW-1:0][WINDOW-1:0] entry_older;

  ftx_spray_queue #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .WINDOW     (WINDOW)
  ) u_queue (
    .clk          (clk),
    .rst          (rst),
    .push_valid   (push_valid),
    .push_entry   (push_entry),
    .lookup_next  (close_valid),
    .first_remove (first_entry),
    .second_remove(second_entry | drop_entry),
    .entry_valid  (entry_valid),
    .entry        (entry),
    .entry_older  (entry_older),
    .queue_free   (queue_free)
  );

  // link state seen by the pick
  // A pick leaves through a register and fills the slot one edge later, so a link picked last cycle still shows
  // an empty slot and an idle gearbox, and is masked here.
  logic [LINKS-1:0]              credit_available;
  logic [LINKS-1:0]              link_open;
  logic [LINKS-1:0]              link_free;
  logic [WINDOW-1:0][LINKS-1:0]  entry_mask;
  logic                          pick_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_enable <= 1'b0;
    end else begin
      pick_enable <= ~init_busy;
    end
  end

  assign link_open = link_enable & credit_available & slot_empty & ~pick_valid & {LINKS{pick_enable}};
  assign link_free = link_idle & ~pick_valid;

  for (genvar e = 0; e < WINDOW; e++) begin : g_entry_mask
    assign entry_mask[e] = entry[e].mask;
  end

  // two-cell pick
  logic [LINKS-1:0] first_link;
  logic [LINKS-1:0] second_link;

  ftx_spray_pick #(
    .WINDOW(WINDOW)
  ) u_pick (
    .clk         (clk),
    .rst         (rst),
    .entry_valid (entry_valid),
    .entry_mask  (entry_mask),
    .entry_older (entry_older),
    .link_enable (link_enable),
    .link_open   (link_open),
    .link_idle   (link_free),
    .first_entry (first_entry),
    .first_link  (first_link),
    .second_entry(second_entry),
    .second_link (second_link),
    .drop_entry  (drop_entry)
  );

  // credits
  ftx_spray_credit u_credit (
    .clk               (clk),
    .rst               (rst),
    .init_busy         (init_busy),
    .link_credit       (link_credit),
    .credit_load       (credit_load),
    .credit_load_value (credit_load_value),
    .pick              (first_link | second_link),
    .credit_count      (credit_count),
    .credit_available  (credit_available),
    .credit_errors     (credit_errors)
  );

  // pick registers
  // Only the two chosen descriptors are registered. Each link takes one of them by its own select bit.
  logic [LINKS-1:0] pick_second;
  cell_desc_t       first_desc;
  cell_desc_t       second_desc;
  cell_desc_t       first_desc_next;
  cell_desc_t       second_desc_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= '0;
    end else begin
      pick_valid <= first_link | second_link;
    end
  end

  always_ff @(posedge clk) begin
    pick_second <= second_link;
  end

  always_comb begin
    first_desc_next = '0;
    second_desc_next = '0;
    for (int e = 0; e < WINDOW; e++) begin
      first_desc_next = first_desc_next | (entry[e].desc & {$bits(cell_desc_t){first_entry[e]}});
      second_desc_next = second_desc_next | (entry[e].desc & {$bits(cell_desc_t){second_entry[e]}});
    end
  end

  // descriptor clock gates
  // A descriptor register loads zero in every cycle without a pick, so it can change only while the window
  // holds an entry or at the edge after. The gates open for both and for the reset. The window's valid bits
  // come straight from registers, where the pick itself would give the gates a late enable.
  localparam int DESC_BITS = $bits(cell_desc_t);
  localparam int DESC_SLICES = 4;

  logic                        window_busy;
  logic                        window_busy_last;
  logic                        desc_load;
  logic [1:0][DESC_SLICES-1:0] clk_desc;

  assign window_busy = |entry_valid;
  assign desc_load   = rst | window_busy | window_busy_last;

  always_ff @(posedge clk) begin
    window_busy_last <= window_busy;
  end

  for (genvar slice = 0; slice < DESC_SLICES; slice++) begin : g_desc
    localparam int LOW = 16 * slice;
    localparam int WIDTH = (slice == DESC_SLICES - 1) ? DESC_BITS - LOW : 16;

    for (genvar order = 0; order < 2; order++) begin : g_gate
      ftx_clock_gate u_gate (
        .clk      (clk),
        .enable   (desc_load),
        .test_en  (test_en),
        .clk_gated(clk_desc[order][slice])
      );
    end

    always_ff @(posedge clk_desc[0][slice]) begin
      first_desc[LOW +: WIDTH] <= first_desc_next[LOW +: WIDTH];
    end

    always_ff @(posedge clk_desc[1][slice]) begin
      second_desc[LOW +: WIDTH] <= second_desc_next[LOW +: WIDTH];
    end
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_pick_desc
    assign pick_desc[link] = pick_second[link] ? second_desc : first_desc;
  end

  // drop register
  logic [4:0] drop_cell_next;

  always_comb begin
    drop_cell_next = '0;
    for (int e = 0; e < WINDOW; e++) begin
      drop_cell_next = drop_cell_next | (entry[e].desc.cell_id & {5{drop_entry[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= |drop_entry;
    end
  end

  always_ff @(posedge clk) begin
    drop_cell <= drop_cell_next;
  end

  assign drop_event = drop_valid;

  // checks
  spray_two_picks: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $countones(pick_valid) <= 2);

  spray_pick_empty_slot: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(|(pick_valid & ~slot_empty)));

  spray_no_pick_in_init: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    init_busy |-> !(|(first_link | second_link)));

endmodule
