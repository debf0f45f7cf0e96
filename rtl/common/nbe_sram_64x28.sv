// LJ parameter table: the kit's 64x28 single-port SRAM.
module nbe_sram_64x28 (
  input  logic         clk,
  input  logic [5:0]       address,
  input  logic         write_enable,
  input  logic [27:0]  write_data,
  output logic [27:0]  read_data
);

  // The enable stays high: a held SRAM re-reads its address instead.
  fakeram7_64x28 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (1'b1)
  );

endmodule
