// Corner crossbar from the eight bank words to the eight corner words
module pqs_crossbar (
    input  logic [7:0][63:0] bank_data,
    input  logic [2:0]       crossbar_parity,
    input  logic [7:0]       crossbar_clamp,
    output logic [7:0][63:0] corner_data
);

  // Bank b holds corner b ^ parity, so each parity bit swaps bank pairs
  // one distance apart. The three levels are kept as written so that
  // synthesis leaves a butterfly of 2:1 muxes on the bank read path.
  logic [7:0][63:0] level_x;
  logic [7:0][63:0] level_y;
  logic [7:0][63:0] level_z;

  for (genvar corner = 0; corner < 8; corner++) begin : gen_corner
    assign level_x[corner] = crossbar_parity[0] ? bank_data[corner ^ 1] : bank_data[corner];
    assign level_y[corner] = crossbar_parity[1] ? level_x[corner ^ 2] : level_x[corner];
    assign level_z[corner] = crossbar_parity[2] ? level_y[corner ^ 4] : level_y[corner];

    // clamped corners read as zero
    assign corner_data[corner] = crossbar_clamp[corner] ? 64'd0 : level_z[corner];
  end

endmodule
