`timescale 1ns / 1ps

module buffer_owner_check_tb;
  import ftx_pkg::*;

  logic            clk = 1'b0;
  logic            rst = 1'b1;
  logic            wr_valid = 1'b0;
  logic [4:0]      wr_cell = '0;
  logic [2:0]      wr_beat = '0;
  logic [1:0]      rd_valid = '0;
  logic [1:0][4:0] rd_cell = '0;
  logic [1:0][2:0] rd_beat = '0;
  logic            cell_alloc = 1'b0;
  logic [4:0]      free_cell_id = '0;
  logic [1:0]      release_valid = '0;
  logic [1:0][4:0] release_cell = '0;
  logic            drop_valid = 1'b0;
  logic [4:0]      drop_cell = '0;

  always #0.5 clk = ~clk;

  buffer_owner_check u_check (
    .clk          (clk),
    .wclk         (clk),
    .rst          (rst),
    .wr_valid     (wr_valid),
    .wr_cell      (wr_cell),
    .wr_beat      (wr_beat),
    .rd_valid     (rd_valid),
    .rd_cell      (rd_cell),
    .rd_beat      (rd_beat),
    .cell_alloc   (cell_alloc),
    .free_cell_id (free_cell_id),
    .release_valid(release_valid),
    .release_cell (release_cell),
    .drop_valid   (drop_valid),
    .drop_cell    (drop_cell)
  );

  int cases = 0;
  int misses = 0;

  // inputs set after a falling edge are sampled at the next rising edge and judged at the falling edge after it
  task automatic tick();
    @(negedge clk);
    #0.1;
    wr_valid      = 1'b0;
    rd_valid      = '0;
    cell_alloc    = 1'b0;
    release_valid = '0;
    drop_valid    = 1'b0;
  endtask

  task automatic restart();
    rst = 1'b1;
    tick();
    tick();
    rst = 1'b0;
    tick();
  endtask

  function automatic void alloc(int id);
    cell_alloc   = 1'b1;
    free_cell_id = 5'(id);
  endfunction

  function automatic void write(int id, int beat);
    wr_valid = 1'b1;
    wr_cell  = 5'(id);
    wr_beat  = 3'(beat);
  endfunction

  function automatic void read(int id, int beat);
    rd_valid[beat % 2] = 1'b1;
    rd_cell[beat % 2]  = 5'(id);
    rd_beat[beat % 2]  = 3'(beat);
  endfunction

  function automatic void free(int bank, int id);
    release_valid[bank] = 1'b1;
    release_cell[bank]  = 5'(id);
  endfunction

  function automatic void dropped(int id);
    drop_valid = 1'b1;
    drop_cell  = 5'(id);
  endfunction

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  longint faults_before;

  task automatic open_case();
    restart();
    faults_before = u_check.faults;
    u_check.last_fault = "";
  endtask

  task automatic close_case(string name, string expected);
    tick();
    cases++;
    if (expected == "") begin
      if (u_check.faults != faults_before) begin
        misses++;
        $display("SELF TEST MISS %s: fault on a clean sequence: %s", name, u_check.last_fault);
      end else begin
        $display("self test %s: no fault", name);
      end
    end else if (u_check.faults == faults_before || !contains(u_check.last_fault, expected)) begin
      misses++;
      $display("SELF TEST MISS %s: expected '%s', got '%s'", name, expected, u_check.last_fault);
    end else begin
      $display("self test %s: %s", name, u_check.last_fault);
    end
  endtask

  initial begin
    // clean: two owners of cell 0, the second writing three edges after the first one's last read
    open_case();
    alloc(0); tick();
    write(0, 0); tick();
    write(0, 1); tick();
    read(0, 0); tick();
    read(0, 1); tick();
    free(1, 0); tick();
    alloc(0); tick();
    write(0, 0); tick();
    read(0, 0); tick();
    free(0, 0); tick();
    close_case("clean", "");

    open_case();
    alloc(0); tick();
    write(0, 0); tick();
    read(0, 0); free(0, 0); tick();
    close_case("read at release", "at the edge where the free list takes the cell back");

    open_case();
    alloc(0); tick();
    write(0, 0); tick();
    read(0, 0); tick();
    free(0, 0); tick();
    read(0, 0); tick();
    close_case("read after release", "after its release at edge");

    open_case();
    read(5, 2); tick();
    close_case("read of a cell never allocated", "which was never allocated");

    open_case();
    alloc(0); tick();
    read(0, 0); tick();
    close_case("read before write", "before its owner since edge");

    open_case();
    alloc(0); tick();
    write(0, 0); tick();
    read(0, 0); tick();
    read(0, 0); tick();
    close_case("second read", "a second time");

    open_case();
    alloc(3); tick();
    write(3, 2); tick();
    read(3, 2); write(3, 2); tick();
    close_case("read and write of one row", "is read and written at one edge");

    open_case();
    write(3, 0); tick();
    close_case("write of a free cell", "write of cell 3 beat 0, which is not allocated");

    open_case();
    free(1, 4); tick();
    close_case("release of a free cell", "release of cell 4, which is not allocated");

    open_case();
    alloc(0); tick();
    write(0, 0); tick();
    read(0, 0); tick();
    dropped(0); tick();
    close_case("drop after reads", "drop of cell 0 after reads");

    open_case();
    alloc(0); tick();
    write(0, 0); tick();
    write(0, 1); tick();
    read(0, 0); tick();
    free(0, 0); tick();
    close_case("release with a beat unread", "written and 00000001 read");

    open_case();
    alloc(7); tick();
    alloc(7); tick();
    close_case("allocation of a held cell", "which is held since edge");

    open_case();
    alloc(0); tick();
    write(0, 0); tick();
    read(0, 0); tick();
    free(0, 0); alloc(0); tick();
    close_case("allocation at the release edge", "at the edge of its release");

    if (misses == 0) begin
      $display("OWNER CHECK SELF TEST PASS: %0d cases", cases);
    end else begin
      $display("OWNER CHECK SELF TEST FAIL: %0d of %0d cases missed", misses, cases);
    end
    $finish;
  end

endmodule
