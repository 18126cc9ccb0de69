// Reset taps on driven chains and on a reset_sync, checked against a reference.
module tb_reset_tap;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int STAGES = 2;

  localparam real PERIOD = 10.0;
  localparam int  SYNC_STAGES = 3;   // the domain synchronizers use three

  // CLOCK
  // The edge count is raised before the rising edge, so every process sees the
  // number of the last rising edge.
  logic   clk = 1'b0;
  bit     running = 1'b1;
  longint edges = 0;

  always begin
    #(PERIOD / 2.0);
    if (running) begin
      if (!clk) edges++;
      clk = !clk;
    end
  end

  // TAPS ON DRIVEN CHAINS
  logic       rst_request = 1'b0;
  logic [2:0] nominal = '1;      // the chains without upsets
  logic [2:0] chain_flip = '0;   // an upset in one chain
  logic [2:0] chains;
  logic [2:0] tap_rst;

  assign chains = nominal ^ chain_flip;

  reset_tap #(.STAGES(STAGES)) tap0 (.clk, .rst_request, .chains, .rst(tap_rst[0]));
  reset_tap #(.STAGES(STAGES)) tap1 (.clk, .rst_request, .chains, .rst(tap_rst[1]));
  reset_tap #(.STAGES(STAGES)) tap2 (.clk, .rst_request, .chains, .rst(tap_rst[2]));

  // TAPS ON A RESET SYNCHRONIZER
  logic       sync_rst;
  logic [2:0] sync_chains;
  logic [1:0] sync_tap_rst;

  reset_sync #(.STAGES(SYNC_STAGES)) synchronizer (
    .clk, .rst_in(rst_request), .rst_out(sync_rst), .chains(sync_chains)
  );

  reset_tap #(.STAGES(STAGES)) sync_tap0 (.clk, .rst_request, .chains(sync_chains), .rst(sync_tap_rst[0]));
  reset_tap #(.STAGES(STAGES)) sync_tap1 (.clk, .rst_request, .chains(sync_chains), .rst(sync_tap_rst[1]));

  // REFERENCE
  // A tap is the vote of the chains delayed by STAGES edges, and it is set at once by
  // the request. The chains here are those the taps see, so an upset in one chain is
  // judged by its effect on that vote. The synchronizer's reference is one chain,
  // because its chains release together in simulation.
  logic                   chain_vote, nominal_vote;
  logic [STAGES-1:0]      model = '1;
  logic [SYNC_STAGES-1:0] sync_model_chain = '1;
  logic [STAGES-1:0]      sync_model_tap = '1;
  logic                   expected, sync_expected;

  assign chain_vote   = (chains[0] && chains[1]) || (chains[1] && chains[2]) || (chains[0] && chains[2]);
  assign nominal_vote = (nominal[0] && nominal[1]) || (nominal[1] && nominal[2]) || (nominal[0] && nominal[2]);

  always @(posedge clk or posedge rst_request)
    if (rst_request) begin
      model            <= '1;
      sync_model_chain <= '1;
      sync_model_tap   <= '1;
    end else begin
      model            <= STAGES'({model, chain_vote});
      sync_model_chain <= {sync_model_chain[SYNC_STAGES-2:0], 1'b0};
      sync_model_tap   <= STAGES'({sync_model_tap, sync_model_chain[SYNC_STAGES-1]});
    end

  assign expected      = model[STAGES-1];
  assign sync_expected = sync_model_tap[STAGES-1];

  // An upset in one chain moves the vote only while the other two disagree
  bit vote_moved;

  always @(negedge clk) if (chain_vote !== nominal_vote) vote_moved = 1'b1;

  // FAILURES
  int    errors = 0;
  int    failed_scenarios = 0;
  int    failed_spread = 0;      // tap upsets while the chains were a cycle apart
  bit    spread = 1'b0;
  string scenario = "start";
  string reported = "";

  // One line for the first failure of each scenario
  task automatic fail(input string text);
    errors++;
    if (scenario != reported) begin
      failed_scenarios++;
      failed_spread += int'(spread);
      reported = scenario;
      if (failed_scenarios <= 40) $display("FAIL %s: %s at %.3f ns, edge %0d", scenario, text, $realtime, edges);
    end
  endtask

  // CONTINUOUS COMPARE
  // Every tap is compared with its reference 1 ps after any change and twenty times a
  // period, also while the clock is stopped.
  bit checking = 1'b0;   // from the first request on, as flops power up unknown

  task automatic compare();
    if (!checking) return;
    for (int tap = 0; tap < 3; tap++)
      if (tap_rst[tap] !== expected) fail($sformatf("tap %0d rst %b, reference %b", tap, tap_rst[tap], expected));
    for (int tap = 0; tap < 2; tap++)
      if (sync_tap_rst[tap] !== sync_expected)
        fail($sformatf("synchronizer tap %0d rst %b, reference %b", tap, sync_tap_rst[tap], sync_expected));
  endtask

  always @(tap_rst or sync_tap_rst or expected or sync_expected) begin
    #0.001;
    compare();
  end

  initial forever begin
    #(PERIOD / 20.0);
    compare();
  end

  // RELEASE EDGES
  longint tap_fall [3];
  longint sync_tap_fall [2];
  longint sync_fall;
  longint vote_fall;

  for (genvar tap = 0; tap < 3; tap++) begin : fall_driven
    always @(negedge tap_rst[tap]) tap_fall[tap] = edges;
  end
  for (genvar tap = 0; tap < 2; tap++) begin : fall_sync
    always @(negedge sync_tap_rst[tap]) sync_tap_fall[tap] = edges;
  end
  always @(negedge sync_rst) sync_fall = edges;
  always @(negedge chain_vote) vote_fall = edges;

  task automatic clear_falls();
    for (int tap = 0; tap < 3; tap++) tap_fall[tap] = -1;
    for (int tap = 0; tap < 2; tap++) sync_tap_fall[tap] = -1;
    sync_fall = -1;
    vote_fall = -1;
    vote_moved = 1'b0;
  endtask

  // UPSET HOOKS
  task automatic upset_tap(input int copy, input int position);
    case (copy)
      0: tap0.tmr_copy0.upset(position);
      1: tap0.tmr_copy1.upset(position);
      default: tap0.tmr_copy2.upset(position);
    endcase
  endtask

  task automatic upset_sync_chain(input int copy, input int position);
    case (copy)
      0: synchronizer.tmr_copy0.upset(position);
      1: synchronizer.tmr_copy1.upset(position);
      default: synchronizer.tmr_copy2.upset(position);
    endcase
  endtask

  // SEQUENCE HELPERS
  task automatic to_edge(input longint number);
    while (edges < number) @(posedge clk);
  endtask

  // Just before rising edge number, so that an upset task lands on it
  task automatic before_edge(input longint number);
    to_edge(number - 1);
    @(negedge clk);
  endtask

  // Request and chains asserted together, as a reset_sync asserts its chains
  task automatic assert_request();
    rst_request = 1'b1;
    nominal     = '1;
  endtask

  task automatic enter_reset();
    @(negedge clk);
    #1.3 assert_request();
    repeat (3) @(posedge clk);
  endtask

  // The request drops before edge base - 5 and chain k drops just after edge
  // base + offsets[k]. An upset of kind 1 flips stage position of tap copy, one of
  // kind 2 flips chain copy for one cycle. Both land on edge base + at.
  task automatic release_chains(input int offsets [3], input int kind, input int copy,
                                input int position, input int at);
    longint base, finish;

    clear_falls();
    @(negedge clk);
    rst_request = 1'b0;
    base = edges + 6;
    finish = base + 2 + STAGES + 4;

    fork
      begin
        for (int step = 0; step < 2; step++) begin
          to_edge(base + step);
          #0.2;
          for (int chain = 0; chain < 3; chain++)
            if (offsets[chain] == step) nominal[chain] = 1'b0;
        end
      end
      begin
        if (kind == 1) begin
          before_edge(base + at);
          upset_tap(copy, position);
        end else if (kind == 2) begin
          to_edge(base + at - 1);
          #0.2 chain_flip[copy] = 1'b1;
          to_edge(base + at);
          #0.2 chain_flip[copy] = 1'b0;
        end
      end
    join
    to_edge(finish);
    #1;

    // Release timing, independent of the reference. The vote of the chains falls
    // with the second chain.
    for (int tap = 0; tap < 3; tap++)
      if (vote_fall < 0 || tap_fall[tap] - vote_fall != STAGES)
        fail($sformatf("tap %0d released %0d edges after the second chain, not %0d",
                       tap, tap_fall[tap] - vote_fall, STAGES));
    if (kind == 2 && vote_moved) chain_moves++;
    if (kind != 2 && vote_fall != base + second_offset(offsets))
      fail($sformatf("second chain released at edge %0d, not %0d", vote_fall, base + second_offset(offsets)));
    for (int tap = 0; tap < 2; tap++)
      if (sync_fall < 0 || sync_tap_fall[tap] - sync_fall != STAGES)
        fail($sformatf("synchronizer tap %0d released %0d edges after reset_sync, not %0d",
                       tap, sync_tap_fall[tap] - sync_fall, STAGES));
    if (tap_fall[0] != tap_fall[1] || tap_fall[0] != tap_fall[2])
      fail($sformatf("taps released on edges %0d, %0d and %0d", tap_fall[0], tap_fall[1], tap_fall[2]));
  endtask

  function automatic int second_offset(input int offsets [3]);
    return (offsets[0] + offsets[1] + offsets[2] >= 2) ? 1 : 0;
  endfunction

  // ORDERS
  // Offsets of up to one cycle between the chains, every combination
  int orders [8][3];

  initial
    for (int code = 0; code < 8; code++)
      for (int chain = 0; chain < 3; chain++) orders[code][chain] = (code >> chain) & 1;

  function automatic string order_name(input int code);
    return $sformatf("%0d%0d%0d", orders[code][0], orders[code][1], orders[code][2]);
  endfunction

  // TESTS
  int chain_moves = 0;
  int releases = 0, tap_upsets = 0, chain_upsets = 0, sync_upsets = 0, steady_upsets = 0, requests_again = 0;

  task automatic test_clock_stopped(input bit stop_high);
    longint stopped_at;

    scenario = stop_high ? "clock stopped high" : "clock stopped low";
    if (stop_high) @(posedge clk);
    else           @(negedge clk);
    running = 1'b0;
    stopped_at = edges;
    #100;

    // Chains stay low for 20 ns, so only the request can set the taps
    rst_request = 1'b1;
    #0.001;
    if (tap_rst !== 3'b111 || sync_tap_rst !== 2'b11)
      fail($sformatf("taps %b %b not asserted by the request alone", tap_rst, sync_tap_rst));
    #20 nominal = '1;
    #50;
    rst_request = 1'b0;
    #100;
    if (tap_rst !== 3'b111 || sync_tap_rst !== 2'b11)
      fail($sformatf("taps %b %b released with the clock stopped", tap_rst, sync_tap_rst));
    if (edges != stopped_at) fail("the clock did not stop");

    // The clock comes back with the request already gone
    #(PERIOD / 2.0) running = 1'b1;
    release_chains('{0, 0, 0}, 0, 0, 0, 0);
    releases++;
  endtask

  task automatic test_orders();
    for (int code = 0; code < 8; code++) begin
      scenario = $sformatf("order %s", order_name(code));
      enter_reset();
      release_chains(orders[code], 0, 0, 0, 0);
      releases++;
    end
  endtask

  // An upset in every tap flip-flop at every edge from 4 before the first chain
  // release to 4 after the taps release
  task automatic test_tap_upsets();
    for (int code = 0; code < 8; code++)
      for (int copy = 0; copy < 3; copy++)
        for (int position = 0; position < STAGES; position++)
          for (int at = -4; at <= STAGES + 5; at++) begin
            scenario = $sformatf("order %s, tap copy %0d stage %0d upset at %0d", order_name(code), copy, position, at);
            spread = (code != 0 && code != 7);
            enter_reset();
            release_chains(orders[code], 1, copy, position, at);
            spread = 1'b0;
            tap_upsets++;
          end
  endtask

  task automatic test_chain_upsets();
    for (int code = 0; code < 8; code++)
      for (int copy = 0; copy < 3; copy++)
        for (int at = -4; at <= STAGES + 5; at++) begin
          scenario = $sformatf("order %s, chain %0d upset at %0d", order_name(code), copy, at);
          enter_reset();
          release_chains(orders[code], 2, copy, 0, at);
          chain_upsets++;
        end
  endtask

  // Upsets in every flop of every reset_sync chain around its release
  task automatic test_sync_upsets();
    for (int copy = 0; copy < 3; copy++)
      for (int position = 0; position < SYNC_STAGES; position++)
        for (int at = 1; at <= SYNC_STAGES + STAGES + 2; at++) begin
          longint base;
          scenario = $sformatf("reset_sync chain %0d stage %0d upset at %0d", copy, position, at);
          enter_reset();
          clear_falls();
          @(negedge clk);
          rst_request = 1'b0;
          base = edges + 1;
          fork
            begin
              to_edge(base);
              #0.2 nominal = '0;
            end
            begin
              before_edge(base + at);
              upset_sync_chain(copy, position);
            end
          join
          to_edge(base + SYNC_STAGES + STAGES + 6);
          #1;
          for (int tap = 0; tap < 2; tap++)
            if (sync_tap_fall[tap] - sync_fall != STAGES || sync_fall != base + SYNC_STAGES - 1)
              fail($sformatf("synchronizer tap %0d released at edge %0d, reset_sync at %0d",
                             tap, sync_tap_fall[tap], sync_fall));
          sync_upsets++;
        end
  endtask

  // Steady running: every tap flop and every chain, at several phases of a long run.
  // With double set the same flop is upset in two copies, which the checks must see.
  task automatic test_steady(input bit double);
    scenario = double ? "steady running, same flop upset in two copies" : "steady running";
    enter_reset();
    release_chains('{0, 0, 0}, 0, 0, 0, 0);
    for (int round = 0; round < 4; round++)
      for (int copy = 0; copy < 3; copy++)
        for (int position = 0; position < STAGES; position++) begin
          repeat ($urandom_range(0, 3)) @(posedge clk);
          @(negedge clk);
          upset_tap(copy, position);
          if (double) upset_tap((copy + 1) % 3, position);
          steady_upsets++;
          repeat (STAGES + 2) @(posedge clk);
        end
    for (int copy = 0; copy < 3; copy++)
      for (int position = 0; position < SYNC_STAGES; position++) begin
        @(negedge clk);
        upset_sync_chain(copy, position);
        steady_upsets++;
        repeat (SYNC_STAGES + STAGES + 2) @(posedge clk);
      end
    for (int copy = 0; copy < 3; copy++) begin
      to_edge(edges + 1);
      #0.2 chain_flip[copy] = 1'b1;
      @(posedge clk);
      #0.2 chain_flip[copy] = 1'b0;
      steady_upsets++;
      repeat (STAGES + 2) @(posedge clk);
    end

    // Held reset, clock running
    scenario = "held reset";
    enter_reset();
    for (int copy = 0; copy < 3; copy++)
      for (int position = 0; position < STAGES; position++) begin
        @(negedge clk);
        upset_tap(copy, position);
        steady_upsets++;
        repeat (2) @(posedge clk);
      end
  endtask

  // The request comes back at every edge around a release, at several phases, with
  // the chains following at once or 1 ns later
  task automatic test_request_again();
    real phases [5] = '{0.0, 0.3, 2.5, 5.0, 9.7};

    for (int code = 0; code < 8; code++)
      for (int at = -2; at <= STAGES + 3; at++)
        for (int phase = 0; phase < 5; phase++)
          for (int late = 0; late < 2; late++) begin
            longint base;
            scenario = $sformatf("order %s, request again %.1f ns after edge %0d%s", order_name(code),
                                 phases[phase], at, late ? ", chains 1 ns later" : "");
            enter_reset();
            @(negedge clk);
            rst_request = 1'b0;
            base = edges + 6;
            fork
              begin
                for (int step = 0; step < 2; step++) begin
                  to_edge(base + step);
                  #0.2;
                  for (int chain = 0; chain < 3; chain++)
                    if (orders[code][chain] == step && !rst_request) nominal[chain] = 1'b0;
                end
              end
              begin
                to_edge(base + at);
                #(phases[phase]);
                rst_request = 1'b1;
                #0.001;
                if (tap_rst !== 3'b111 || sync_tap_rst !== 2'b11)
                  fail($sformatf("taps %b %b not asserted at once", tap_rst, sync_tap_rst));
                if (late) #1;
                nominal = '1;
              end
            join
            repeat (STAGES + 4) @(posedge clk);
            if (tap_rst !== 3'b111 || sync_tap_rst !== 2'b11)
              fail($sformatf("taps %b %b released while the request was held", tap_rst, sync_tap_rst));
            release_chains(orders[code], 0, 0, 0, 0);
            requests_again++;
          end
  endtask

  // SEQUENCE
  initial begin
    bit double;
    double = $test$plusargs("double_upset");

    #1 assert_request();
    #0.01 checking = 1'b1;
    repeat (4) @(posedge clk);
    if (double) test_steady(1'b1);
    else begin
      test_clock_stopped(1'b0);
      test_clock_stopped(1'b1);
      test_orders();
      test_tap_upsets();
      test_chain_upsets();
      test_sync_upsets();
      test_steady(1'b0);
      test_request_again();
    end
    repeat (4) @(posedge clk);

    if (errors != 0) begin
      $display("FAIL tb_reset_tap STAGES=%0d: %0d scenarios failed, %0d of them an upset in a tap copy while the chains released a cycle apart",
               STAGES, failed_scenarios, failed_spread);
      $fatal(1, "tb_reset_tap failed");
    end
    $display("PASS tb_reset_tap STAGES=%0d: %0d releases in every chain order, %0d tap upsets, %0d chain upsets (%0d moved the chains' own vote), %0d reset_sync upsets, %0d steady upsets, %0d requests during release",
             STAGES, releases, tap_upsets, chain_upsets, chain_moves, sync_upsets, steady_upsets, requests_again);
    $finish;
  end

endmodule
