// Configuration and status of the core, on clk and reset by rst_n alone. It
// answers the request level from the AXI domain: registers are served at once,
// window accesses are passed to the capture unit or the coefficient store, and
// the acknowledge is held until the request drops. Core events are held here as
// levels until the AXI domain has taken them.
module dpd_registers #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        request,
  input  logic        request_write,
  input  logic [13:0] request_address,
  input  logic [31:0] request_write_data,
  output logic        ack,
  output logic        busy,
  output logic [31:0] response_data,
  output logic        response_error,

  input  logic        capture_done,
  input  logic        adapt_done,
  input  logic        adapt_abandoned,
  input  logic        tx_dropped,
  input  logic        strobe_overrun,
  input  logic        tx_overrun,
  output logic [5:0]  event_request,
  input  logic [5:0]  event_ack,

  output logic [24:0] basis_shift,
  output logic [3:0]  adapt_step,
  output logic [4:0]  adapt_set,
  output logic [3:0]  adapt_passes_minus_one,
  output logic [10:0] capture_length_minus_one,
  output logic [9:0]  capture_obs_delay,

  output logic        capture_start,
  output logic        adapt_pending,
  input  logic        adapt_started,

  input  logic        capture_busy,
  input  logic        capture_valid,
  input  logic        adapt_busy,
  input  logic        slot_tx,
  input  logic [4:0]  active_set,

  output logic        capture_read_start,
  output logic        capture_read_stream,
  output logic [10:0] capture_read_sample,
  input  logic        capture_read_done,
  input  logic [31:0] capture_read_data,

  output logic        store_access_start,
  output logic        store_access_write,
  output logic [4:0]  store_access_set,
  output logic [1:0]  store_access_word,
  output logic [2:0]  store_access_dword,
  output logic [31:0] store_access_write_data,
  input  logic        store_access_done,
  input  logic [31:0] store_access_read_data,
  input  logic        store_access_error
);

  localparam logic [24:0] BASIS_SHIFT_RESET = {5'd19, 5'd4, 5'd19, 5'd19, 5'd4};
  localparam logic [7:0] TAPS_FIELD = 8'(TAPS);

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    CAPTURE_WAIT,
    STORE_WAIT,
    ACKNOWLEDGED
  } state_t;

  state_t      state;
  logic        write;
  logic [13:0] address;
  logic [31:0] write_data;

  // Request capture
  always_ff @(posedge clk) begin
    if (state == IDLE && request && !ack) begin
      write <= request_write;
      address <= request_address;
      write_data <= request_write_data;
    end
  end

  // Address decode
  logic register_page;
  logic select_id;
  logic select_control;
  logic select_status;
  logic select_basis_shift;
  logic select_adapt_config;
  logic select_capture_config;
  logic select_snapshot;
  logic select_store;

  assign register_page = address[13:3] == 11'd0;
  assign select_id = register_page && address[2:0] == 3'd0;
  assign select_control = register_page && address[2:0] == 3'd1;
  assign select_status = register_page && address[2:0] == 3'd2;
  assign select_basis_shift = register_page && address[2:0] == 3'd5;
  assign select_adapt_config = register_page && address[2:0] == 3'd6;
  assign select_capture_config = register_page && address[2:0] == 3'd7;
  assign select_snapshot = address[13:12] == 2'b01;
  assign select_store = address[13:10] == 4'b1000;

  logic [31:0] status_word;
  logic [31:0] adapt_config_word;
  logic [31:0] capture_config_word;

  assign status_word = {19'd0, active_set, 3'd0, slot_tx, adapt_busy, adapt_pending, capture_valid, capture_busy};
  assign adapt_config_word = {12'd0, adapt_passes_minus_one, 3'd0, adapt_set, 4'd0, adapt_step};
  assign capture_config_word = {6'd0, capture_obs_delay, 5'd0, capture_length_minus_one};

  // Register access outcome
  logic        register_done;
  logic        register_error;
  logic [31:0] register_data;
  logic        control_refused;

  assign control_refused = write_data[0] & adapt_busy;

  always_comb begin
    register_done = 1'b1;
    register_error = 1'b0;
    register_data = 32'd0;
    if (select_id) begin
      register_error = write;
      register_data = {16'h4450, 8'h01, TAPS_FIELD};
    end
    else if (select_control) begin
      register_error = write & control_refused;
    end
    else if (select_status) begin
      register_error = write;
      register_data = status_word;
    end
    else if (select_basis_shift) begin
      register_data = {7'd0, basis_shift};
    end
    else if (select_adapt_config) begin
      register_data = adapt_config_word;
    end
    else if (select_capture_config) begin
      register_data = capture_config_word;
    end
    else if (select_snapshot) begin
      register_done = write;
      register_error = write;
    end
    else if (select_store) begin
      register_done = 1'b0;
    end
    else begin
      register_error = 1'b1;
    end
  end

  logic executing;
  logic control_write;

  assign executing = state == EXECUTE;
  assign control_write = executing && select_control && write && !control_refused;

  // The sequencer also watches capture_start in this same cycle, so that a run
  // can never start at the edge where a new capture is armed.
  assign capture_start = control_write & write_data[0];

  assign capture_read_start = executing && select_snapshot && !write;
  assign capture_read_stream = address[11];
  assign capture_read_sample = address[10:0];

  assign store_access_start = executing && select_store;
  assign store_access_write = write;
  assign store_access_set = address[9:5];
  assign store_access_word = address[4:3];
  assign store_access_dword = address[2:0];
  assign store_access_write_data = write_data;

  // Handshake with the AXI domain
  assign busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      ack <= 1'b0;
      response_error <= 1'b0;
      response_data <= 32'd0;
    end
    else begin
      case (state)
        IDLE: begin
          if (request && !ack) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (select_snapshot && !write) begin
            state <= CAPTURE_WAIT;
          end
          else if (register_done) begin
            ack <= 1'b1;
            response_error <= register_error;
            response_data <= register_data;
            state <= ACKNOWLEDGED;
          end
          else begin
            state <= STORE_WAIT;
          end
        end

        CAPTURE_WAIT: begin
          if (capture_read_done) begin
            ack <= 1'b1;
            response_error <= 1'b0;
            response_data <= capture_read_data;
            state <= ACKNOWLEDGED;
          end
        end

        STORE_WAIT: begin
          if (store_access_done) begin
            ack <= 1'b1;
            response_error <= store_access_error;
            response_data <= store_access_read_data;
            state <= ACKNOWLEDGED;
          end
        end

        ACKNOWLEDGED: begin
          if (!request) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      basis_shift <= BASIS_SHIFT_RESET;
      adapt_step <= 4'd10;
      adapt_set <= 5'd0;
      adapt_passes_minus_one <= 4'd0;
      capture_length_minus_one <= 11'd2047;
      capture_obs_delay <= 10'd0;
    end
    else if (executing && write) begin
      if (select_basis_shift) begin
        basis_shift <= write_data[24:0];
      end
      if (select_adapt_config) begin
        adapt_step <= write_data[3:0];
        adapt_set <= write_data[12:8];
        adapt_passes_minus_one <= write_data[19:16];
      end
      if (select_capture_config) begin
        capture_length_minus_one <= write_data[10:0];
        capture_obs_delay <= write_data[25:16];
      end
    end
  end

  // Adaptation request
  always_ff @(posedge clk) begin
    if (reset) begin
      adapt_pending <= 1'b0;
    end
    else if (control_write && write_data[1]) begin
      adapt_pending <= 1'b1;
    end
    else if (adapt_started) begin
      adapt_pending <= 1'b0;
    end
  end

  // Events, each held as a request level until the AXI domain takes it
  logic [5:0] event_pulse;
  logic [5:0] event_waiting;
  logic [5:0] event_launch;

  assign event_pulse = {tx_overrun, strobe_overrun, tx_dropped, adapt_abandoned, adapt_done, capture_done};
  assign event_launch = ~event_request & ~event_ack & (event_waiting | event_pulse);

  always_ff @(posedge clk) begin
    if (reset) begin
      event_waiting <= 6'd0;
      event_request <= 6'd0;
    end
    else begin
      event_waiting <= (event_waiting | event_pulse) & ~event_launch;
      event_request <= event_launch | (event_request & ~event_ack);
    end
  end

  // Checks
  no_capture_start_in_run: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(capture_start && adapt_busy));

endmodule
