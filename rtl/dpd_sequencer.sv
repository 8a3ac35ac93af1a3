// Slot handling and the adaptation run. We register the slot strobe pins, keep
// the slot direction and start a set load at every accepted downlink strobe. A
// run starts in an uplink slot once a request is pending, a capture is complete
// and the transmit pipeline has drained. It loads the set, replays the capture
// once per pass, waits for the last updates after each pass and then has the
// store write words 0 to 2 back. A downlink strobe before the write-back has
// started abandons the run.
module dpd_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        slot_strobe,
  input  logic [4:0]  slot_set,
  input  logic        slot_tx,
  output logic        slot_downlink,
  output logic        slot_new_set,
  output logic [4:0]  active_set,
  output logic        strobe_overrun,

  output logic        load_request,
  output logic [4:0]  load_set,
  input  logic        set_word_valid,
  input  logic        set_word_high,

  input  logic        adapt_pending,
  output logic        adapt_started,
  input  logic [3:0]  adapt_step_config,
  input  logic [4:0]  adapt_set_config,
  input  logic [3:0]  adapt_passes_config,

  input  logic        capture_start,
  input  logic        capture_busy,
  input  logic        capture_valid,
  input  logic [10:0] captured_length_minus_one,

  input  logic        basis_busy,
  input  logic        array_busy,
  input  logic        combiner_busy,

  output logic        adapt_mode,
  output logic        adapt_abandon,
  output logic        clear_delay,
  output logic        adapt_load,
  output logic [3:0]  adapt_step,
  output logic        adapt_busy,
  output logic [4:0]  adapt_set,

  output logic        replay_read,
  output logic [9:0]  replay_word,
  output logic        replay_pair,
  input  logic        replay_busy,

  output logic        writeback_request,
  input  logic        writeback_grant,
  input  logic        writeback_done,

  output logic        adapt_done,
  output logic        adapt_abandoned
);

  logic gated_clk;
  logic clock_enable;

  // Slot strobe, decided at the pins so that the direction, the new-set flag
  // and an abandon all take effect in the cycle after the strobe is registered.
  logic [5:0] strobe_age;
  logic       strobe_accept;

  assign strobe_accept = slot_strobe & strobe_age[5];

  always_ff @(posedge clk) begin
    if (reset) begin
      strobe_age <= 6'd32;
      slot_downlink <= 1'b0;
      slot_new_set <= 1'b0;
      active_set <= 5'd0;
      strobe_overrun <= 1'b0;
    end
    else begin
      if (strobe_accept) begin
        strobe_age <= 6'd1;
        slot_downlink <= slot_tx;
      end
      else if (!strobe_age[5]) begin
        strobe_age <= strobe_age + 6'd1;
      end
      slot_new_set <= strobe_accept & slot_tx;
      if (strobe_accept && slot_tx) begin
        active_set <= slot_set;
      end
      strobe_overrun <= slot_strobe & ~strobe_age[5];
    end
  end

  // Transmit pipeline state, registered once
  logic datapath_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      datapath_busy <= 1'b0;
    end
    else begin
      datapath_busy <= basis_busy | array_busy | combiner_busy;
    end
  end

  // Run state
  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    PASS_START,
    REPLAY,
    DRAIN,
    WRITEBACK_REQUEST,
    WRITEBACK
  } state_t;

  state_t      state;
  logic [3:0]  passes_minus_one;
  logic [3:0]  pass;
  logic [9:0]  word;
  logic [2:0]  phase;
  logic [2:0]  settle;
  logic        run_load;

  logic [9:0] last_word;
  logic       ready;
  logic       start;
  logic       committed;
  logic       abandon;
  logic       pass_drained;

  assign last_word = captured_length_minus_one[10:1];

  // A strobe at the pins blocks the start, so a run never begins at the edge
  // where a downlink strobe is registered. The age check covers the cycles in
  // which the last downlink samples are not yet visible in datapath_busy.
  assign ready = (state == IDLE)
               & adapt_pending
               & ~slot_downlink
               & |strobe_age[5:2]
               & capture_valid
               & ~capture_busy
               & ~capture_start
               & ~datapath_busy
               & ~slot_strobe;
  assign start = ready & clock_enable;
  assign adapt_started = start;

  assign committed = state == WRITEBACK || (state == WRITEBACK_REQUEST && writeback_grant);
  assign abandon = strobe_accept & slot_tx & (state != IDLE) & ~committed;
  assign pass_drained = settle == 3'd4 && !datapath_busy;

  assign adapt_busy = state != IDLE;
  assign load_request = slot_new_set | run_load;
  assign load_set = slot_new_set ? active_set : adapt_set;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state <= IDLE;
      adapt_mode <= 1'b0;
      adapt_abandon <= 1'b0;
      clear_delay <= 1'b0;
      adapt_load <= 1'b0;
      run_load <= 1'b0;
      replay_read <= 1'b0;
      writeback_request <= 1'b0;
      adapt_done <= 1'b0;
      adapt_abandoned <= 1'b0;
      adapt_step <= 4'd0;
      adapt_set <= 5'd0;
      passes_minus_one <= 4'd0;
      pass <= 4'd0;
      word <= 10'd0;
      phase <= 3'd0;
      settle <= 3'd0;
    end
    else begin
      adapt_abandon <= 1'b0;
      clear_delay <= 1'b0;
      adapt_load <= 1'b0;
      run_load <= 1'b0;
      replay_read <= 1'b0;
      adapt_done <= 1'b0;
      adapt_abandoned <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            adapt_mode <= 1'b1;
            run_load <= 1'b1;
            adapt_step <= adapt_step_config;
            adapt_set <= adapt_set_config;
            passes_minus_one <= adapt_passes_config;
            pass <= 4'd0;
            state <= LOAD;
          end
        end

        LOAD: begin
          if (set_word_valid && set_word_high) begin
            adapt_load <= 1'b1;
            clear_delay <= 1'b1;
            state <= PASS_START;
          end
        end

        PASS_START: begin
          word <= 10'd0;
          phase <= 3'd0;
          state <= REPLAY;
        end

        REPLAY: begin
          phase <= phase + 3'd1;
          if (phase == 3'd0) begin
            replay_read <= 1'b1;
            replay_word <= word;
            replay_pair <= word != last_word || captured_length_minus_one[0];
            word <= word + 10'd1;
            if (word == last_word) begin
              settle <= 3'd0;
              state <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (replay_read || replay_busy) begin
            settle <= 3'd0;
          end
          else if (settle != 3'd4) begin
            settle <= settle + 3'd1;
          end
          if (pass_drained) begin
            if (pass == passes_minus_one) begin
              writeback_request <= 1'b1;
              state <= WRITEBACK_REQUEST;
            end
            else begin
              pass <= pass + 4'd1;
              clear_delay <= 1'b1;
              state <= PASS_START;
            end
          end
        end

        WRITEBACK_REQUEST: begin
          if (writeback_grant) begin
            writeback_request <= 1'b0;
            state <= WRITEBACK;
          end
        end

        WRITEBACK: begin
          if (writeback_done) begin
            clear_delay <= adapt_mode;
            adapt_mode <= 1'b0;
            adapt_done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // A downlink strobe during the write-back lets the run finish, but the
      // array must already be back in transmit for the strobe's first sample.
      if (strobe_accept && slot_tx && committed && adapt_mode) begin
        adapt_mode <= 1'b0;
        clear_delay <= 1'b1;
      end

      if (abandon) begin
        adapt_mode <= 1'b0;
        adapt_abandon <= 1'b1;
        clear_delay <= 1'b1;
        adapt_abandoned <= 1'b1;
        adapt_load <= 1'b0;
        run_load <= 1'b0;
        replay_read <= 1'b0;
        writeback_request <= 1'b0;
        state <= IDLE;
      end
    end
  end

  // Clock gate
  always_ff @(posedge clk) begin
    clock_enable <= reset | ready | state != IDLE;
  end

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Checks
  no_adaptation_in_downlink: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(adapt_mode && slot_downlink));
  replay_only_in_adaptation: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(replay_read && !adapt_mode));
  accumulator_load_only_in_adaptation: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(adapt_load && !adapt_mode));

endmodule
