// Bit synchronizer
module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic              sync_stage;
  logic [STAGES-1:1] hold_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_stage <= 1'b0;
      hold_stage <= '0;
    end else begin
      sync_stage <= d;
      hold_stage[1] <= sync_stage;
      for (int stage = 2; stage < STAGES; stage++) begin
        hold_stage[stage] <= hold_stage[stage-1];
      end
    end
  end

  assign q = hold_stage[STAGES-1];

endmodule
