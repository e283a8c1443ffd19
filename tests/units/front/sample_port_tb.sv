// Sample port forward latency test

module sample_port_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        sample_strobe = 1'b0;
  logic [63:0] sample_data = 64'd0;
  logic [47:0] time_count = 48'd0;
  logic        fwd_strobe;
  logic [63:0] fwd_data;
  logic        word_valid;
  logic [63:0] word_data;
  logic [47:0] word_time;

  localparam int EDGES = 20000;

  // Inputs and reset as sampled at each edge
  logic        strobe_at [EDGES];
  logic [63:0] data_at [EDGES];
  logic [47:0] time_at [EDGES];
  logic        reset_at [EDGES];
  int          errors = 0;
  int          forwarded = 0;

  always #0.48828125 clk = ~clk;

  sample_port dut (
    .clk           (clk),
    .rst           (rst),
    .sample_strobe (sample_strobe),
    .sample_data   (sample_data),
    .time_count    (time_count),
    .fwd_strobe    (fwd_strobe),
    .fwd_data      (fwd_data),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_time     (word_time)
  );

  initial begin
    #1ms;
    $fatal(1, "sample_port_tb: watchdog expired");
  end

  initial begin
    int gap = 0;
    for (int k = 0; k < EDGES - 1; k++) begin
      @(negedge clk);

      // Check the outputs after edge k
      if (k >= 3) begin
        if (fwd_strobe !== (strobe_at[k - 2] & ~reset_at[k - 2] & ~reset_at[k - 1] & ~reset_at[k])) begin
          if (errors < 10)
            $error("edge %0d: fwd_strobe %b", k, fwd_strobe);
          errors++;
        end
        if (fwd_data !== data_at[k - 2]) begin
          if (errors < 10)
            $error("edge %0d: fwd_data %h, expected %h", k, fwd_data, data_at[k - 2]);
          errors++;
        end
        if (word_valid !== (strobe_at[k] & ~reset_at[k]) || word_data !== data_at[k] || word_time !== time_at[k]) begin
          if (errors < 10)
            $error("edge %0d: input register %b %h %h", k, word_valid, word_data, word_time);
          errors++;
        end
        forwarded += int'(fwd_strobe);
      end

      // Drive edge k + 1: strobes at least two cycles apart, resets now and then
      rst = (k < 3) || (k % 5000 >= 2500 && k % 5000 < 2500 + (k / 5000) + 1);
      gap = (gap > 0) ? gap - 1 : 0;
      sample_strobe = (gap == 0) && ($urandom_range(0, 2) != 0);
      if (sample_strobe)
        gap = 1 + $urandom_range(0, 3);
      sample_data = {$urandom, $urandom};
      time_count = 48'(k + 1) * 48'd3;
      strobe_at[k + 1] = sample_strobe;
      data_at[k + 1] = sample_data;
      time_at[k + 1] = time_count;
      reset_at[k + 1] = rst;
    end

    $display("%0d words forwarded", forwarded);
    if (errors == 0 && forwarded > 1000)
      $display("sample_port_tb: PASS");
    else
      $fatal(1, "sample_port_tb: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
