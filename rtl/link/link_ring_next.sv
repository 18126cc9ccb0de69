// Next-state logic of the ring write side.
module link_ring_next (
  input  logic       init,
  input  logic       mismatch,
  input  logic [9:0] current,   // {writing, toggle, divider[2:0], lap, pointer[3:0]}
  output logic [9:0] next
);

  logic       writing;
  logic       toggle;
  logic [2:0] divider;
  logic       lap;
  logic [3:0] pointer;

  assign {writing, toggle, divider, lap, pointer} = current;

  always_comb begin
    next = {writing || init, toggle ^ mismatch, divider + 3'd1, lap ^ (pointer == 4'hF), pointer + 4'd1};
    if (init) next[4:0] = 5'd0;
  end

endmodule
