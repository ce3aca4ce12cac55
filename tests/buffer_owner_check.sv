`timescale 1ns / 1ps

module buffer_owner_check
  import ftx_pkg::*;
(
  input logic            clk,
  input logic            wclk,
  input logic            rst,
  input logic            wr_valid,
  input logic [4:0]      wr_cell,
  input logic [2:0]      wr_beat,
  input logic [1:0]      rd_valid,
  input logic [1:0][4:0] rd_cell,
  input logic [1:0][2:0] rd_beat,
  input logic            cell_alloc,
  input logic [4:0]      free_cell_id,
  input logic [1:0]      release_valid,
  input logic [1:0][4:0] release_cell,
  input logic            drop_valid,
  input logic [4:0]      drop_cell
);

  localparam longint NEVER = -1;
  localparam int NEAR_EDGES = 4;

  // The read ports are sampled at each edge of clk and the write port at each edge of the gated wclk. The edge
  // is judged at the falling edge of clk that follows, so the verdict does not depend on the order in which the
  // two clocks' processes run within one time step.
  longint          edge_count = 0;
  realtime         edge_time = -1.0;
  bit              edge_open = 1'b0;
  logic            sample_rst;
  logic [1:0]      sample_read;
  logic [1:0][4:0] sample_read_cell;
  logic [1:0][2:0] sample_read_beat;
  logic            sample_alloc;
  logic [4:0]      sample_alloc_cell;
  logic [1:0]      sample_release;
  logic [1:0][4:0] sample_release_cell;
  logic            sample_drop;
  logic [4:0]      sample_drop_cell;

  always @(posedge clk) begin
    edge_count++;
    edge_time           = $realtime;
    edge_open           = 1'b1;
    sample_rst          = rst;
    sample_read         = rd_valid;
    sample_read_cell    = rd_cell;
    sample_read_beat    = rd_beat;
    sample_alloc        = cell_alloc;
    sample_alloc_cell   = free_cell_id;
    sample_release      = release_valid;
    sample_release_cell = release_cell;
    sample_drop         = drop_valid;
    sample_drop_cell    = drop_cell;
  end

  // sample of the last wclk edge
  realtime    write_time = -1.0;
  logic       sample_write;
  logic [4:0] sample_write_cell;
  logic [2:0] sample_write_beat;

  always @(posedge wclk) begin
    write_time        = $realtime;
    sample_write      = wr_valid;
    sample_write_cell = wr_cell;
    sample_write_beat = wr_beat;
  end

  // ownership of each cell
  bit     held [CELLS];
  bit     released [CELLS];
  longint alloc_edge [CELLS];
  longint return_edge [CELLS];
  longint last_read [CELLS];
  longint owner_last_read [CELLS];
  bit     first_write_due [CELLS];
  bit     [CELL_BEATS-1:0] written [CELLS];
  bit     [CELL_BEATS-1:0] read_done [CELLS];

  // counts
  longint reads = 0;
  longint writes = 0;
  longint allocations = 0;
  longint releases = 0;
  longint drops = 0;
  longint faults = 0;
  longint near_allocations = 0;
  longint closest_allocation = NEVER;
  longint closest_write = NEVER;
  string  last_fault = "";

  function automatic void clear_all();
    for (int id = 0; id < CELLS; id++) begin
      held[id]            = 1'b0;
      released[id]        = 1'b0;
      alloc_edge[id]      = NEVER;
      return_edge[id]     = NEVER;
      last_read[id]       = NEVER;
      owner_last_read[id] = NEVER;
      first_write_due[id] = 1'b0;
      written[id]         = '0;
      read_done[id]       = '0;
    end
  endfunction

  function automatic void fault(string text);
    faults++;
    last_fault = text;
    $error("owner check: edge %0d at %0.3f ns: %s", edge_count, edge_time, text);
  endfunction

  function automatic bit returned_now(int id);
    return (sample_release[0] && sample_release_cell[0] == 5'(id)) ||
           (sample_release[1] && sample_release_cell[1] == 5'(id)) ||
           (sample_drop && sample_drop_cell == 5'(id));
  endfunction

  function automatic void check_read(int bank, int id, int beat);
    reads++;
    if (returned_now(id)) begin
      fault($sformatf("bank %0d reads cell %0d beat %0d at the edge where the free list takes the cell back",
                      bank, id, beat));
    end else if (!held[id] && released[id]) begin
      fault($sformatf("bank %0d reads cell %0d beat %0d after its release at edge %0d and before its next allocation",
                      bank, id, beat, return_edge[id]));
    end else if (!held[id]) begin
      fault($sformatf("bank %0d reads cell %0d beat %0d, which was never allocated", bank, id, beat));
    end else if (!written[id][beat]) begin
      fault($sformatf("bank %0d reads cell %0d beat %0d before its owner since edge %0d wrote it",
                      bank, id, beat, alloc_edge[id]));
    end else if (read_done[id][beat]) begin
      fault($sformatf("bank %0d reads cell %0d beat %0d a second time for its owner since edge %0d",
                      bank, id, beat, alloc_edge[id]));
    end
    read_done[id][beat] = 1'b1;
    last_read[id]       = edge_count;
  endfunction

  function automatic void check_write(int id, int beat);
    int bank;
    bank = beat % 2;
    writes++;
    if (sample_read[bank] && sample_read_cell[bank] == 5'(id) && sample_read_beat[bank][2:1] == 2'(beat / 2)) begin
      fault($sformatf("bank %0d row %0d is read and written at one edge (cell %0d beat %0d)",
                      bank, id * 4 + beat / 2, id, beat));
    end
    if (!held[id]) begin
      fault($sformatf("write of cell %0d beat %0d, which is not allocated", id, beat));
    end
    if (first_write_due[id] && owner_last_read[id] != NEVER) begin
      if (closest_write == NEVER || edge_count - owner_last_read[id] < closest_write) begin
        closest_write = edge_count - owner_last_read[id];
      end
    end
    first_write_due[id] = 1'b0;
    written[id][beat]   = 1'b1;
  endfunction

  function automatic void check_return(int id, bit drop);
    if (!held[id]) begin
      fault($sformatf("%s of cell %0d, which is not allocated", drop ? "drop" : "release", id));
    end else if (drop && read_done[id] != '0) begin
      fault($sformatf("drop of cell %0d after reads of beats %b", id, read_done[id]));
    end else if (!drop && read_done[id] != written[id]) begin
      fault($sformatf("release of cell %0d with beats %b written and %b read", id, written[id], read_done[id]));
    end
    held[id]        = 1'b0;
    released[id]    = 1'b1;
    return_edge[id] = edge_count;
    if (drop) begin
      drops++;
    end else begin
      releases++;
    end
  endfunction

  function automatic void check_alloc(int id);
    allocations++;
    if (held[id]) begin
      fault($sformatf("allocation of cell %0d, which is held since edge %0d", id, alloc_edge[id]));
    end else if (return_edge[id] == edge_count) begin
      fault($sformatf("allocation of cell %0d at the edge of its release", id));
    end
    if (last_read[id] != NEVER) begin
      if (edge_count - last_read[id] <= NEAR_EDGES) begin
        near_allocations++;
      end
      if (closest_allocation == NEVER || edge_count - last_read[id] < closest_allocation) begin
        closest_allocation = edge_count - last_read[id];
      end
    end
    held[id]            = 1'b1;
    alloc_edge[id]      = edge_count;
    owner_last_read[id] = last_read[id];
    first_write_due[id] = 1'b1;
    written[id]         = '0;
    read_done[id]       = '0;
  endfunction

  initial clear_all();

  // verdict on the last edge: reads, the write, returns, then the allocation
  always @(negedge clk) begin
    if (edge_open) begin
      edge_open = 1'b0;
      if (sample_rst !== 1'b0) begin
        clear_all();
      end else begin
        for (int bank = 0; bank < 2; bank++) begin
          if (sample_read[bank]) begin
            check_read(bank, int'(sample_read_cell[bank]), int'(sample_read_beat[bank]));
          end
        end
        if (write_time == edge_time && sample_write) begin
          check_write(int'(sample_write_cell), int'(sample_write_beat));
        end
        for (int bank = 0; bank < 2; bank++) begin
          if (sample_release[bank]) begin
            check_return(int'(sample_release_cell[bank]), 1'b0);
          end
        end
        if (sample_drop) begin
          check_return(int'(sample_drop_cell), 1'b1);
        end
        if (sample_alloc) begin
          check_alloc(int'(sample_alloc_cell));
        end
      end
    end
  end

  final begin
    $display("OWNER CHECK %m: %0d reads, %0d writes, %0d allocations, %0d releases, %0d drops, %0d faults",
             reads, writes, allocations, releases, drops, faults);
    $display("OWNER CHECK %m: %0d allocations within %0d edges of the last read, closest allocation %0d edges, closest first write %0d edges",
             near_allocations, NEAR_EDGES, closest_allocation, closest_write);
  end

endmodule

`ifndef OWNER_CHECK_UNBOUND
bind ftx_cell_buffer buffer_owner_check u_owner_check (.*);
`endif
