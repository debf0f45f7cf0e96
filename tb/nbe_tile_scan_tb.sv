// Scan shift through every chain of the tile netlist.
module nbe_tile_scan_tb;
  localparam int CHAINS = 4;
  localparam int EXTRA = 256;
  localparam int MAX_LENGTH = 4096;

  // DESIGN
  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic pf_valid;
  logic sf_valid;
  logic [95:0] pf_data;
  logic [95:0] sf_data;

  nbe_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .stall(1'b0),
    .bc_valid(1'b0),
    .bc_swap(1'b0),
    .bc_member(1'b0),
    .bc_cfg(1'b0),
    .bc_load(1'b0),
    .bc_data(520'b0),
    .pf_valid(pf_valid),
    .pf_data(pf_data),
    .sf_valid(sf_valid),
    .sf_data(sf_data),
    .sf_ready(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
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
  string name;
  int value;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("BENCH FAIL no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("BENCH FAIL no +invert%0d", chain);
        $finish;
      end
      invert[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      errors[chain] = 0;
      checked[chain] = 0;
    end
  end

  // SHIFT
  // Random bits enter every chain for its length and EXTRA cycles more. Once a chain is full, each bit must leave it after exactly its length, inverted when its length is odd.
  initial begin
    #1;
    scan_en = 1'b1;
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
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong", chain, length[chain], invert[chain] ? "inverted" : "true", checked[chain], errors[chain]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] < EXTRA) begin
        $display("BENCH FAIL chain %0d", chain);
        $finish;
      end
    end
    $display("BENCH PASS");
    $finish;
  end
endmodule
