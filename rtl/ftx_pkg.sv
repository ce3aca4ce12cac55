package ftx_pkg;

  localparam int LINKS = 8;
  localparam int CELLS = 32;
  localparam int CONTEXTS = 256;
  localparam int BEAT_BYTES = 32;
  localparam int CELL_BEATS = 8;
  localparam int SCAN_CHAINS = 24;

  // cell descriptor, from close to the gearbox header
  typedef struct packed {
    logic [4:0]  cell_id;
    logic [3:0]  beats;
    logic [7:0]  bytes_m1;
    logic [10:0] dest;
    logic [7:0]  context_id;
    logic [15:0] seq;
    logic        start_present;
    logic [7:0]  start_offset;
  } cell_desc_t;

  // spray queue entry
  typedef struct packed {
    cell_desc_t  desc;
    logic [7:0]  mask;
  } queue_entry_t;

endpackage
