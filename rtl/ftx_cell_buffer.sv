module ftx_cell_buffer
  import ftx_pkg::*;
(
  input  logic              clk,
  input  logic              wclk,
  input  logic              rst,

  input  logic              wr_valid,
  input  logic [4:0]        wr_cell,
  input  logic [2:0]        wr_beat,
  input  logic [255:0]      wr_data,

  input  logic [1:0]        rd_valid,
  input  logic [1:0][4:0]   rd_cell,
  input  logic [1:0][2:0]   rd_beat,
  output logic [1:0][255:0] rd_data,

  input  logic              cell_alloc,
  output logic              free_cell_valid,
  output logic [4:0]        free_cell_id,
  output logic [5:0]        free_cells,
  input  logic [1:0]        release_valid,
  input  logic [1:0][4:0]   release_cell,
  input  logic              drop_valid,
  input  logic [4:0]        drop_cell
);

  // bank select and rows, one read port a bank
  logic [1:0]      bank_write;
  logic [6:0]      write_row;
  logic [1:0][6:0] read_row;

  assign bank_write[0] = wr_valid & ~wr_beat[0];
  assign bank_write[1] = wr_valid & wr_beat[0];
  assign write_row     = {wr_cell, wr_beat[2:1]};
  assign read_row[0]   = {rd_cell[0], rd_beat[0][2:1]};
  assign read_row[1]   = {rd_cell[1], rd_beat[1][2:1]};

  // bank 0: CB0 to CB3
  logic [1:0][255:0] bank_data;

  ftx_regfile_128x64 u_cb0 (
    .wclk (wclk),
    .write(bank_write[0]),
    .waddr(write_row),
    .wdata(wr_data[63:0]),
    .rclk (clk),
    .read (rd_valid[0]),
    .raddr(read_row[0]),
    .rdata(bank_data[0][63:0])
  );

  ftx_regfile_128x64 u_cb1 (
    .wclk (wclk),
    .write(bank_write[0]),
    .waddr(write_row),
    .wdata(wr_data[127:64]),
    .rclk (clk),
    .read (rd_valid[0]),
    .raddr(read_row[0]),
    .rdata(bank_data[0][127:64])
  );

  ftx_regfile_128x64 u_cb2 (
    .wclk (wclk),
    .write(bank_write[0]),
    .waddr(write_row),
    .wdata(wr_data[191:128]),
    .rclk (clk),
    .read (rd_valid[0]),
    .raddr(read_row[0]),
    .rdata(bank_data[0][191:128])
  );

  ftx_regfile_128x64 u_cb3 (
    .wclk (wclk),
    .write(bank_write[0]),
    .waddr(write_row),
    .wdata(wr_data[255:192]),
    .rclk (clk),
    .read (rd_valid[0]),
    .raddr(read_row[0]),
    .rdata(bank_data[0][255:192])
  );

  // bank 1: CB4 to CB7
  ftx_regfile_128x64 u_cb4 (
    .wclk (wclk),
    .write(bank_write[1]),
    .waddr(write_row),
    .wdata(wr_data[63:0]),
    .rclk (clk),
    .read (rd_valid[1]),
    .raddr(read_row[1]),
    .rdata(bank_data[1][63:0])
  );

  ftx_regfile_128x64 u_cb5 (
    .wclk (wclk),
    .write(bank_write[1]),
    .waddr(write_row),
    .wdata(wr_data[127:64]),
    .rclk (clk),
    .read (rd_valid[1]),
    .raddr(read_row[1]),
    .rdata(bank_data[1][127:64])
  );

  ftx_regfile_128x64 u_cb6 (
    .wclk (wclk),
    .write(bank_write[1]),
    .waddr(write_row),
    .wdata(wr_data[191:128]),
    .rclk (clk),
    .read (rd_valid[1]),
    .raddr(read_row[1]),
    .rdata(bank_data[1][191:128])
  );

  ftx_regfile_128x64 u_cb7 (
    .wclk (wclk),
    .write(bank_write[1]),
    .waddr(write_row),
    .wdata(wr_data[255:192]),
    .rclk (clk),
    .read (rd_valid[1]),
    .raddr(read_row[1]),
    .rdata(bank_data[1][255:192])
  );

  // read data registers, one beat a bank
  logic [1:0] read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= '0;
    end else begin
      read_pending <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (read_pending[bank]) begin
        rd_data[bank] <= bank_data[bank];
      end
    end
  end

  // free list
  logic [CELLS-1:0] free_map;
  logic [CELLS-1:0] alloc_mask;
  logic [CELLS-1:0] return_mask;
  logic [CELLS-1:0] free_map_next;
  logic [4:0]       lowest_free;
  logic [5:0]       free_cells_next;

  always_comb begin
    alloc_mask = '0;
    if (cell_alloc) begin
      alloc_mask[free_cell_id] = 1'b1;
    end
    return_mask = '0;
    for (int bank = 0; bank < 2; bank++) begin
      if (release_valid[bank]) begin
        return_mask[release_cell[bank]] = 1'b1;
      end
    end
    if (drop_valid) begin
      return_mask[drop_cell] = 1'b1;
    end
    free_map_next = (free_map & ~alloc_mask) | return_mask;
  end

  always_comb begin
    lowest_free = '0;
    for (int index = CELLS - 1; index >= 0; index--) begin
      if (free_map_next[index]) begin
        lowest_free = 5'(index);
      end
    end
  end

  assign free_cells_next = free_cells - 6'(cell_alloc) + 6'(release_valid[0]) + 6'(release_valid[1]) + 6'(drop_valid);

  // the lowest free cell and the count are registered from the next map, so they match free_map
  always_ff @(posedge clk) begin
    if (rst) begin
      free_map        <= '1;
      free_cell_valid <= 1'b1;
      free_cell_id    <= '0;
      free_cells      <= 6'(CELLS);
    end else begin
      free_map        <= free_map_next;
      free_cell_valid <= |free_map_next;
      free_cell_id    <= lowest_free;
      free_cells      <= free_cells_next;
    end
  end

  // invariants
  alloc_from_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    cell_alloc |-> free_cell_valid && free_map[free_cell_id]);

  release_once: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (!release_valid[0] || !free_map[release_cell[0]]) && (!release_valid[1] || !free_map[release_cell[1]]));

  releases_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    &release_valid |-> release_cell[0] != release_cell[1]);

  drop_once: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    drop_valid |-> !free_map[drop_cell]);

  release_drop_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    drop_valid |-> (!release_valid[0] || release_cell[0] != drop_cell) &&
                   (!release_valid[1] || release_cell[1] != drop_cell));

  read_held_cell: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (!rd_valid[0] || !free_map[rd_cell[0]]) && (!rd_valid[1] || !free_map[rd_cell[1]]));

  read_in_own_bank: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (!rd_valid[0] || !rd_beat[0][0]) && (!rd_valid[1] || rd_beat[1][0]));

  count_matches_map: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    free_cells == 6'($countones(free_map)));

  lowest_matches_map: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    free_cell_valid == (|free_map) && (!free_cell_valid || (free_map[free_cell_id] &&
    (free_map & ((CELLS'(1) << free_cell_id) - CELLS'(1))) == '0)));

  write_held_cell: assert property (@(posedge wclk) disable iff (rst !== 1'b0)
    wr_valid |-> !free_map[wr_cell]);

endmodule
