module ftx_reg_file
  import ftx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,

  input  logic                  bus_req,
  input  logic                  bus_write,
  input  logic [15:0]           bus_addr,
  input  logic [31:0]           bus_wdata,
  output logic                  bus_ack,
  output logic [31:0]           bus_rdata,

  output logic                  init_busy,
  output logic [7:0]            init_addr,

  output logic                  block_enable,
  output logic [LINKS-1:0]      link_enable,
  output logic [15:0]           flush_half,
  output logic [3:0]            unit_number,

  output logic [LINKS-1:0]      credit_load,
  output logic [7:0]            credit_load_value,
  input  logic [LINKS-1:0][7:0] credit_count,

  output logic                  mask_req,
  output logic                  mask_write,
  output logic [10:0]           mask_dest,
  output logic [7:0]            mask_wdata,
  input  logic                  mask_done,
  input  logic [7:0]            mask_rdata,

  input  logic [LINKS-1:0]      cell_sent,
  input  logic                  drop_event,
  input  logic                  flush_event,
  input  logic                  dest_error_event,
  input  logic [3:0]            credit_errors,
  input  logic [5:0]            free_cells,
  input  logic [5:0]            queue_free
);

  // word addresses (byte address bits 15:2)
  localparam logic [13:0] WORD_ID            = 14'h0000;
  localparam logic [13:0] WORD_STATUS        = 14'h0001;
  localparam logic [13:0] WORD_CONTROL       = 14'h0002;
  localparam logic [13:0] WORD_LINK_ENABLE   = 14'h0003;
  localparam logic [13:0] WORD_FLUSH_HALF    = 14'h0004;
  localparam logic [13:0] WORD_UNIT          = 14'h0005;
  localparam logic [10:0] GROUP_CREDIT       = 11'h001;
  localparam logic [13:0] WORD_MASK_ADDR     = 14'h0010;
  localparam logic [13:0] WORD_MASK_DATA     = 14'h0011;
  localparam logic [10:0] GROUP_CELLS        = 11'h003;
  localparam logic [13:0] WORD_DROPS         = 14'h0020;
  localparam logic [13:0] WORD_FLUSHES       = 14'h0021;
  localparam logic [13:0] WORD_DEST_ERRORS   = 14'h0022;
  localparam logic [13:0] WORD_CREDIT_ERRORS = 14'h0023;

  localparam logic [31:0] BLOCK_ID           = 32'h4654_5801;
  localparam logic [15:0] FLUSH_HALF_RESET   = 16'd512;

  // init sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_addr <= 8'd0;
    end else if (init_busy) begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == 8'hFF) begin
        init_busy <= 1'b0;
      end
    end
  end

  // request from the bridge
  logic request;

  ftx_sync_2ff u_req_sync (
    .clk     (clk),
    .rst     (rst),
    .data_in (bus_req),
    .data_out(request)
  );

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_EXECUTE,
    BUS_MASK_WAIT,
    BUS_ACK
  } bus_state_t;

  bus_state_t state;
  logic       accept;
  logic       abandoned;
  logic       executing;
  logic       finishing;
  logic       answer;

  assign accept = (state == BUS_IDLE) & request & ~init_busy;

  // The fields are copied at acceptance, because a bridge reset can load new ones while an abandoned
  // access still completes here.
  logic        access_write;
  logic [13:0] access_word;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (accept) begin
      access_write <= bus_write;
      access_word  <= bus_addr[15:2];
      access_wdata <= bus_wdata;
    end
  end

  // decode
  logic       select_mask_data;
  logic       select_credit;
  logic       select_cells;
  logic [2:0] select_link;

  assign select_mask_data = access_word == WORD_MASK_DATA;
  assign select_credit    = access_word[13:3] == GROUP_CREDIT;
  assign select_cells     = access_word[13:3] == GROUP_CELLS;
  assign select_link      = access_word[2:0];

  assign executing = state == BUS_EXECUTE;
  assign finishing = (executing & ~select_mask_data) | ((state == BUS_MASK_WAIT) & mask_done);

  // An access whose request fell before it finished was abandoned by a bridge reset. It completes
  // without an acknowledge, because a later request from the bridge must not take its answer.
  assign answer = request & ~abandoned;

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= BUS_IDLE;
      bus_ack   <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      if (accept) begin
        abandoned <= 1'b0;
      end else if (!request && (state == BUS_EXECUTE || state == BUS_MASK_WAIT)) begin
        abandoned <= 1'b1;
      end

      unique case (state)
        BUS_IDLE: begin
          if (accept) begin
            state <= BUS_EXECUTE;
          end
        end
        BUS_EXECUTE: begin
          if (select_mask_data) begin
            state <= BUS_MASK_WAIT;
          end else if (answer) begin
            state   <= BUS_ACK;
            bus_ack <= 1'b1;
          end else begin
            state <= BUS_IDLE;
          end
        end
        BUS_MASK_WAIT: begin
          if (mask_done) begin
            if (answer) begin
              state   <= BUS_ACK;
              bus_ack <= 1'b1;
            end else begin
              state <= BUS_IDLE;
            end
          end
        end
        BUS_ACK: begin
          if (!request) begin
            state   <= BUS_IDLE;
            bus_ack <= 1'b0;
          end
        end
        default: begin
          state <= BUS_IDLE;
        end
      endcase
    end
  end

  // control registers
  logic [10:0] mask_addr;
  logic        write_strobe;

  assign write_strobe = executing & access_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_enable <= 1'b0;
      link_enable  <= '0;
      flush_half   <= FLUSH_HALF_RESET;
      unit_number  <= 4'd0;
      mask_addr    <= 11'd0;
    end else if (write_strobe) begin
      unique case (access_word)
        WORD_CONTROL:     block_enable <= access_wdata[0];
        WORD_LINK_ENABLE: link_enable  <= access_wdata[LINKS-1:0];
        WORD_FLUSH_HALF:  flush_half   <= access_wdata[15:0];
        WORD_UNIT:        unit_number  <= access_wdata[3:0];
        WORD_MASK_ADDR:   mask_addr    <= access_wdata[10:0];
        default:          ;
      endcase
    end
  end

  // credit load strobe
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_load <= '0;
    end else begin
      for (int link = 0; link < LINKS; link++) begin
        credit_load[link] <= write_strobe & select_credit & (select_link == 3'(link));
      end
    end
  end

  assign credit_load_value = access_wdata[7:0];

  // indirect MASK access
  always_ff @(posedge clk) begin
    if (rst) begin
      mask_req <= 1'b0;
    end else begin
      mask_req <= executing & select_mask_data;
    end
  end

  assign mask_write = access_write;
  assign mask_dest  = mask_addr;
  assign mask_wdata = access_wdata[7:0];

  // event counters
  // Each counter is clocked through gates opened by its own event and the reset, one gate to each 16-bit half.
  // Saturation stays in the data path, because the all-ones compare would make the gate enable late.
  localparam int EVENTS = 4;

  logic [LINKS-1:0][31:0]  cells_count;
  logic [LINKS-1:0][31:0]  cells_next;
  logic [LINKS-1:0][1:0]   clk_cells;
  logic [EVENTS-1:0]       event_seen;
  logic [EVENTS-1:0][31:0] event_count;
  logic [EVENTS-1:0][31:0] event_next;
  logic [EVENTS-1:0][1:0]  clk_event;
  logic [31:0]             drops_count;
  logic [31:0]             flushes_count;
  logic [31:0]             dest_errors_count;
  logic [31:0]             credit_errors_count;

  // cells sent on each link
  for (genvar link = 0; link < LINKS; link++) begin : g_cells
    assign cells_next[link] = rst ? 32'd0 : cells_count[link] + 32'd1;

    for (genvar half = 0; half < 2; half++) begin : g_half
      ftx_clock_gate u_gate (
        .clk      (clk),
        .enable   (rst | cell_sent[link]),
        .test_en  (test_en),
        .clk_gated(clk_cells[link][half])
      );

      always_ff @(posedge clk_cells[link][half]) begin
        cells_count[link][16*half +: 16] <= cells_next[link][16*half +: 16];
      end
    end
  end

  // drops, flushes, destination errors and credit errors, saturating
  // Several links can return a credit at the maximum in one cycle, so the credit error counter adds their count.
  logic [32:0] credit_errors_sum;

  assign event_seen = {|credit_errors, dest_error_event, flush_event, drop_event};
  assign credit_errors_sum = {1'b0, event_count[3]} + 33'(credit_errors);

  for (genvar index = 0; index < EVENTS; index++) begin : g_event
    always_comb begin
      if (rst) begin
        event_next[index] = 32'd0;
      end else if (index == 3) begin
        event_next[index] = credit_errors_sum[32] ? '1 : credit_errors_sum[31:0];
      end else if (event_count[index] != '1) begin
        event_next[index] = event_count[index] + 32'd1;
      end else begin
        event_next[index] = event_count[index];
      end
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      ftx_clock_gate u_gate (
        .clk      (clk),
        .enable   (rst | event_seen[index]),
        .test_en  (test_en),
        .clk_gated(clk_event[index][half])
      );

      always_ff @(posedge clk_event[index][half]) begin
        event_count[index][16*half +: 16] <= event_next[index][16*half +: 16];
      end
    end
  end

  assign drops_count         = event_count[0];
  assign flushes_count       = event_count[1];
  assign dest_errors_count   = event_count[2];
  assign credit_errors_count = event_count[3];

  // read multiplexer
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (select_credit) begin
      read_data[7:0] = credit_count[select_link];
    end else if (select_cells) begin
      read_data = cells_count[select_link];
    end else begin
      unique case (access_word)
        WORD_ID:            read_data = BLOCK_ID;
        WORD_STATUS:        read_data = {10'd0, queue_free, 2'd0, free_cells, 7'd0, ~init_busy};
        WORD_CONTROL:       read_data[0] = block_enable;
        WORD_LINK_ENABLE:   read_data[LINKS-1:0] = link_enable;
        WORD_FLUSH_HALF:    read_data[15:0] = flush_half;
        WORD_UNIT:          read_data[3:0] = unit_number;
        WORD_MASK_ADDR:     read_data[10:0] = mask_addr;
        WORD_DROPS:         read_data = drops_count;
        WORD_FLUSHES:       read_data = flushes_count;
        WORD_DEST_ERRORS:   read_data = dest_errors_count;
        WORD_CREDIT_ERRORS: read_data = credit_errors_count;
        default:            ;
      endcase
    end
  end

  // read data, stable while bus_ack is high
  always_ff @(posedge clk) begin
    if (finishing && !access_write) begin
      if (select_mask_data) begin
        bus_rdata <= {24'd0, mask_rdata};
      end else begin
        bus_rdata <= read_data;
      end
    end
  end

  // handshake checks
  ack_is_state: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    bus_ack == (state == BUS_ACK));

  ack_answers_request: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $rose(bus_ack) |-> $past(request));

  ack_held_until_request_falls: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $fell(bus_ack) |-> !$past(request));

  no_ack_in_sweep: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    init_busy |-> !bus_ack && state == BUS_IDLE);

  read_data_stable: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    bus_ack && $past(bus_ack) |-> bus_rdata === $past(bus_rdata));

  bus_fields_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    request && $past(request) |-> {bus_write, bus_addr, bus_wdata} === $past({bus_write, bus_addr, bus_wdata}));

  sweep_length: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $fell(init_busy) |-> $past(init_addr) == 8'hFF);

  mask_request_pulse: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    mask_req |=> !mask_req);

  mask_fields_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    state == BUS_MASK_WAIT && $past(state == BUS_MASK_WAIT) |-> {mask_write, mask_dest, mask_wdata} === $past({mask_write, mask_dest, mask_wdata}));

  credit_load_single: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(credit_load));

  credit_load_pulse: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    |credit_load |=> ~|credit_load);

endmodule
