module ftx_reg_bridge (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        bus_req,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata
);

  // acknowledge from the core
  // The synchronizer resets to one, so after a reset of this side alone a new request waits until an
  // acknowledge that was still high from before the reset is seen low.
  logic ack_sync;

  ftx_sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk     (clk),
    .rst     (rst),
    .data_in (bus_ack),
    .data_out(ack_sync)
  );

  // handshake state
  logic accept;
  logic respond;
  logic release_request;

  // A request withdrawn before its acknowledge (the port entering reset) is closed toward the core
  // without raising reg_ack. A core reset clears bus_ack under an acknowledged request: the request is then
  // released at once, so the core does not perform it again after its sweep, and reg_ack falls with reg_req.
  logic ack_lost;

  assign ack_lost        = reg_ack & ~ack_sync;
  assign accept          = reg_req & ~bus_req & ~reg_ack & ~ack_sync;
  assign respond         = reg_req & bus_req & ~reg_ack & ack_sync;
  assign release_request = bus_req & ((~reg_req & ack_sync) | ack_lost);

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (accept) begin
        bus_req <= 1'b1;
      end else if (release_request) begin
        bus_req <= 1'b0;
      end

      if (respond) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // held request, stable while bus_req is high
  always_ff @(posedge clk) begin
    if (accept) begin
      bus_write <= reg_write;
      bus_addr  <= reg_addr;
      bus_wdata <= reg_wdata;
    end
  end

  // read data, taken once the acknowledge is synchronized
  always_ff @(posedge clk) begin
    if (respond) begin
      reg_rdata <= bus_rdata;
    end
  end

  // handshake checks
  held_request_stable: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    bus_req && $past(bus_req) |-> {bus_write, bus_addr, bus_wdata} === $past({bus_write, bus_addr, bus_wdata}));

  request_after_ack_low: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $rose(bus_req) |-> !$past(ack_sync) && $past(reg_req));

  request_held_until_answered: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $fell(bus_req) |-> ($past(ack_sync) && !$past(reg_req)) || $past(ack_lost));

  ack_falls_with_request: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(reg_ack) && !$past(reg_req) |-> !reg_ack);

  ack_answers_request: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $rose(reg_ack) |-> $past(reg_req) && $past(bus_req) && $past(ack_sync));

  ack_held_until_request_falls: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $fell(reg_ack) |-> !$past(reg_req));

  read_data_stable: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    reg_ack && $past(reg_ack) |-> reg_rdata === $past(reg_rdata));

  port_request_stable: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    reg_req && !reg_ack && $past(reg_req && !reg_ack) |-> {reg_write, reg_addr, reg_wdata} === $past({reg_write, reg_addr, reg_wdata}));

endmodule
