// Four-state check of sram_ctrl and the SRAM model: no unknown control output after reset.
module sram_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import secded_pkg::*;

  localparam int  FILL_WORDS = 256;        // shortened, four-state simulation is slow
  localparam int  TAG_W      = 4;
  localparam real PERIOD     = 6.666;
  localparam real LAG        = 3.75;

  // CLOCKS AND RESET
  logic sram_clk = 1'b0;
  logic sram_clk_out = 1'b0;
  logic rst;

  always #(PERIOD / 2.0) sram_clk = !sram_clk;

  initial begin
    #(PERIOD / 2.0 + LAG);
    forever begin
      sram_clk_out = !sram_clk_out;
      #(PERIOD / 2.0);
    end
  end

  // SCRUB STEPS, frequent so that the walker runs during the short test
  logic       scrub_step = 1'b0;
  logic [3:0] step_count = '0;

  always @(posedge sram_clk) begin
    step_count <= step_count + 1'b1;
    scrub_step <= (step_count == 4'd15);
  end

  // DEVICE UNDER TEST
  logic             req_valid = 1'b0;
  logic             req_ready;
  logic             req_write = 1'b0;
  logic [19:0]      req_addr = '0;
  logic [71:0]      req_code = '0;
  logic [TAG_W-1:0] req_tag = '0;
  logic             rsp_valid;
  logic [71:0]      rsp_code;
  logic             rsp_single, rsp_double;
  logic [TAG_W-1:0] rsp_tag;
  logic             fill_busy;
  logic             err_single, err_double, err_scrub;
  logic [19:0]      err_addr;
  logic [15:0]      single_count, double_count;
  logic [19:0]      double_addr;
  logic             scrub_wrap, mismatch;
  logic [19:0]      pad_addr;
  logic             pad_clk, pad_we_n, pad_adv_ld_n, pad_ce_n, pad_oe_n;
  logic [71:0]      pad_dq_o, pad_dq_t, pad_dq_i;
  wire  [71:0]      sram_dq;

  sram_ctrl #(.TAG_W(TAG_W), .FILL_WORDS(FILL_WORDS)) dut (
    .sram_clk, .sram_clk_out, .rst, .scrub_step,
    .req_valid, .req_ready, .req_write, .req_addr, .req_code, .req_tag,
    .rsp_valid, .rsp_code, .rsp_single, .rsp_double, .rsp_tag,
    .fill_busy, .err_single, .err_double, .err_scrub, .err_addr,
    .count_clear(1'b0), .single_count, .double_count, .double_addr, .scrub_wrap, .mismatch,
    .pad_addr, .pad_clk, .pad_we_n, .pad_adv_ld_n, .pad_ce_n, .pad_oe_n,
    .pad_dq_o, .pad_dq_t, .pad_dq_i
  );

  sram_pads pads (.dq(sram_dq), .dq_o(pad_dq_o), .dq_t(pad_dq_t), .dq_i(pad_dq_i));

  sram_model #(.NAME("sram"), .UNKNOWN(1)) sram (
    .clk(pad_clk), .addr(pad_addr), .we_n(pad_we_n), .adv_ld_n(pad_adv_ld_n),
    .ce_n(pad_ce_n), .oe_n(pad_oe_n), .dq(sram_dq), .driven('0)
  );

  // CHECKS
  int     errors;
  bit     checking;
  longint edge_count;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endtask

  always @(posedge sram_clk) begin
    edge_count++;
    if (checking) begin
      if ((^({req_ready, rsp_valid, fill_busy, err_single, err_double, err_scrub,
                      mismatch, scrub_wrap, single_count, double_count}) === 1'bx))
        fail("unknown control output of the port");
      if ((^({pad_ce_n, pad_we_n, pad_adv_ld_n, pad_oe_n, pad_dq_t}) === 1'bx))
        fail("unknown control pin");
      if (rsp_valid && (^({rsp_code, rsp_single, rsp_double, rsp_tag}) === 1'bx))
        fail("unknown response");
      if (rst && (pad_ce_n !== 1'b1 || pad_dq_t !== '1 || req_ready !== 1'b0))
        fail("bus or port not released during reset");
    end
  end

  // One request, held until it is taken
  task automatic request(input bit write, input bit [19:0] address, input logic [71:0] code);
    @(negedge sram_clk);
    req_valid = 1'b1;
    req_write = write;
    req_addr  = address;
    req_code  = code;
    req_tag   = TAG_W'(address);
    @(posedge sram_clk);
    while (!req_ready) @(posedge sram_clk);
    #0.5 req_valid = 1'b0;
  endtask

  task automatic expect_read(input bit [19:0] address, input logic [71:0] code);
    request(1'b0, address, '0);
    while (!rsp_valid) @(posedge sram_clk);
    if (rsp_code !== code || rsp_single !== 1'b0 || rsp_double !== 1'b0 || rsp_tag !== TAG_W'(address))
      fail($sformatf("read %05h returned %018h, expected %018h", address, rsp_code, code));
  endtask

  task automatic wait_fill();
    @(posedge sram_clk);
    while (fill_busy) @(posedge sram_clk);
    repeat (4) @(posedge sram_clk);
  endtask

  logic [71:0] code;

  initial begin
    rst = 1'b1;
    repeat (2) @(posedge sram_clk);
    checking = 1'b1;

    // Words never written read as X in the model
    if (sram.peek(20'd5) !== {72{1'bx}}) fail("unwritten word is not X");
    repeat (6) @(posedge sram_clk);
    #1 rst = 1'b0;
    wait_fill();
    for (int address = 0; address < FILL_WORDS; address++)
      if (sram.peek(20'(address)) !== '0) fail($sformatf("word %05h not filled", address));

    // Traffic
    code = secded_encode(64'h0123_4567_89ab_cdef);
    request(1'b1, 20'd17, code);
    expect_read(20'd17, code);
    expect_read(20'd18, '0);

    // Reset after the SRAM took a write address: the word holds X until the fill. The
    // write issues from the skid one cycle after it is taken.
    request(1'b1, 20'd9, secded_encode(64'h5555));
    #(3.0 * PERIOD + 1.0) rst = 1'b1;
    repeat (4) @(posedge sram_clk);
    if (!(^(sram.peek(20'd9)) === 1'bx)) fail("write with a released bus did not store X");
    #1 rst = 1'b0;
    wait_fill();
    if (sram.peek(20'd9) !== '0) fail("fill did not repair the word");
    expect_read(20'd9, '0);
    expect_read(20'd17, '0);

    repeat (300) @(posedge sram_clk);
    if (single_count !== 16'd0 || double_count !== 16'd0) fail("errors counted on clean words");
    $display("sram_xcheck_tb: %0d edges, %0d errors", edge_count, errors);
    if (errors != 0) $fatal(1, "sram_xcheck_tb FAILED");
    $display("sram_xcheck_tb PASSED");
    $finish;
  end

endmodule
