// The coefficient store holds 32 sets of four 256-bit words in two 64 x 256
// macros, with word w of set s in macro w mod 2 at address 2s + w / 2. One
// operation holds the port at a time and none can be split. A set load and a
// write-back take 2 cycles, an AXI read 1 and an AXI read-modify-write 3, and a
// waiting slot load always goes first, so it starts within 3 cycles.
module dpd_coefficient_store #(
  parameter int TAPS = 2
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   load_request,
  input  logic [4:0]             load_set,

  input  logic                   writeback_request,
  input  logic [TAPS*5*40-1:0]   accumulators,
  output logic                   writeback_grant,
  output logic                   writeback_done,

  input  logic                   adapt_busy,
  input  logic [4:0]             adapt_set,

  input  logic                   access_start,
  input  logic                   access_write,
  input  logic [4:0]             access_set,
  input  logic [1:0]             access_word,
  input  logic [2:0]             access_dword,
  input  logic [31:0]            access_write_data,
  output logic                   access_done,
  output logic [31:0]            access_read_data,
  output logic                   access_error,

  output logic                   set_word_valid,
  output logic                   set_word_high,
  output logic [511:0]           set_word_data
);

  logic gated_clk;
  logic clock_enable;

  // Requests waiting for the port
  logic       load_pending;
  logic [4:0] load_pending_set;
  logic       writeback_seen;
  logic       access_pending;

  // Operations holding the port
  logic       load_second;
  logic [4:0] load_held_set;
  logic       writeback_second;
  logic       modify_wait;
  logic       modify_write;

  logic load_wanted;
  logic port_free;
  logic grant_load;
  logic grant_access;
  logic access_refused;
  logic [4:0] grant_load_set;

  assign load_wanted = load_request | load_pending;
  assign port_free = ~load_second & ~writeback_second & ~modify_wait & ~modify_write;
  assign grant_load = load_wanted & port_free;
  assign writeback_grant = writeback_request & writeback_seen & clock_enable & port_free & ~load_wanted;
  assign grant_access = access_pending & clock_enable & port_free & ~load_wanted & ~writeback_request;
  assign access_refused = access_write & adapt_busy & (access_set == adapt_set) & (access_word != 2'd3);
  assign grant_load_set = load_request ? load_set : load_pending_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_pending <= 1'b0;
      writeback_seen <= 1'b0;
      access_pending <= 1'b0;
    end
    else begin
      load_pending <= load_wanted & ~grant_load;
      writeback_seen <= writeback_request & ~writeback_grant;
      if (access_start) begin
        access_pending <= 1'b1;
      end
      else if (grant_access) begin
        access_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      load_pending_set <= load_set;
    end
    if (grant_load) begin
      load_held_set <= grant_load_set;
    end
  end

  // Port of both macros, with a tag saying what a read is for
  logic [5:0] address;
  logic [1:0] chip_enable;
  logic [1:0] write_enable;
  logic       read_for_load;
  logic       read_for_access;
  logic       read_high;
  logic       access_macro;

  assign access_macro = access_word[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      chip_enable <= 2'b00;
      write_enable <= 2'b00;
      read_for_load <= 1'b0;
      read_for_access <= 1'b0;
      read_high <= 1'b0;
      load_second <= 1'b0;
      writeback_second <= 1'b0;
      modify_wait <= 1'b0;
      modify_write <= 1'b0;
    end
    else begin
      chip_enable <= 2'b00;
      write_enable <= 2'b00;
      read_for_load <= 1'b0;
      read_for_access <= 1'b0;
      read_high <= 1'b0;
      load_second <= 1'b0;
      writeback_second <= 1'b0;
      modify_wait <= 1'b0;
      modify_write <= 1'b0;

      if (load_second) begin
        address <= {load_held_set, 1'b1};
        chip_enable <= 2'b11;
        read_for_load <= 1'b1;
        read_high <= 1'b1;
      end
      else if (writeback_second) begin
        address <= {adapt_set, 1'b1};
        chip_enable <= 2'b01;
        write_enable <= 2'b01;
      end
      else if (modify_wait) begin
        modify_write <= 1'b1;
      end
      else if (modify_write) begin
        chip_enable <= access_macro ? 2'b10 : 2'b01;
        write_enable <= access_macro ? 2'b10 : 2'b01;
      end
      else if (grant_load) begin
        address <= {grant_load_set, 1'b0};
        chip_enable <= 2'b11;
        read_for_load <= 1'b1;
        load_second <= 1'b1;
      end
      else if (writeback_grant) begin
        address <= {adapt_set, 1'b0};
        chip_enable <= 2'b11;
        write_enable <= 2'b11;
        writeback_second <= 1'b1;
      end
      else if (grant_access && !access_refused) begin
        address <= {access_set, access_word[1]};
        chip_enable <= access_macro ? 2'b10 : 2'b01;
        read_for_access <= ~access_write;
        modify_wait <= access_write;
      end
    end
  end

  // Write data
  logic [3*240-1:0] coefficients;
  logic [255:0]     write_data [2];
  logic [255:0]     read_data [2];

  assign coefficients = (3 * 240)'(accumulators);

  // An AXI write merges the macro output straight into the write register. A
  // separate read register would make it 4 cycles long and push a slot load
  // waiting behind it past cycle c + 7.
  always_ff @(posedge gated_clk) begin
    if (writeback_grant) begin
      write_data[0] <= {16'd0, coefficients[239:0]};
      write_data[1] <= {16'd0, coefficients[479:240]};
    end
    else if (writeback_second) begin
      write_data[0] <= {16'd0, coefficients[719:480]};
    end
    else if (modify_write) begin
      for (int dword = 0; dword < 8; dword++) begin
        write_data[access_macro][dword*32 +: 32] <= (dword == int'(access_dword)) ? access_write_data : read_data[access_macro][dword*32 +: 32];
      end
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : u_memory
    dpd_sram_64x256 u_sram (
      .clk          (gated_clk),
      .chip_enable  (chip_enable[macro]),
      .write_enable (write_enable[macro]),
      .address      (address),
      .write_data   (write_data[macro]),
      .read_data    (read_data[macro])
    );
  end

  // Read data, registered straight from the macros
  logic returning_load;
  logic returning_access;
  logic returning_high;
  logic access_read_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      returning_load <= 1'b0;
      returning_access <= 1'b0;
      returning_high <= 1'b0;
      set_word_valid <= 1'b0;
      set_word_high <= 1'b0;
      access_read_ready <= 1'b0;
    end
    else begin
      returning_load <= read_for_load;
      returning_access <= read_for_access;
      returning_high <= read_high;
      set_word_valid <= returning_load;
      set_word_high <= returning_load & returning_high;
      access_read_ready <= returning_access;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (returning_load || returning_access) begin
      set_word_data <= {read_data[1], read_data[0]};
    end
    if (access_read_ready) begin
      access_read_data <= set_word_data[{access_macro, access_dword, 5'd0} +: 32];
    end
  end

  // Completion
  always_ff @(posedge clk) begin
    if (reset) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
      writeback_done <= 1'b0;
    end
    else begin
      access_done <= (grant_access & access_refused) | access_read_ready | modify_write;
      if (grant_access) begin
        access_error <= access_refused;
      end
      writeback_done <= writeback_second;
    end
  end

  // Clock gate
  always_ff @(posedge clk) begin
    clock_enable <= reset | load_wanted | load_second | writeback_request | writeback_second | access_pending | modify_wait | modify_write | |chip_enable | returning_load | returning_access | access_read_ready;
  end

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Checks
  one_operation_on_the_port: assert property (@(posedge clk) disable iff (reset !== 1'b0) !((grant_load || writeback_grant || grant_access) && !port_free));

endmodule
