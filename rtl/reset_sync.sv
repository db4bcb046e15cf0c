// Reset synchronizer
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic foreign_rst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic              foreign_clear_n;
  logic              release_sync_stage;
  logic [STAGES-1:1] release_stage;

  // bring the other domain's reset onto this clock
  sync_bit #(
    .STAGES (2)
  ) foreign_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .d       (foreign_rst_n),
    .q       (foreign_clear_n)
  );

  // assert at once, release after STAGES edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_sync_stage <= 1'b0;
      release_stage <= '0;
    end else if (!foreign_clear_n) begin
      release_sync_stage <= 1'b0;
      release_stage <= '0;
    end else begin
      release_sync_stage <= 1'b1;
      release_stage[1] <= release_sync_stage;
      for (int stage = 2; stage < STAGES; stage++) begin
        release_stage[stage] <= release_stage[stage-1];
      end
    end
  end

  // pass the raw reset in test mode so that shifting never resets
  assign reset_n = test_mode ? rst_n : release_stage[STAGES-1];

endmodule
