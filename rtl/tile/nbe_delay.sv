// Delay line of pipeline registers, each on the clock of its own stage.
module nbe_delay #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic [STAGES-1:0] stage_clock,  // first register in bit 0
  input  logic [WIDTH-1:0]  data_in,
  output logic [WIDTH-1:0]  data_out
);

  for (genvar stage = 0; stage < STAGES; stage++) begin : register
    logic [WIDTH-1:0] value;

    if (stage == 0) begin : first
      always_ff @(posedge stage_clock[stage]) begin
        value <= data_in;
      end
    end else begin : next
      always_ff @(posedge stage_clock[stage]) begin
        value <= register[stage-1].value;
      end
    end
  end

  assign data_out = register[STAGES-1].value;

endmodule
