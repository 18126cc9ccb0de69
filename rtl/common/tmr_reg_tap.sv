// Triplicated register that also exposes the raw copies for a clock crossing.
module tmr_reg_tap #(
  parameter int           W           = 1,
  parameter logic [W-1:0] RESET_VALUE = '0,
  parameter bit           VOTE        = 1'b1
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [2:0][W-1:0] d,
  output logic [2:0][W-1:0] q,
  output logic [2:0][W-1:0] stored,    // register outputs, no logic after them
  /* verilator lint_off PROCASSINIT */
  output logic              mismatch = 1'b0   // clear from configuration where rst is tied low
  /* verilator lint_on PROCASSINIT */
);

  // COPIES
  tmr_reg_copy #(.W(W), .RESET_VALUE(RESET_VALUE), .VOTE(VOTE)) tmr_copy0 (
    .clk, .rst, .d(d[0]), .all(stored), .stored(stored[0]), .q(q[0])
  );
  tmr_reg_copy #(.W(W), .RESET_VALUE(RESET_VALUE), .VOTE(VOTE)) tmr_copy1 (
    .clk, .rst, .d(d[1]), .all(stored), .stored(stored[1]), .q(q[1])
  );
  tmr_reg_copy #(.W(W), .RESET_VALUE(RESET_VALUE), .VOTE(VOTE)) tmr_copy2 (
    .clk, .rst, .d(d[2]), .all(stored), .stored(stored[2]), .q(q[2])
  );

  // MONITOR
  always_ff @(posedge clk or posedge rst)
    if (rst) mismatch <= 1'b0;
    else     mismatch <= (stored[0] != stored[1]) || (stored[1] != stored[2]);

endmodule
