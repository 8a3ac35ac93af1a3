// Snapshots of the TX output and of the observation stream, in four 256 x 64
// macros per stream with two samples a word. A capture starts with the first TX
// output sample after CAPTURE_START, and the observation side opens OBS_DELAY
// cycles after that sample left the block. In adaptation the sequencer asks for
// one word every 8 cycles and we present its two (y, z) pairs 4 cycles apart.
// AXI reads take the memory port in a cycle that capture and replay leave free.
module dpd_capture (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [31:0] obs_in_data,
  input  logic        obs_in_valid,
  input  logic [31:0] tx_out_data,
  input  logic        tx_out_valid,

  input  logic        capture_start,
  input  logic [10:0] capture_length_minus_one,
  input  logic [9:0]  capture_obs_delay,
  output logic        capture_busy,
  output logic        capture_valid,
  output logic        capture_done,
  output logic [10:0] captured_length_minus_one,

  input  logic        adapt_mode,
  input  logic        adapt_abandon,
  input  logic        replay_read,
  input  logic [9:0]  replay_word,
  input  logic        replay_pair,
  output logic        replay_valid,
  output logic [31:0] replay_observation,
  output logic [31:0] replay_reference,
  output logic        replay_busy,

  input  logic        read_start,
  input  logic        read_stream,
  input  logic [10:0] read_sample,
  output logic        read_done,
  output logic [31:0] read_data
);

  localparam int TX = 0;
  localparam int OBS = 1;

  logic gated_clk;
  logic clock_enable;

  // A start is held on the ungated clock until the gate has opened for it, so
  // a capture is armed one cycle after CAPTURE_START is decoded.
  logic start_pending;
  logic capture_running;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_pending <= 1'b0;
    end
    else begin
      start_pending <= capture_start | (start_pending & ~clock_enable);
    end
  end

  assign capture_busy = capture_running | start_pending;

  // Observation input register
  logic [31:0] obs_sample;
  logic        obs_sample_valid;
  logic        obs_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      obs_sample_valid <= 1'b0;
    end
    else begin
      obs_sample_valid <= obs_in_valid & obs_active & ~start_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (obs_in_valid && obs_active) begin
      obs_sample <= obs_in_data;
    end
  end

  // TX snapshot register
  logic [31:0] tx_sample;
  logic        tx_sample_valid;
  logic        tx_active;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      tx_sample_valid <= 1'b0;
    end
    else begin
      tx_sample_valid <= tx_out_valid & tx_active & ~start_pending;
    end
  end

  always_ff @(posedge gated_clk) begin
    tx_sample <= tx_out_data;
  end

  // Capture control
  logic [10:0] length_minus_one;
  logic [9:0]  obs_delay;
  logic [10:0] tx_count;
  logic [10:0] obs_count;
  logic        tx_first_pending;
  logic        obs_open;
  logic        obs_delay_running;
  logic [9:0]  obs_delay_count;

  logic tx_take;
  logic obs_take;
  logic tx_first;
  logic obs_window;
  logic tx_last;
  logic obs_last;

  assign tx_take = tx_sample_valid & tx_active;
  assign tx_first = tx_take & tx_first_pending;
  assign obs_window = obs_open | (tx_first & (obs_delay == 10'd0)) | (obs_delay_running & (obs_delay_count == 10'd1));
  assign obs_take = obs_sample_valid & obs_active & obs_window;
  assign tx_last = tx_count == length_minus_one;
  assign obs_last = obs_count == length_minus_one;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      capture_running <= 1'b0;
      capture_valid <= 1'b0;
      capture_done <= 1'b0;
      tx_active <= 1'b0;
      obs_active <= 1'b0;
      tx_first_pending <= 1'b0;
      obs_open <= 1'b0;
      obs_delay_running <= 1'b0;
      obs_delay_count <= 10'd0;
      tx_count <= 11'd0;
      obs_count <= 11'd0;
      length_minus_one <= 11'd0;
      obs_delay <= 10'd0;
    end
    else if (start_pending) begin
      capture_running <= 1'b1;
      capture_valid <= 1'b0;
      capture_done <= 1'b0;
      tx_active <= 1'b1;
      obs_active <= 1'b1;
      tx_first_pending <= 1'b1;
      obs_open <= 1'b0;
      obs_delay_running <= 1'b0;
      tx_count <= 11'd0;
      obs_count <= 11'd0;
      length_minus_one <= capture_length_minus_one;
      obs_delay <= capture_obs_delay;
    end
    else begin
      capture_done <= 1'b0;

      if (tx_take) begin
        tx_count <= tx_count + 11'd1;
        tx_first_pending <= 1'b0;
        if (tx_last) begin
          tx_active <= 1'b0;
        end
      end

      if (tx_first) begin
        if (obs_delay == 10'd0) begin
          obs_open <= 1'b1;
        end
        else begin
          obs_delay_running <= 1'b1;
          obs_delay_count <= obs_delay;
        end
      end
      else if (obs_delay_running) begin
        obs_delay_count <= obs_delay_count - 10'd1;
        if (obs_delay_count == 10'd1) begin
          obs_delay_running <= 1'b0;
          obs_open <= 1'b1;
        end
      end

      if (obs_take) begin
        obs_count <= obs_count + 11'd1;
        if (obs_last) begin
          obs_active <= 1'b0;
        end
      end

      if (capture_running && !tx_active && !obs_active) begin
        capture_running <= 1'b0;
        capture_valid <= 1'b1;
        capture_done <= 1'b1;
      end
    end
  end

  assign captured_length_minus_one = length_minus_one;

  // Even samples wait for their odd partner
  logic [31:0] tx_even;
  logic [31:0] obs_even;

  always_ff @(posedge gated_clk) begin
    if (tx_take && !tx_count[0]) begin
      tx_even <= tx_sample;
    end
    if (obs_take && !obs_count[0]) begin
      obs_even <= obs_sample;
    end
  end

  // Port scheduling per stream
  logic [1:0] write_issue;
  logic [1:0] axi_issue;
  logic       axi_pending;
  logic [1:0] axi_in_flight;

  assign write_issue[TX] = tx_take & (tx_count[0] | tx_last);
  assign write_issue[OBS] = obs_take & (obs_count[0] | obs_last);

  always_comb begin
    axi_issue = 2'b00;
    if (axi_pending && clock_enable && !replay_read) begin
      if (read_stream && !write_issue[OBS]) begin
        axi_issue[OBS] = 1'b1;
      end
      if (!read_stream && !write_issue[TX]) begin
        axi_issue[TX] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_pending <= 1'b0;
    end
    else if (read_start) begin
      axi_pending <= 1'b1;
    end
    else if (|axi_issue) begin
      axi_pending <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      axi_in_flight <= 2'b00;
      read_done <= 1'b0;
    end
    else begin
      axi_in_flight <= {axi_in_flight[0], |axi_issue};
      read_done <= axi_in_flight[1];
    end
  end

  // Memory ports
  logic [3:0]  chip_enable [2];
  logic        write_enable [2];
  logic [7:0]  address [2];
  logic [63:0] write_data [2];
  logic [63:0] read_word [2][4];
  logic [3:0]  read_select [2];

  logic [9:0]  write_word [2];
  logic [31:0] write_high [2];
  logic [31:0] write_low [2];

  assign write_word[TX] = tx_count[10:1];
  assign write_word[OBS] = obs_count[10:1];
  assign write_high[TX] = tx_sample;
  assign write_high[OBS] = obs_sample;
  assign write_low[TX] = tx_count[0] ? tx_even : tx_sample;
  assign write_low[OBS] = obs_count[0] ? obs_even : obs_sample;

  for (genvar stream = 0; stream < 2; stream++) begin : g_port
    logic [9:0] word;
    logic       issue;

    always_comb begin
      if (write_issue[stream]) begin
        word = write_word[stream];
      end
      else if (replay_read) begin
        word = replay_word;
      end
      else begin
        word = read_sample[10:1];
      end
    end

    assign issue = write_issue[stream] | replay_read | axi_issue[stream];

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        chip_enable[stream] <= 4'd0;
        write_enable[stream] <= 1'b0;
        read_select[stream] <= 4'd0;
      end
      else begin
        chip_enable[stream] <= issue ? 4'(1 << word[9:8]) : 4'd0;
        write_enable[stream] <= write_issue[stream];
        read_select[stream] <= chip_enable[stream] & {4{~write_enable[stream]}};
      end
    end

    always_ff @(posedge gated_clk) begin
      if (issue) begin
        address[stream] <= word[7:0];
      end
      if (write_issue[stream]) begin
        write_data[stream] <= {write_high[stream], write_low[stream]};
      end
    end
  end

  for (genvar macro = 0; macro < 4; macro++) begin : u_tx_memory
    dpd_sram_256x64 u_sram (
      .clk          (gated_clk),
      .chip_enable  (chip_enable[TX][macro]),
      .write_enable (write_enable[TX]),
      .address      (address[TX]),
      .write_data   (write_data[TX]),
      .read_data    (read_word[TX][macro])
    );
  end

  for (genvar macro = 0; macro < 4; macro++) begin : u_obs_memory
    dpd_sram_256x64 u_sram (
      .clk          (gated_clk),
      .chip_enable  (chip_enable[OBS][macro]),
      .write_enable (write_enable[OBS]),
      .address      (address[OBS]),
      .write_data   (write_data[OBS]),
      .read_data    (read_word[OBS][macro])
    );
  end

  // Read data select
  logic [63:0] selected_word [2];

  for (genvar stream = 0; stream < 2; stream++) begin : g_select
    always_comb begin
      selected_word[stream] = 64'd0;
      for (int macro = 0; macro < 4; macro++) begin
        if (read_select[stream][macro]) begin
          selected_word[stream] = read_word[stream][macro];
        end
      end
    end
  end

  // Replay
  logic [1:0]  replay_in_flight;
  logic [3:0]  replay_odd_due;
  logic        pair_held;
  logic [31:0] replay_odd_observation;
  logic [31:0] replay_odd_reference;

  always_ff @(posedge gated_clk) begin
    if (reset || adapt_abandon) begin
      replay_in_flight <= 2'b00;
      replay_odd_due <= 4'd0;
      replay_valid <= 1'b0;
      pair_held <= 1'b0;
    end
    else begin
      replay_in_flight <= {replay_in_flight[0], replay_read};
      if (replay_read) begin
        pair_held <= replay_pair;
      end
      replay_odd_due <= {replay_odd_due[2:0], replay_in_flight[1] & pair_held};
      replay_valid <= replay_in_flight[1] | replay_odd_due[3];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (replay_in_flight[1]) begin
      replay_observation <= selected_word[OBS][31:0];
      replay_reference <= selected_word[TX][31:0];
      replay_odd_observation <= selected_word[OBS][63:32];
      replay_odd_reference <= selected_word[TX][63:32];
    end
    else if (replay_odd_due[3]) begin
      replay_observation <= replay_odd_observation;
      replay_reference <= replay_odd_reference;
    end
  end

  assign replay_busy = |replay_in_flight | |replay_odd_due | replay_valid;

  // AXI read data
  logic [63:0] axi_word;

  assign axi_word = read_stream ? selected_word[OBS] : selected_word[TX];

  always_ff @(posedge gated_clk) begin
    if (axi_in_flight[1]) begin
      read_data <= read_sample[0] ? axi_word[63:32] : axi_word[31:0];
    end
  end

  // Clock gate
  always_ff @(posedge clk) begin
    clock_enable <= reset | capture_start | capture_busy | capture_done | adapt_mode | replay_busy | read_start | axi_pending | |axi_in_flight | read_done | |chip_enable[TX] | |chip_enable[OBS] | |read_select[TX] | |read_select[OBS];
  end

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Checks
  replay_only_in_adaptation: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(replay_read && !adapt_mode));
  replay_never_meets_capture: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(replay_read && write_issue != 2'b00));

endmodule
