// Next-state logic of a link receiver's control.
module link_rx_next
  import link_pkg::*;
(
  input  link_ctrl_t current,
  input  logic [1:0] next_slot,       // read slot of the next cycle
  input  logic       frame_good,      // framing word of the word shown, either pattern
  input  logic       frame_data,      // framing word is the data pattern
  input  logic       stale,           // a read of the word found an entry left from the last lap
  input  logic [3:0] found,           // every data lane matched one of the three training windows
  input  logic [7:0] code,            // measured shifts of the data lanes
  input  logic       activity,        // synchronized divided link_clk bit
  input  logic       group_cal_valid,
  input  logic [1:0] group_read_phase,
  input  logic       group_window_high,
  input  logic       sample_running,
  output link_ctrl_t next,
  output logic       invalidate,      // the three words before this one were a bad run
  output logic       word_locked      // the word shown is delivered as locked data
);

  logic [1:0] slot;
  logic       cal_valid;
  logic [1:0] read_phase;
  logic       window_high;
  logic       lock_lost;
  logic       framing_error;
  logic       relock_edge;
  logic       strobe;
  logic       active;
  logic       settled;
  logic [3:0] next_spacing;
  logic [3:0] admitted;
  logic [2:0] admit_offset;
  logic [3:0] new_spacing;
  logic       slip;
  logic [4:0] advanced;
  logic [4:0] after_search;
  logic [4:0] after_admit;
  logic [4:0] after_restart;

  // The group's slot and calibration are registered here, so their long routes end at a
  // flop. The slot arrives a cycle early and the calibration a cycle late, and both copies
  // then change in the same cycle.
  assign slot        = current.slot;
  assign cal_valid   = current.cal_valid;
  assign read_phase  = current.read_phase;
  assign window_high = current.window_high;

  assign strobe  = (slot == 2'd3);
  // Loss of activity only drops lock. The lap check, not this timeout, keeps a stalled ring
  // out of the data, so the timeout can be generous.
  assign active  = (current.quiet != 3'd7);
  assign settled = (current.timer == 5'd0);

  // SEARCH STEP
  assign next_spacing = (current.spacing == SEARCH_LAST) ? SEARCH_FIRST : current.spacing + 4'd1;

  // ADMISSION WITH THE HELD READ PHASE AND WINDOW
  assign admitted     = operating_spacing(current.arrival, read_phase, window_high);
  assign admit_offset = 3'(admitted - (window_high ? 4'd6 : 4'd5));

  // Every position a step can lead to is computed from the current state alone, so the
  // decision only selects one of them.
  assign advanced      = current.position + 5'd2;
  assign after_search  = advanced + 5'(current.spacing) - 5'(next_spacing);
  assign after_admit   = advanced + 5'(current.spacing) - 5'(admitted);
  assign after_restart = advanced + 5'(current.spacing) - 5'(SEARCH_FIRST);

  always_comb begin
    next          = current;
    lock_lost     = 1'b0;
    framing_error = 1'b0;
    relock_edge   = 1'b0;
    invalidate    = 1'b0;
    word_locked   = 1'b0;

    next.activity_last = activity;
    next.slot          = next_slot;
    next.cal_valid     = group_cal_valid;
    next.read_phase    = group_read_phase;
    next.window_high   = group_window_high;
    next.running       = sample_running;
    new_spacing        = current.spacing;
    slip               = 1'b0;

    // CLOCK ACTIVITY
    if (activity != current.activity_last) next.quiet = 3'd0;
    else if (current.quiet != 3'd7)        next.quiet = current.quiet + 3'd1;

    if (!active && current.mode != LINK_IDLE) begin
      next.mode         = LINK_IDLE;
      next.init_request = 1'b0;
      lock_lost         = (current.mode == LINK_LOCKED) && current.running;
    end else if (!cal_valid && (current.mode == LINK_CONFIRM || current.mode == LINK_DESKEW
                                || current.mode == LINK_LOCKED)) begin
      // The boundary is being recomputed, so every admitted link searches again.
      next.mode         = LINK_INIT;
      next.timer        = 5'd0;
      next.init_request = 1'b1;
    end else begin
      case (current.mode)

        LINK_IDLE: begin
          next.timer = 5'd0;
          if (active) begin
            next.mode         = LINK_INIT;
            next.init_request = 1'b1;
          end
        end

        // Hold the pointer reset for eight cycles, release it, then let the ring fill
        // for sixteen cycles before the first word is looked at.
        LINK_INIT: begin
          next.timer = current.timer + 5'd1;
          if (current.timer == 5'd7) begin
            next.init_request = 1'b0;
            new_spacing       = SEARCH_FIRST;
          end
          if (current.timer == 5'd24) begin
            next.mode  = LINK_SEARCH;
            next.timer = 5'd1;
            next.tries = 3'd0;
            next.good  = 2'd0;
          end
        end

        LINK_SEARCH: if (strobe) begin
          if (!settled) next.timer = current.timer - 5'd1;
          else if (frame_good && !stale) begin
            next.good = current.good + 2'd1;
            if (current.good == 2'd2) begin
              next.mode    = LINK_ALIGNED;
              next.arrival = 3'({cal_valid ? read_phase : 2'd0, 1'b0} - current.spacing[2:0]);
            end
          end else begin
            next.good     = 2'd0;
            next.tries    = current.tries + 3'd1;
            new_spacing   = next_spacing;
            slip          = 1'b1;
            next.timer    = 5'd1;
            if (current.tries == 3'd7) begin
              next.mode         = LINK_INIT;
              next.timer        = 5'd0;
              next.init_request = 1'b1;
            end
          end
        end

        LINK_ALIGNED: begin
          if (cal_valid) begin
            next.mode     = LINK_CONFIRM;
            new_spacing   = admitted;
            slip          = 1'b1;
            next.timer    = 5'd2;
            next.good     = 2'd0;
            relock_edge   = (admit_offset < 3'd2) || (admit_offset > 3'd5);
          end else if (strobe && (!frame_good || stale)) begin
            next.mode  = LINK_SEARCH;
            next.timer = 5'd0;
            next.good  = 2'd0;
          end
        end

        LINK_CONFIRM: if (strobe) begin
          if (!settled) next.timer = current.timer - 5'd1;
          else if (frame_good && !stale) begin
            next.good = current.good + 2'd1;
            if (current.good == 2'd2) begin
              next.mode   = LINK_DESKEW;
              next.agree  = 2'd0;
              next.faults = 2'd0;
            end
          end else begin
            next.mode     = LINK_SEARCH;
            new_spacing   = SEARCH_FIRST;
            slip          = 1'b1;
            next.timer    = 5'd1;
            next.tries    = 3'd0;
            next.good     = 2'd0;
          end
        end

        // Each data lane's one-bit shift is taken from three training words in a row that
        // agree. A lane that matches none of the three windows is flagged after four tries.
        LINK_DESKEW: if (strobe) begin
          if (!frame_good || stale) begin
            next.mode     = LINK_SEARCH;
            new_spacing   = SEARCH_FIRST;
            slip          = 1'b1;
            next.timer    = 5'd1;
            next.tries    = 3'd0;
            next.good     = 2'd0;
          end else if (!frame_data) begin
            if (found != 4'hF) begin
              next.agree = 2'd0;
              next.faults = current.faults + 2'd1;
              if (current.faults == 2'd3) begin
                next.lane_fault   = ~found;
                next.deskew_valid = 1'b0;
                next.faults       = 2'd3;
              end
            end else if (current.agree != 2'd0 && code == current.deskew) begin
              next.agree = current.agree + 2'd1;
              if (current.agree == 2'd2) begin
                next.mode         = LINK_LOCKED;
                next.deskew_valid = 1'b1;
                next.lane_fault   = 4'h0;
                next.bad          = 2'd0;
              end
            end else begin
              // A new measurement replaces the shifts held from the last training.
              next.deskew       = code;
              next.deskew_valid = 1'b0;
              next.agree        = 2'd1;
            end
          end else if (current.deskew_valid) begin
            // Relock in data mode keeps the shifts measured in the last training.
            next.mode = LINK_LOCKED;
            next.bad  = 2'd0;
          end
        end

        LINK_LOCKED: if (strobe) begin
          if (stale) begin
            next.mode         = LINK_INIT;
            next.timer        = 5'd0;
            next.init_request = 1'b1;
            lock_lost         = current.running;
          end else if (!frame_good) begin
            framing_error = 1'b1;
            next.bad      = current.bad + 2'd1;
            word_locked   = (current.bad != 2'd3);
            if (current.bad == 2'd3) begin
              next.mode         = LINK_INIT;
              next.timer        = 5'd0;
              next.init_request = 1'b1;
              lock_lost         = 1'b1;
              invalidate        = 1'b1;
            end
          end else begin
            next.bad    = 2'd0;
            word_locked = 1'b1;
          end
        end

        default: begin
          next.mode         = LINK_IDLE;
          next.init_request = 1'b0;
        end
      endcase
    end

    next.count_lost  = lock_lost;
    next.count_error = framing_error;
    next.edge_flag   = relock_edge;

    // READER POSITION
    // The reader moves two entries a cycle. A new spacing moves it back by the change, and
    // the release of the pointer reset places it the spacing behind the writer's entry 0.
    next.spacing = new_spacing;
    if (current.mode == LINK_INIT && current.timer == 5'd7) next.position = 5'd0 - 5'(SEARCH_FIRST);
    else if (!slip)                                          next.position = advanced;
    else if (current.mode == LINK_SEARCH)                    next.position = after_search;
    else if (current.mode == LINK_ALIGNED)                   next.position = after_admit;
    else                                                     next.position = after_restart;
  end

endmodule
