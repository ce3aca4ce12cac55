module ftx_pack_aligner (
  input  logic [255:0] data,
  input  logic [4:0]   rotate,
  input  logic [30:0]  carry_mask,
  input  logic [30:0]  keep_mask,
  input  logic [30:0]  remainder_mask,
  input  logic [247:0] carry,
  output logic [255:0] merged,
  output logic [247:0] remainder
);

  // byte k of the beat moves to byte k + rotate, so the beat lands behind the carried bytes
  logic [255:0] stage [0:5];

  assign stage[0] = data;

  for (genvar level = 0; level < 5; level++) begin : g_rotate
    localparam int SHIFT = 8 << level;

    assign stage[level+1] = rotate[level] ? {stage[level][255-SHIFT:0], stage[level][255:256-SHIFT]}
                                          : stage[level];
  end

  // merge with the carried bytes, and cut the new remainder
  // The remainder never exceeds 31 bytes, so the top byte of the beat always comes from the input.
  for (genvar index = 0; index < 31; index++) begin : g_merge
    logic [7:0] rotated;
    logic [7:0] carried;

    assign rotated = stage[5][8*index +: 8];
    assign carried = carry[8*index +: 8];

    assign merged[8*index +: 8]    = carry_mask[index] ? carried : rotated;
    assign remainder[8*index +: 8] = remainder_mask[index] ? (keep_mask[index] ? carried : rotated) : 8'h00;
  end

  assign merged[255:248] = stage[5][255:248];

endmodule
