// Transmit digital predistortion block
module dpd #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  input  logic [31:0] tx_in_data,
  input  logic        tx_in_valid,
  output logic [31:0] tx_out_data,
  output logic        tx_out_valid,
  input  logic [31:0] obs_in_data,
  input  logic        obs_in_valid,

  input  logic        slot_strobe,
  input  logic [4:0]  slot_set,
  input  logic        slot_tx,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int COEFFICIENT_BITS = TAPS * 5 * 40;
  localparam int PRODUCT_BITS = TAPS * 5 * 54;

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // Resets
  localparam int RESET_BASIS = 0;
  localparam int RESET_ARRAY = 1;
  localparam int RESET_COMBINER = 2;
  localparam int RESET_CAPTURE = 3;
  localparam int RESET_SEQUENCER = 4;
  localparam int RESET_STORE = 5;
  localparam int RESET_REGISTERS = 6;

  logic       core_reset_synchronized;
  logic [6:0] core_reset;
  logic       core_reset_window;
  logic       axi_reset_synchronized;
  logic       axi_reset;

  dpd_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (core_reset_synchronized)
  );

  dpd_reset_tree #(
    .COPIES (7)
  ) u_core_reset_tree (
    .clk          (clk),
    .reset_in     (core_reset_synchronized),
    .reset_out    (core_reset),
    .reset_window (core_reset_window)
  );

  dpd_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .reset_n_in (axi_rst_n),
    .reset_out  (axi_reset_synchronized)
  );

  dpd_reset_tree #(
    .COPIES (1)
  ) u_axi_reset_tree (
    .clk          (axi_clk),
    .reset_in     (axi_reset_synchronized),
    .reset_out    (axi_reset),
    .reset_window ()
  );

  // AXI domain to core
  logic        core_request;
  logic        core_write;
  logic [13:0] core_address;
  logic [31:0] core_write_data;
  logic        core_ack;
  logic        core_busy;
  logic [31:0] core_read_data;
  logic        core_error;
  logic [5:0]  event_request;
  logic [5:0]  event_ack;

  // Configuration and status
  logic [24:0] basis_shift;
  logic [3:0]  adapt_step_config;
  logic [4:0]  adapt_set_config;
  logic [3:0]  adapt_passes_config;
  logic [10:0] capture_length_minus_one;
  logic [9:0]  capture_obs_delay;
  logic        capture_start;
  logic        adapt_pending;
  logic        adapt_started;
  logic        capture_busy;
  logic        capture_valid;
  logic        capture_done;
  logic [10:0] captured_length_minus_one;
  logic        adapt_busy;
  logic [4:0]  adapt_set;
  logic        slot_downlink;
  logic        slot_new_set;
  logic [4:0]  active_set;
  logic        strobe_overrun;
  logic        adapt_done;
  logic        adapt_abandoned;
  logic        tx_dropped;
  logic        tx_overrun;

  // Window accesses
  logic        capture_read_start;
  logic        capture_read_stream;
  logic [10:0] capture_read_sample;
  logic        capture_read_done;
  logic [31:0] capture_read_data;
  logic        store_access_start;
  logic        store_access_write;
  logic [4:0]  store_access_set;
  logic [1:0]  store_access_word;
  logic [2:0]  store_access_dword;
  logic [31:0] store_access_write_data;
  logic        store_access_done;
  logic [31:0] store_access_read_data;
  logic        store_access_error;

  // Sequencer to datapath, capture and store
  logic        adapt_mode;
  logic        adapt_abandon;
  logic        clear_delay;
  logic        adapt_load;
  logic [3:0]  adapt_step;
  logic        load_request;
  logic [4:0]  load_set;
  logic        replay_read;
  logic [9:0]  replay_word;
  logic        replay_pair;
  logic        replay_busy;
  logic        replay_valid;
  logic [31:0] replay_observation;
  logic [31:0] replay_reference;
  logic        writeback_request;
  logic        writeback_grant;
  logic        writeback_done;

  // Store to datapath
  logic         set_word_valid;
  logic         set_word_high;
  logic [511:0] set_word_data;

  // Datapath
  logic                        basis_busy;
  logic                        array_busy;
  logic                        combiner_busy;
  logic [COEFFICIENT_BITS-1:0] accumulators;
  logic [119:0]                basis_data;
  logic [4:0]                  basis_valid;
  logic [4:0]                  basis_advance;
  logic [4:0]                  basis_tag;
  logic                        basis_replay;
  logic                        datapath_wake;
  logic [31:0]                 reference_data;
  logic                        reference_valid;
  logic [PRODUCT_BITS-1:0]     product_data;
  logic                        product_valid;
  logic                        product_replay;
  logic                        product_tag;
  logic                        error_valid;
  logic [27:0]                 error_data;

  dpd_axi_slave u_axi (
    .axi_clk         (axi_clk),
    .reset           (axi_reset),
    .core_reset      (core_reset_window),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .irq             (irq),
    .core_request    (core_request),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_ack        (core_ack),
    .core_busy       (core_busy),
    .core_read_data  (core_read_data),
    .core_error      (core_error),
    .event_request   (event_request),
    .event_ack       (event_ack)
  );

  dpd_registers #(
    .TAPS (TAPS)
  ) u_regs (
    .clk                      (clk),
    .reset                    (core_reset[RESET_REGISTERS]),
    .request                  (core_request),
    .request_write            (core_write),
    .request_address          (core_address),
    .request_write_data       (core_write_data),
    .ack                      (core_ack),
    .busy                     (core_busy),
    .response_data            (core_read_data),
    .response_error           (core_error),
    .capture_done             (capture_done),
    .adapt_done               (adapt_done),
    .adapt_abandoned          (adapt_abandoned),
    .tx_dropped               (tx_dropped),
    .strobe_overrun           (strobe_overrun),
    .tx_overrun               (tx_overrun),
    .event_request            (event_request),
    .event_ack                (event_ack),
    .basis_shift              (basis_shift),
    .adapt_step               (adapt_step_config),
    .adapt_set                (adapt_set_config),
    .adapt_passes_minus_one   (adapt_passes_config),
    .capture_length_minus_one (capture_length_minus_one),
    .capture_obs_delay        (capture_obs_delay),
    .capture_start            (capture_start),
    .adapt_pending            (adapt_pending),
    .adapt_started            (adapt_started),
    .capture_busy             (capture_busy),
    .capture_valid            (capture_valid),
    .adapt_busy               (adapt_busy),
    .slot_tx                  (slot_downlink),
    .active_set               (active_set),
    .capture_read_start       (capture_read_start),
    .capture_read_stream      (capture_read_stream),
    .capture_read_sample      (capture_read_sample),
    .capture_read_done        (capture_read_done),
    .capture_read_data        (capture_read_data),
    .store_access_start       (store_access_start),
    .store_access_write       (store_access_write),
    .store_access_set         (store_access_set),
    .store_access_word        (store_access_word),
    .store_access_dword       (store_access_dword),
    .store_access_write_data  (store_access_write_data),
    .store_access_done        (store_access_done),
    .store_access_read_data   (store_access_read_data),
    .store_access_error       (store_access_error)
  );

  dpd_sequencer u_sequencer (
    .clk                       (clk),
    .reset                     (core_reset[RESET_SEQUENCER]),
    .scan_en                   (scan_en),
    .slot_strobe               (slot_strobe),
    .slot_set                  (slot_set),
    .slot_tx                   (slot_tx),
    .slot_downlink             (slot_downlink),
    .slot_new_set              (slot_new_set),
    .active_set                (active_set),
    .strobe_overrun            (strobe_overrun),
    .load_request              (load_request),
    .load_set                  (load_set),
    .set_word_valid            (set_word_valid),
    .set_word_high             (set_word_high),
    .adapt_pending             (adapt_pending),
    .adapt_started             (adapt_started),
    .adapt_step_config         (adapt_step_config),
    .adapt_set_config          (adapt_set_config),
    .adapt_passes_config       (adapt_passes_config),
    .capture_start             (capture_start),
    .capture_busy              (capture_busy),
    .capture_valid             (capture_valid),
    .captured_length_minus_one (captured_length_minus_one),
    .basis_busy                (basis_busy),
    .array_busy                (array_busy),
    .combiner_busy             (combiner_busy),
    .adapt_mode                (adapt_mode),
    .adapt_abandon             (adapt_abandon),
    .clear_delay               (clear_delay),
    .adapt_load                (adapt_load),
    .adapt_step                (adapt_step),
    .adapt_busy                (adapt_busy),
    .adapt_set                 (adapt_set),
    .replay_read               (replay_read),
    .replay_word               (replay_word),
    .replay_pair               (replay_pair),
    .replay_busy               (replay_busy),
    .writeback_request         (writeback_request),
    .writeback_grant           (writeback_grant),
    .writeback_done            (writeback_done),
    .adapt_done                (adapt_done),
    .adapt_abandoned           (adapt_abandoned)
  );

  dpd_capture u_capture (
    .clk                       (clk),
    .reset                     (core_reset[RESET_CAPTURE]),
    .scan_en                   (scan_en),
    .obs_in_data               (obs_in_data),
    .obs_in_valid              (obs_in_valid),
    .tx_out_data               (tx_out_data),
    .tx_out_valid              (tx_out_valid),
    .capture_start             (capture_start),
    .capture_length_minus_one  (capture_length_minus_one),
    .capture_obs_delay         (capture_obs_delay),
    .capture_busy              (capture_busy),
    .capture_valid             (capture_valid),
    .capture_done              (capture_done),
    .captured_length_minus_one (captured_length_minus_one),
    .adapt_mode                (adapt_mode),
    .adapt_abandon             (adapt_abandon),
    .replay_read               (replay_read),
    .replay_word               (replay_word),
    .replay_pair               (replay_pair),
    .replay_valid              (replay_valid),
    .replay_observation        (replay_observation),
    .replay_reference          (replay_reference),
    .replay_busy               (replay_busy),
    .read_start                (capture_read_start),
    .read_stream               (capture_read_stream),
    .read_sample               (capture_read_sample),
    .read_done                 (capture_read_done),
    .read_data                 (capture_read_data)
  );

  dpd_coefficient_store #(
    .TAPS (TAPS)
  ) u_store (
    .clk               (clk),
    .reset             (core_reset[RESET_STORE]),
    .scan_en           (scan_en),
    .load_request      (load_request),
    .load_set          (load_set),
    .writeback_request (writeback_request),
    .accumulators      (accumulators),
    .writeback_grant   (writeback_grant),
    .writeback_done    (writeback_done),
    .adapt_busy        (adapt_busy),
    .adapt_set         (adapt_set),
    .access_start      (store_access_start),
    .access_write      (store_access_write),
    .access_set        (store_access_set),
    .access_word       (store_access_word),
    .access_dword      (store_access_dword),
    .access_write_data (store_access_write_data),
    .access_done       (store_access_done),
    .access_read_data  (store_access_read_data),
    .access_error      (store_access_error),
    .set_word_valid    (set_word_valid),
    .set_word_high     (set_word_high),
    .set_word_data     (set_word_data)
  );

  dpd_basis #(
    .TAPS (TAPS)
  ) u_basis (
    .clk                (clk),
    .reset              (core_reset[RESET_BASIS]),
    .scan_en            (scan_en),
    .tx_in_data         (tx_in_data),
    .tx_in_valid        (tx_in_valid),
    .slot_downlink      (slot_downlink),
    .slot_new_set       (slot_new_set),
    .adapt_mode         (adapt_mode),
    .adapt_abandon      (adapt_abandon),
    .replay_valid       (replay_valid),
    .replay_observation (replay_observation),
    .replay_reference   (replay_reference),
    .basis_shift        (basis_shift),
    .tx_dropped         (tx_dropped),
    .tx_overrun         (tx_overrun),
    .busy               (basis_busy),
    .basis_data         (basis_data),
    .basis_valid        (basis_valid),
    .basis_advance      (basis_advance),
    .basis_tag          (basis_tag),
    .basis_replay       (basis_replay),
    .datapath_wake      (datapath_wake),
    .reference_data     (reference_data),
    .reference_valid    (reference_valid)
  );

  dpd_tap_array #(
    .TAPS (TAPS)
  ) u_array (
    .clk            (clk),
    .reset          (core_reset[RESET_ARRAY]),
    .scan_en        (scan_en),
    .adapt_mode     (adapt_mode),
    .adapt_abandon  (adapt_abandon),
    .set_word_valid (set_word_valid),
    .set_word_high  (set_word_high),
    .set_word_data  (set_word_data),
    .adapt_load     (adapt_load),
    .clear_delay    (clear_delay),
    .accumulators   (accumulators),
    .busy           (array_busy),
    .basis_data     (basis_data),
    .basis_valid    (basis_valid),
    .basis_advance  (basis_advance),
    .basis_tag      (basis_tag),
    .basis_replay   (basis_replay),
    .datapath_wake  (datapath_wake),
    .error_valid    (error_valid),
    .error_data     (error_data),
    .product_data   (product_data),
    .product_valid  (product_valid),
    .product_replay (product_replay),
    .product_tag    (product_tag)
  );

  dpd_combiner #(
    .TAPS (TAPS)
  ) u_combiner (
    .clk             (clk),
    .reset           (core_reset[RESET_COMBINER]),
    .scan_en         (scan_en),
    .adapt_mode      (adapt_mode),
    .adapt_abandon   (adapt_abandon),
    .adapt_step      (adapt_step),
    .set_word_valid  (set_word_valid),
    .set_word_high   (set_word_high),
    .set_word_data   (set_word_data),
    .tx_out_data     (tx_out_data),
    .tx_out_valid    (tx_out_valid),
    .busy            (combiner_busy),
    .product_data    (product_data),
    .product_valid   (product_valid),
    .product_replay  (product_replay),
    .product_tag     (product_tag),
    .datapath_wake   (datapath_wake),
    .reference_data  (reference_data),
    .reference_valid (reference_valid),
    .error_valid     (error_valid),
    .error_data      (error_data)
  );

endmodule
