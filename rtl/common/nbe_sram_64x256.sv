// NBFIX table: the kit's 64x256 single-port SRAM.
module nbe_sram_64x256 (
  input  logic         clk,
  input  logic [5:0]       address,
  input  logic         write_enable,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // The enable stays high: a held SRAM re-reads its address instead.
  fakeram7_64x256 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (1'b1)
  );

endmodule
