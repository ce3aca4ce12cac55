module ftx_spray_close
  import ftx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         init_busy,
  input  logic [7:0]   init_addr,
  input  logic         close_valid,
  input  cell_desc_t   close_desc,
  output logic         push_valid,
  output queue_entry_t push_entry,
  input  logic         mask_req,
  input  logic         mask_write,
  input  logic [10:0]  mask_dest,
  input  logic [7:0]   mask_wdata,
  output logic         mask_done,
  output logic [7:0]   mask_rdata
);

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_CAPTURE,
    ACCESS_WRITE,
    ACCESS_DONE
  } access_state_t;

  access_state_t access_state;
  logic [63:0]   access_row;
  logic          port_free;
  logic          access_read;
  logic          access_write;

  // lookups take the port first
  assign port_free = ~init_busy & ~close_valid;
  assign access_read = (access_state == ACCESS_READ) & port_free;
  assign access_write = (access_state == ACCESS_WRITE) & port_free;

  // mask row with the register lane replaced
  logic [63:0] merged_row;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (mask_dest[2:0] == lane[2:0]) begin
        merged_row[8*lane +: 8] = mask_wdata;
      end else begin
        merged_row[8*lane +: 8] = access_row[8*lane +: 8];
      end
    end
  end

  // MASK macro
  logic        mask_enable;
  logic        mask_write_enable;
  logic [7:0]  mask_addr;
  logic [63:0] mask_wdata_row;
  logic [63:0] mask_row;

  assign mask_enable = init_busy | close_valid | access_read | access_write;
  assign mask_write_enable = init_busy | access_write;

  always_comb begin
    if (init_busy) begin
      mask_addr = init_addr;
    end else if (close_valid) begin
      mask_addr = close_desc.dest[10:3];
    end else begin
      mask_addr = mask_dest[10:3];
    end
  end

  assign mask_wdata_row = init_busy ? '0 : merged_row;

  ftx_sram_256x64 u_mask (
    .clk   (clk),
    .enable(mask_enable),
    .write (mask_write_enable),
    .addr  (mask_addr),
    .wdata (mask_wdata_row),
    .rdata (mask_row)
  );

  // lookup stage
  logic       lookup_valid;
  cell_desc_t lookup_desc;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= close_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      lookup_desc <= close_desc;
    end
  end

  assign push_valid = lookup_valid;
  assign push_entry.desc = lookup_desc;
  assign push_entry.mask = mask_row[8*lookup_desc.dest[2:0] +: 8];

  // register access
  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (mask_req) begin
            access_state <= ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          if (access_read) begin
            access_state <= ACCESS_CAPTURE;
          end
        end
        ACCESS_CAPTURE: begin
          access_state <= mask_write ? ACCESS_WRITE : ACCESS_DONE;
        end
        ACCESS_WRITE: begin
          if (access_write) begin
            access_state <= ACCESS_DONE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_CAPTURE) begin
      access_row <= mask_row;
    end
  end

  assign mask_done = access_state == ACCESS_DONE;
  assign mask_rdata = access_row[8*mask_dest[2:0] +: 8];

  // checks
  close_not_in_init: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    close_valid |-> !init_busy);

  mask_request_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    mask_req |-> access_state == ACCESS_IDLE);

endmodule
