// Scan shift through every chain of the array netlist, with the tiles as their own netlists.
module nbe_array_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import nbe_pkg::*;

  localparam int CHAINS = ARRAY_SCAN_CHAINS;
  localparam int EXTRA = 256;
  localparam int MAX_LENGTH = 16384;

  // DESIGN
  // Scan enable and test mode are held high and the resets inactive, and both clocks are pulsed together, as in the shift mode.
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  nbe_array dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .cfg_clk      (clk),
    .cfg_rst_n    (1'b1),
    .id_valid     (1'b0),
    .id_data      ('0),
    .id_ready     (),
    .ld_valid     (1'b0),
    .ld_data      ('0),
    .ld_ready     (),
    .fo_valid     (),
    .fo_data      (),
    .fo_ready     (1'b0),
    .axil_awvalid (1'b0),
    .axil_awready (),
    .axil_awaddr  ('0),
    .axil_wvalid  (1'b0),
    .axil_wready  (),
    .axil_wdata   ('0),
    .axil_wstrb   ('0),
    .axil_bvalid  (),
    .axil_bready  (1'b0),
    .axil_bresp   (),
    .axil_arvalid (1'b0),
    .axil_arready (),
    .axil_araddr  ('0),
    .axil_rvalid  (),
    .axil_rready  (1'b0),
    .axil_rdata   (),
    .axil_rresp   (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // SHIFT CLOCK
  // 250 MHz, as in the shift mode.
  always #2 clk = ~clk;

  // EXPECTED CHAINS
  int length [CHAINS];
  int invert [CHAINS];
  int longest;
  bit sent [CHAINS][MAX_LENGTH + EXTRA];
  int errors [CHAINS];
  int checked [CHAINS];
  int failures;
  string problem;

  function automatic string read_chains();
    int listed;
    int value;
    string name;
    if (!$value$plusargs("chains=%d", listed) || listed != CHAINS) begin
      return $sformatf("the chain list must give %0d chains", CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value < 1 || value > MAX_LENGTH) begin
        return $sformatf("chain %0d: no +length%0d from 1 to %0d", chain, chain, MAX_LENGTH);
      end
      length[chain] = value;
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        return $sformatf("chain %0d: no +invert%0d", chain, chain);
      end
      invert[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      errors[chain] = 0;
      checked[chain] = 0;
    end
    return "";
  endfunction

  initial begin
    // A missing argument skips the shift rather than relying on $finish, which Verilator carries out only at the end of the time step.
    problem = read_chains();
    if (problem != "") begin
      $display("BENCH FAIL %s", problem);
    end else begin
      // SHIFT
      // Random bits enter every chain for its length and EXTRA cycles more. Once a chain is full, each bit must leave it after exactly its length, inverted when the chain list says so.
      #1;
      for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          sent[chain][cycle] = 1'($urandom);
          scan_in[chain] = sent[chain][cycle];
        end
        @(posedge clk);
        #1;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (cycle + 1 >= length[chain]) begin
            checked[chain]++;
            if (scan_out[chain] !== (sent[chain][cycle + 1 - length[chain]] ^ 1'(invert[chain]))) begin
              errors[chain]++;
            end
          end
        end
      end

      // RESULT
      failures = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong", chain, length[chain], invert[chain] ? "inverted" : "true", checked[chain], errors[chain]);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (errors[chain] != 0 || checked[chain] < EXTRA) begin
          $display("BENCH FAIL chain %0d: %0d of %0d bits wrong", chain, errors[chain], checked[chain]);
          failures++;
        end
      end
      if (failures == 0) begin
        $display("BENCH PASS");
      end
    end
    $finish;
  end
endmodule
