// One slab bank: a 256x64 SRAM shared by sampler reads and refill writes
module pqs_slab_bank (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data,
    output logic        write_taken
);

  // The bank holds no flops, so reset_n is not used.

  // port multiplexer, the read wins
  assign write_taken = write_enable & ~read_enable;

  pqs_sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (read_enable | write_enable),
      .write_enable (write_taken),
      .address      (read_enable ? read_address : write_address),
      .write_data   (write_data),
      .read_data    (read_data)
  );

endmodule
