// Triplicated dual-clock register message queue.
module tmr_cdc_fifo #(
  parameter int W     = 32,
  parameter int DEPTH = 4
) (
  // WRITE SIDE
  input  logic         wclk,
  input  logic         wrst,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [W-1:0] in_data,
  output logic         wmismatch,

  // READ SIDE
  input  logic         rclk,
  input  logic         rrst,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [W-1:0] out_data,
  output logic         out_open,    // low while the read side is closed for a joint flush
  output logic         rmismatch
);

  localparam int AW = $clog2(DEPTH);

  logic              push;
  logic              pop;
  logic [2:0][AW-1:0] waddr;
  logic [2:0][AW-1:0] raddr;
  logic [2:0][W-1:0]  rdata;
  logic [2:0][W-1:0]  monitor_data;
  logic              control_rmismatch;
  logic              storage_mismatch;

  // CONTROL
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo_ctrl #(.DEPTH(DEPTH)) control (
    .wclk, .wrst, .push, .w_ready(in_ready), .waddr, .level(), .read_seen(), .wmismatch,
    .rclk, .rrst, .pop, .r_avail(out_valid), .r_open(out_open), .raddr,
    .rmismatch(control_rmismatch)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign push = in_valid && in_ready;
  assign pop  = out_valid && out_ready;

  // STORAGE
  queue_storage #(.W(W), .DEPTH(DEPTH)) tmr_copy0 (
    .wclk, .write(push), .waddr(waddr[0]), .wdata(in_data), .raddr(raddr[0]), .rdata(rdata[0]),
    .monitor_addr(raddr[0]), .monitor_data(monitor_data[0])
  );
  queue_storage #(.W(W), .DEPTH(DEPTH)) tmr_copy1 (
    .wclk, .write(push), .waddr(waddr[1]), .wdata(in_data), .raddr(raddr[1]), .rdata(rdata[1]),
    .monitor_addr(raddr[1]), .monitor_data(monitor_data[1])
  );
  queue_storage #(.W(W), .DEPTH(DEPTH)) tmr_copy2 (
    .wclk, .write(push), .waddr(waddr[2]), .wdata(in_data), .raddr(raddr[2]), .rdata(rdata[2]),
    .monitor_addr(raddr[2]), .monitor_data(monitor_data[2])
  );

  tmr_vote #(.W(W)) output_voter (.a(rdata[0]), .b(rdata[1]), .c(rdata[2]), .y(out_data));

  // MONITOR
  // The monitor port of each copy reads the entry at that copy's read address, so synthesis
  // shares it with the read multiplexer. The copies are compared bit by bit and the bits are
  // ORed a cycle later.
  logic         monitor_valid;
  logic [W-1:0] differs;

  always_ff @(posedge rclk or posedge rrst)
    if (rrst) begin
      monitor_valid    <= 1'b0;
      differs          <= '0;
      storage_mismatch <= 1'b0;
    end else begin
      monitor_valid    <= out_valid;
      differs          <= (monitor_data[0] ^ monitor_data[1]) | (monitor_data[1] ^ monitor_data[2]);
      storage_mismatch <= monitor_valid && |differs;
    end

  assign rmismatch = control_rmismatch || storage_mismatch;

endmodule
