// One front-end link receiver: capture, ring crossing, word alignment, deskew and lock.
module link_rx
  import link_pkg::*;
(
  // LINK SIDE
  input  logic        link_clk,
  input  logic        link_rst,          // asynchronous request for this link_clk domain
  input  logic [4:0]  lane,

  // INGEST SIDE
  input  logic        ingest_clk,
  input  logic        ingest_rst,
  input  logic [1:0]  next_slot,         // read slot of the next cycle
  input  logic        sample_running,
  input  logic        cal_valid,
  input  logic [1:0]  read_phase,
  input  logic        window_high,
  input  logic        status_clear,

  // CODEWORDS, FOUR PERIODS AFTER EXTRACTION, STABLE FROM READ SLOT 0 TO 3
  output logic [71:0] code,
  output logic        word_locked,
  output logic        word_data,

  // STATUS
  output logic        locked,
  output logic        aligned,
  output logic [2:0]  arrival,
  output logic [3:0]  spacing,
  output logic [7:0]  deskew,
  output logic [3:0]  deskew_fault,
  output logic [15:0] lock_lost_count,
  output logic [15:0] framing_error_count,
  output logic        relock_edge,       // pulse
  output logic        mismatch           // pulse, this link's voters in either clock
);

  // RING WRITE SIDE
  logic [2:0]  init_copies;
  logic [2:0]  activity_copies;
  logic [2:0]  toggle_copies;
  logic [2:0]  even_index;
  logic [2:0]  odd_index;
  logic [10:0] even_entry;
  logic [10:0] odd_entry;

  link_ring ring (
    .link_clk, .link_rst, .lane, .init_copies, .even_index, .odd_index, .even_entry, .odd_entry,
    .activity_copies, .mismatch_copies(toggle_copies)
  );

  // CROSSINGS INTO INGEST
  logic activity;
  logic toggle;

  tmr_sync #(.W(1)) activity_sync (.clk(ingest_clk), .d(activity_copies), .q(activity));
  tmr_sync #(.W(1)) toggle_sync   (.clk(ingest_clk), .d(toggle_copies), .q(toggle));

  // LINK-SIDE DISAGREEMENTS
  // The last toggle seen is never reset, so an ingest reset alone shows no disagreement.
  logic [2:0] toggle_seen_q;
  logic       toggle_seen;
  logic       toggle_seen_mismatch;
  logic       link_mismatch;

  tmr_reg #(.W(1), .VOTE(1'b0)) toggle_seen_copies (
    .clk(ingest_clk), .rst(1'b0), .d({3{toggle}}), .q(toggle_seen_q), .mismatch(toggle_seen_mismatch)
  );

  tmr_vote #(.W(1)) toggle_seen_vote (.a(toggle_seen_q[0]), .b(toggle_seen_q[1]), .c(toggle_seen_q[2]), .y(toggle_seen));

  assign link_mismatch = toggle != toggle_seen;

  // CONTROL
  link_ctrl_t       ctrl;              // vote of the three copies
  link_ctrl_t       ctrl_next;
  logic [2:0][LINK_CTRL_W-1:0] ctrl_raw;
  logic             ctrl_mismatch;
  logic [1:0]       slot;
  logic             frame_good_q;
  logic             frame_data_q;
  logic             stale_q;
  logic [3:0]       early_q;
  logic [3:0]       zero_q;
  logic [3:0]       late_q;
  logic             invalidate;
  logic             deliver;

  assign slot = ctrl.slot;

  // DESKEW MEASUREMENT
  logic [3:0] found;
  logic [7:0] shifts;

  for (genvar index = 0; index < 4; index++) begin : measure
    logic [2:0] lane_code;
    assign lane_code             = deskew_code(early_q[index], zero_q[index], late_q[index]);
    assign found[index]          = lane_code[2];
    assign shifts[2*index+1 -: 2] = lane_code[1:0];
  end

  // The next state is formed once from one vote and loaded into all three copies, because
  // the logic is several times the size of the register.
  tmr_vote #(.W(LINK_CTRL_W)) control_vote (.a(ctrl_raw[0]), .b(ctrl_raw[1]), .c(ctrl_raw[2]), .y(ctrl));

  link_rx_next control_next (
    .current(ctrl), .next_slot, .frame_good(frame_good_q), .frame_data(frame_data_q),
    .stale(stale_q), .found, .code(shifts), .activity,
    .group_cal_valid(cal_valid), .group_read_phase(read_phase), .group_window_high(window_high),
    .sample_running, .next(ctrl_next), .invalidate, .word_locked(deliver)
  );

  tmr_reg #(.W(LINK_CTRL_W), .RESET_VALUE(LINK_CTRL_RESET), .VOTE(1'b0)) control (
    .clk(ingest_clk), .rst(ingest_rst), .d({3{ctrl_next}}), .q(ctrl_raw), .mismatch(ctrl_mismatch)
  );

  for (genvar copy = 0; copy < 3; copy++) begin : request_copy
    /* verilator lint_off UNUSEDSIGNAL */
    link_ctrl_t stored_copy;
    /* verilator lint_on UNUSEDSIGNAL */
    assign stored_copy        = link_ctrl_t'(ctrl_raw[copy]);
    assign init_copies[copy]  = stored_copy.init_request;
  end

  // RING READ
  // The reader takes two entries a cycle at position and position + 1. The lap bit stored
  // with each entry must match the reader's own lap, or the entry was left from the lap
  // before because the writer has stalled.
  logic [4:0]  position;
  logic        next_lap;          // lap of the entry after position
  logic [10:0] read_first;
  logic [10:0] read_second;
  logic [1:0]  expected_lap;
  logic        pair_stale;

  assign position = ctrl.position;
  assign next_lap = position[4] ^ (position[3:0] == 4'hF);

  // A pair always holds one even and one odd entry, one from each RAM of the ring, and it
  // is swapped when the position is odd.
  assign even_index = 3'((position[3:0] + 4'(position[0])) >> 1);
  assign odd_index  = position[3:1];

  always_ff @(posedge ingest_clk or posedge ingest_rst)
    if (ingest_rst) begin
      read_first   <= '0;
      read_second  <= '0;
      expected_lap <= '0;
    end else begin
      read_first   <= position[0] ? odd_entry : even_entry;
      read_second  <= position[0] ? even_entry : odd_entry;
      expected_lap <= {position[4], next_lap};
    end

  assign pair_stale = (read_first[10] != expected_lap[1]) || (read_second[10] != expected_lap[0]);

  // STREAM
  // Six reads per lane, oldest first: the last read of the word before, the four reads of
  // the word and the first read of the word after.
  logic [4:0][23:0] stream;
  logic [5:0]       stream_stale;

  always_ff @(posedge ingest_clk or posedge ingest_rst)
    if (ingest_rst) begin
      stream       <= '0;
      stream_stale <= '1;
    end else begin
      for (int index = 0; index < 5; index++)
        stream[index] <= {stream[index][19:0], read_first[2*index+1 -: 2], read_second[2*index+1 -: 2]};
      stream_stale <= {stream_stale[4:0], pair_stale};
    end

  // WORD EXTRACTION AT READ SLOT 2
  logic [7:0]  deskew_applied;
  logic [63:0] word_q;

  // The read before and after the word matter only to lanes shifted early or late, so a
  // stall right after a word does not lose it.
  logic late_lane;
  logic early_lane;

  assign deskew_applied = ctrl.deskew;
  assign late_lane      = (deskew_applied[1:0] == 2'b01) || (deskew_applied[3:2] == 2'b01)
                       || (deskew_applied[5:4] == 2'b01) || (deskew_applied[7:6] == 2'b01);
  assign early_lane     = deskew_applied[1] || deskew_applied[3] || deskew_applied[5] || deskew_applied[7];

  always_ff @(posedge ingest_clk or posedge ingest_rst)
    if (ingest_rst) begin
      word_q       <= '0;
      frame_good_q <= 1'b0;
      frame_data_q <= 1'b0;
      stale_q      <= 1'b1;
      early_q      <= '0;
      zero_q       <= '0;
      late_q       <= '0;
    end else if (slot == 2'd2) begin
      for (int index = 0; index < 4; index++) begin
        case (deskew_applied[2*index+1 -: 2])
          2'b01:   word_q[16*index +: 16] <= stream[index][18:3];
          2'b11:   word_q[16*index +: 16] <= stream[index][20:5];
          default: word_q[16*index +: 16] <= stream[index][19:4];
        endcase
        early_q[index] <= (stream[index][20:5] == TRAINING_WORD);
        zero_q[index]  <= (stream[index][19:4] == TRAINING_WORD);
        late_q[index]  <= (stream[index][18:3] == TRAINING_WORD);
      end
      frame_good_q <= (stream[4][19:4] == FRAMING_DATA) || (stream[4][19:4] == FRAMING_TRAINING);
      frame_data_q <= (stream[4][19:4] == FRAMING_DATA);
      stale_q      <= (|stream_stale[4:1]) || (late_lane && stream_stale[0]) || (early_lane && stream_stale[5]);
    end

  // ENCODER
  // Each word is encoded once, here, so the code leaves the receiver from a flop.
  logic [71:0] word_code;

  secded_enc encoder (.data(word_q), .code(word_code));

  // DELAY LINE
  // Words wait four periods, so that when the fourth bad framing word in a row drops lock
  // the three before it are still here and become filler instead of data. A word with a
  // bad framing word keeps the mode of the word before it.
  logic [3:0][71:0] delay_code;
  logic [3:0]       delay_locked;
  logic [3:0]       delay_data;

  always_ff @(posedge ingest_clk or posedge ingest_rst)
    if (ingest_rst) begin
      delay_code   <= '0;
      delay_locked <= '0;
      delay_data   <= '0;
    end else if (slot == 2'd3) begin
      delay_code   <= {delay_code[2:0], word_code};
      delay_data   <= {delay_data[2:0], frame_good_q ? frame_data_q : delay_data[0]};
      delay_locked <= {delay_locked[2:0] & {3{!invalidate}}, deliver};
    end

  assign code        = delay_code[3];
  assign word_locked = delay_locked[3];
  assign word_data   = delay_data[3];

  // COUNTERS
  logic [1:0] counter_mismatch;

  link_counter #(.W(16)) lost_counter (
    .clk(ingest_clk), .rst(ingest_rst), .clear(status_clear), .enable(ctrl.count_lost),
    .count(lock_lost_count), .mismatch(counter_mismatch[0])
  );
  link_counter #(.W(16)) error_counter (
    .clk(ingest_clk), .rst(ingest_rst), .clear(status_clear), .enable(ctrl.count_error),
    .count(framing_error_count), .mismatch(counter_mismatch[1])
  );

  // STATUS
  assign locked       = (ctrl.mode == LINK_LOCKED);
  assign aligned      = (ctrl.mode == LINK_ALIGNED);
  assign arrival      = ctrl.arrival;
  assign spacing      = ctrl.spacing;
  assign deskew       = ctrl.deskew;
  assign deskew_fault = ctrl.lane_fault;
  assign relock_edge  = ctrl.edge_flag;
  assign mismatch     = ctrl_mismatch || (|counter_mismatch) || toggle_seen_mismatch || link_mismatch;

endmodule
