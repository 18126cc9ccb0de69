// Order queue ready: the inverted vote of the stage's skid flags, low in reset.
(* keep_hierarchy *)
module stitcher_ready (
  input  logic       rst,
  input  logic [2:0] skid_valid,
  output logic       ready
);

  assign ready = !rst && !((skid_valid[0] && skid_valid[1]) || (skid_valid[1] && skid_valid[2])
                           || (skid_valid[0] && skid_valid[2]));

endmodule
