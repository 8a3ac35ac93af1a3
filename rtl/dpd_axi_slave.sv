// AXI4-Lite slave on axi_clk. It serves one transaction at a time and takes a
// read first when a read and a write wait together. EVENTS, IRQ_ENABLE and irq
// live here. Every other access goes to the core as a request level that stays
// up until the core acknowledges it, and core events arrive the same way, so
// neither side has to know which clk edge is also an axi_clk edge.
module dpd_axi_slave (
  input  logic        axi_clk,
  input  logic        reset,
  input  logic        core_reset,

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

  output logic        core_request,
  output logic        core_write,
  output logic [13:0] core_address,
  output logic [31:0] core_write_data,
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic [31:0] core_read_data,
  input  logic        core_error,

  input  logic [5:0]  event_request,
  output logic [5:0]  event_ack
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [13:0] EVENTS_WORD = 14'h0003;
  localparam logic [13:0] IRQ_ENABLE_WORD = 14'h0004;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    EXECUTE,
    CORE_ACCESS,
    RESPOND
  } state_t;

  state_t      state;
  logic        awready;
  logic        wready;
  logic        is_write;
  logic [13:0] address;
  logic [31:0] write_data;
  logic        strobe_full;
  logic        bvalid;
  logic        rvalid;
  logic [1:0]  bresp;
  logic [1:0]  rresp;
  logic [31:0] rdata;
  logic        request;
  logic [5:0]  events;
  logic [5:0]  irq_enable;
  logic        irq_level;
  logic [5:0]  event_taken;

  // Ports
  assign s_axi_arready = (state == IDLE) & ~reset;
  assign s_axi_awready = awready;
  assign s_axi_wready = wready;
  assign s_axi_bvalid = bvalid;
  assign s_axi_bresp = bresp;
  assign s_axi_rvalid = rvalid;
  assign s_axi_rresp = rresp;
  assign s_axi_rdata = rdata;
  assign irq = irq_level;

  assign core_request = request;
  assign core_write = is_write;
  assign core_address = address;
  assign core_write_data = write_data;
  assign event_ack = event_taken;

  // Decode of the held transaction
  logic address_events;
  logic address_irq_enable;
  logic local_access;
  logic strobe_error;
  logic [31:0] local_read_data;

  assign address_events = address == EVENTS_WORD;
  assign address_irq_enable = address == IRQ_ENABLE_WORD;
  assign local_access = address_events | address_irq_enable;
  assign strobe_error = is_write & ~strobe_full;
  assign local_read_data = address_events ? {26'd0, events} : {26'd0, irq_enable};

  logic write_handshake_done;
  logic address_accept;
  logic core_reset_seen;

  assign write_handshake_done = (~awready | s_axi_awvalid) & (~wready | s_axi_wvalid);
  assign address_accept = (state == IDLE && s_axi_arvalid) || (state == WRITE_ACCEPT && awready && s_axi_awvalid);

  // We sample the core reset from the address handshake on and keep it until
  // EXECUTE, because by then the core may have left a reset that the access met.
  always_ff @(posedge axi_clk) begin
    if (address_accept) begin
      core_reset_seen <= core_reset;
    end else begin
      core_reset_seen <= core_reset_seen | core_reset;
    end
  end

  // Response to give when the transaction finishes in this cycle
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_data;

  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    finish_data = 32'd0;
    if (state == EXECUTE) begin
      if (strobe_error) begin
        finish = 1'b1;
        finish_error = 1'b1;
      end
      else if (local_access) begin
        finish = 1'b1;
        finish_data = is_write ? 32'd0 : local_read_data;
      end
      else if (core_reset || core_reset_seen) begin
        finish = 1'b1;
        finish_error = 1'b1;
      end
    end
    else if (state == CORE_ACCESS) begin
      if (core_reset) begin
        finish = 1'b1;
        finish_error = 1'b1;
      end
      else if (core_ack) begin
        finish = 1'b1;
        finish_error = core_error;
        finish_data = core_error ? 32'd0 : core_read_data;
      end
    end
  end

  // Transaction state
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      state <= IDLE;
      awready <= 1'b0;
      wready <= 1'b0;
      is_write <= 1'b0;
      request <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      bresp <= RESPONSE_OKAY;
      rresp <= RESPONSE_OKAY;
      rdata <= 32'd0;
    end
    else begin
      case (state)
        IDLE: begin
          if (s_axi_arvalid) begin
            is_write <= 1'b0;
            state <= EXECUTE;
          end
          else if (s_axi_awvalid) begin
            is_write <= 1'b1;
            awready <= 1'b1;
            wready <= 1'b1;
            state <= WRITE_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          if (s_axi_awvalid) begin
            awready <= 1'b0;
          end
          if (s_axi_wvalid) begin
            wready <= 1'b0;
          end
          if (write_handshake_done) begin
            state <= EXECUTE;
          end
        end

        // After an AXI reset the core may still be serving the access that the
        // reset withdrew, and its acknowledge would answer the new one. So a
        // new request waits until the core is idle again.
        EXECUTE: begin
          if (!finish && !core_busy) begin
            request <= 1'b1;
            state <= CORE_ACCESS;
          end
        end

        CORE_ACCESS: begin
          if (finish) begin
            request <= 1'b0;
          end
        end

        RESPOND: begin
          if (bvalid && s_axi_bready) begin
            bvalid <= 1'b0;
            state <= IDLE;
          end
          if (rvalid && s_axi_rready) begin
            rvalid <= 1'b0;
            rdata <= 32'd0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (finish) begin
        state <= RESPOND;
        if (is_write) begin
          bvalid <= 1'b1;
          bresp <= finish_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
        end
        else begin
          rvalid <= 1'b1;
          rresp <= finish_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
          rdata <= finish_data;
        end
      end
    end
  end

  // Address and data capture
  always_ff @(posedge axi_clk) begin
    if (state == IDLE && s_axi_arvalid) begin
      address <= s_axi_araddr[15:2];
    end
    if (state == WRITE_ACCEPT && awready && s_axi_awvalid) begin
      address <= s_axi_awaddr[15:2];
    end
    if (state == WRITE_ACCEPT && wready && s_axi_wvalid) begin
      write_data <= s_axi_wdata;
      strobe_full <= s_axi_wstrb == 4'hF;
    end
  end

  // Events and interrupt
  logic [5:0] event_arrival;
  logic [5:0] event_clear;
  logic       local_write;

  assign event_arrival = event_request & ~event_taken;
  assign local_write = state == EXECUTE && is_write && strobe_full;
  assign event_clear = (local_write && address_events) ? write_data[5:0] : 6'd0;

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      event_taken <= 6'd0;
      events <= 6'd0;
      irq_enable <= 6'd0;
      irq_level <= 1'b0;
    end
    else begin
      event_taken <= event_request;
      events <= (events & ~event_clear) | event_arrival;
      if (local_write && address_irq_enable) begin
        irq_enable <= write_data[5:0];
      end
      irq_level <= |(events & irq_enable);
    end
  end

  // Checks
  one_response_at_a_time: assert property (@(posedge axi_clk) disable iff (reset !== 1'b0) !(s_axi_bvalid && s_axi_rvalid));
  read_data_zero_when_idle: assert property (@(posedge axi_clk) disable iff (reset !== 1'b0) s_axi_rvalid || s_axi_rdata == 32'd0);

endmodule
