// Core reset sampled on cfg_clk straight from its clk synchronizer, beside a clean path through a clk register.
module reset_crossing_unsynchronized (
  input  logic clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic data,
  input  logic enable,
  output logic direct,
  output logic registered
);

  logic core_reset_n;
  logic core_in_reset;
  logic cfg_gated_clock;

  nbe_reset_sync u_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (core_reset_n)
  );

  // UNSYNCHRONIZED
  always_ff @(posedge cfg_clk) begin
    direct <= data & core_reset_n;
  end

  // THROUGH A CLK REGISTER
  always_ff @(posedge clk) begin
    core_in_reset <= ~core_reset_n;
  end

  nbe_clock_gate u_gate (
    .clk         (cfg_clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clock (cfg_gated_clock)
  );

  always_ff @(posedge cfg_gated_clock) begin
    registered <= core_in_reset;
  end

endmodule
