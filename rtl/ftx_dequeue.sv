module ftx_dequeue
  import ftx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         dq_valid,
  output logic         dq_ready,
  input  logic [255:0] dq_data,
  input  logic         dq_sop,
  input  logic         dq_eop,
  input  logic [5:0]   dq_bytes,
  input  logic [7:0]   dq_context,
  input  logic [10:0]  dq_dest,

  input  logic         accept_allowed,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic [5:0]   beat_bytes,
  output logic [7:0]   beat_context,
  output logic [10:0]  beat_dest
);

  logic ready_registered;
  logic handshake;

  // ready and valid
  // The registered ready clears one edge after the reset rises, so it is gated with the reset to take no
  // beat at the edge in between.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_registered <= 1'b0;
      beat_valid       <= 1'b0;
    end else begin
      ready_registered <= accept_allowed;
      beat_valid       <= handshake;
    end
  end

  assign dq_ready  = ready_registered & ~rst;
  assign handshake = dq_valid & dq_ready;

  // beat register
  // Synthesis gates no register whose enable comes straight from a port, so the beat register has gates of its
  // own and holds still while the input is idle. The bank runs 60 um along the west edge, so each gate takes a
  // 16-bit slice, short enough to drive within the clock slew limit with no buffer level below it. dq_bytes
  // counts only on an EOP beat, so every other beat is taken as a whole beat.
  localparam int DATA_SLICES = 16;

  logic [DATA_SLICES+1:0] clk_beat;

  for (genvar slice = 0; slice < DATA_SLICES + 2; slice++) begin : g_beat_gate
    ftx_clock_gate u_gate (
      .clk      (clk),
      .enable   (handshake),
      .test_en  (test_en),
      .clk_gated(clk_beat[slice])
    );
  end

  for (genvar slice = 0; slice < DATA_SLICES; slice++) begin : g_beat_slice
    always_ff @(posedge clk_beat[slice]) begin
      beat_data[16*slice +: 16] <= dq_data[16*slice +: 16];
    end
  end

  always_ff @(posedge clk_beat[DATA_SLICES]) begin
    beat_sop     <= dq_sop;
    beat_eop     <= dq_eop;
    beat_bytes   <= dq_eop ? dq_bytes : 6'd32;
    beat_context <= dq_context;
  end

  always_ff @(posedge clk_beat[DATA_SLICES+1]) begin
    beat_dest <= dq_dest;
  end

endmodule
