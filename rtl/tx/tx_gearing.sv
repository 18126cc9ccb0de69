// Start-up sequence of the output gearing after a reset of the tx_clk domain.
module tx_gearing #(
  parameter int STEP_CYCLES = 8
) (
  input  logic core_clk,
  input  logic tx_rst_in,       // asynchronous reset request of the tx_clk domain
  output logic eclk_stop,
  output logic gearing_reset,
  output logic ready,           // the divider and output registers run in phase
  output logic mismatch
);

  // The divider and every ODDRX2F leave reset while the edge clock is stopped, so
  // they all start on the same edge once it runs again. The sequence runs in
  // core_clk because tx_clk stops with the edge clock.
  localparam int CW = $clog2(STEP_CYCLES);

  // Step codes are {ready, stop, reset}, so each output is one register bit and
  // changes at most once per step.
  localparam logic [2:0] STEP_HOLD    = 3'b001;
  localparam logic [2:0] STEP_STOP    = 3'b011;
  localparam logic [2:0] STEP_RELEASE = 3'b010;
  localparam logic [2:0] STEP_START   = 3'b000;
  localparam logic [2:0] STEP_READY   = 3'b100;

  // RESET
  logic rst;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync sequence_reset (.clk(core_clk), .rst_in(tx_rst_in), .rst_out(rst), .chains());
  /* verilator lint_on PINCONNECTEMPTY */

  // STATE
  logic [2:0][CW+2:0] state_d, state_q;

  tmr_reg #(.W(CW + 3), .RESET_VALUE({STEP_HOLD, CW'(0)})) state (
    .clk(core_clk), .rst, .d(state_d), .q(state_q), .mismatch
  );

  for (genvar copy = 0; copy < 3; copy++) begin : tmr_logic
    logic [2:0]    step;
    logic [CW-1:0] count;

    assign {step, count} = state_q[copy];

    always_comb begin
      state_d[copy] = {step, count + 1'b1};
      if (count == CW'(STEP_CYCLES - 1)) begin
        case (step)
          STEP_HOLD:    state_d[copy] = {STEP_STOP, CW'(0)};
          STEP_STOP:    state_d[copy] = {STEP_RELEASE, CW'(0)};
          STEP_RELEASE: state_d[copy] = {STEP_START, CW'(0)};
          STEP_START:   state_d[copy] = {STEP_READY, CW'(0)};
          STEP_READY:   state_d[copy] = {STEP_READY, count};
          default:      state_d[copy] = {STEP_HOLD, CW'(0)};
        endcase
      end
    end
  end

  assign {ready, eclk_stop, gearing_reset} = state_q[0][CW+2:CW];

endmodule
