// Capture control and capture memories
// Revision C0: the capture memories gate their own clocks, opened by scan_en in shift.

module capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        trigger,
  input  logic        search_busy,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [47:0] word_time,
  output logic        capture_busy,
  output logic        capture_done,
  output logic [47:0] capture_tag,
  input  logic        read_start,
  output logic        read_valid,
  output logic [10:0] read_word,
  output logic [31:0] read_low,
  output logic [31:0] read_high
);

  logic        arm_delay;
  logic        armed;
  logic        capturing;
  logic [10:0] strobe_count;
  logic        high_pending;
  logic [31:0] high_half;
  logic [47:0] tag_running;
  logic        store_word;
  logic        reading;
  logic [10:0] read_address;
  logic        read_issued;
  logic [10:0] read_issued_word;
  logic        read_in_macro;
  logic [10:0] read_in_macro_word;
  logic        chip_enable_low;
  logic        chip_enable_high;
  logic        write_enable;
  logic [10:0] address;
  logic [31:0] write_data;
  logic [38:0] read_data_low;
  logic [38:0] read_data_high;

  assign store_word = word_valid & (armed | capturing);

  // Sequence trigger, arming and capture
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_busy <= 1'b0;
      arm_delay <= 1'b0;
      armed <= 1'b0;
      capturing <= 1'b0;
      high_pending <= 1'b0;
      capture_done <= 1'b0;
      strobe_count <= 11'd0;
      capture_tag <= 48'd0;
    end else begin
      capture_done <= 1'b0;

      // Accept a trigger only while idle. The arm delay starts the capture at the second edge after the write.
      if (trigger && !capture_busy && !search_busy) begin
        capture_busy <= 1'b1;
        arm_delay <= 1'b1;
      end else begin
        arm_delay <= 1'b0;
      end

      if (arm_delay)
        armed <= 1'b1;

      // Tag the first stored word
      if (store_word && armed) begin
        armed <= 1'b0;
        capturing <= 1'b1;
        tag_running <= word_time;
      end

      high_pending <= store_word;

      // Count each word after its second write
      if (high_pending) begin
        strobe_count <= strobe_count + 11'd1;
        if (strobe_count == 11'd2047) begin
          capturing <= 1'b0;
          capture_done <= 1'b1;
        end
      end

      // Publish the tag once the last word is written
      if (capture_done) begin
        capture_busy <= 1'b0;
        capture_tag <= tag_running;
      end
    end
  end

  // Walk the load-phase addresses
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_address <= 11'd0;
    end else if (read_start) begin
      reading <= 1'b1;
      read_address <= 11'd0;
    end else if (reading) begin
      read_address <= read_address + 11'd1;
      if (read_address == 11'd2047)
        reading <= 1'b0;
    end
  end

  // Drive the memory pins from registers
  always_ff @(posedge clk) begin
    if (rst) begin
      chip_enable_low <= 1'b0;
      chip_enable_high <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      chip_enable_low <= (store_word & ~strobe_count[10]) | (high_pending & ~strobe_count[10]) | reading;
      chip_enable_high <= (store_word & strobe_count[10]) | (high_pending & strobe_count[10]) | reading;
      write_enable <= store_word | high_pending;
    end
  end

  // Split each strobe word into two capture words
  always_ff @(posedge clk) begin
    if (store_word) begin
      address <= {strobe_count[9:0], 1'b0};
      write_data <= word_data[31:0];
      high_half <= word_data[63:32];
    end else if (high_pending) begin
      address <= {strobe_count[9:0], 1'b1};
      write_data <= high_half;
    end else begin
      address <= read_address;
    end
  end

  sram_capture period_0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (chip_enable_low),
    .write_enable (write_enable),
    .address      (address),
    .write_data   ({7'd0, write_data}),
    .read_data    (read_data_low)
  );

  sram_capture period_1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (chip_enable_high),
    .write_enable (write_enable),
    .address      (address),
    .write_data   ({7'd0, write_data}),
    .read_data    (read_data_high)
  );

  // Align the word index with the registered read data
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_in_macro <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_issued <= reading;
      read_in_macro <= read_issued;
      read_valid <= read_in_macro;
    end
    read_issued_word <= read_address;
    read_in_macro_word <= read_issued_word;
    read_word <= read_in_macro_word;
  end

  assign read_low = read_data_low[31:0];
  assign read_high = read_data_high[31:0];

endmodule
