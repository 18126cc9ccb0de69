// Status counter in three copies, loaded from one increment of their vote.
module link_counter #(
  parameter int W = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         enable,
  output logic [W-1:0] count,
  output logic         mismatch
);

  logic [2:0][W-1:0] stored;
  logic [W-1:0]      next;

  tmr_vote #(.W(W)) voter (.a(stored[0]), .b(stored[1]), .c(stored[2]), .y(count));

  // An event in the cycle of a clear is the first one after it.
  always_comb begin
    next = count;
    if (clear)       next = W'(enable);
    else if (enable) next = count + 1'b1;
  end

  tmr_reg #(.W(W), .VOTE(1'b0)) state (.clk, .rst, .d({3{next}}), .q(stored), .mismatch);

endmodule
