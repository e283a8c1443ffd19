// Power key testbench

module tb_power_key;

  logic [14:0] power;
  logic [5:0]  exponent;
  logic [21:0] key;
  logic [21:0] expected;
  int          errors = 0;
  int          checks = 0;

  power_key dut (
    .power    (power),
    .exponent (exponent),
    .key      (key)
  );

  initial begin
    string path;
    int    fd;
    int    count;
    int    value;
    int    block_exponent;

    if (!$value$plusargs("case=%s", path)) begin
      $display("ERROR: no +case=FILE");
      $fatal(1);
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR: cannot open %s", path);
      $fatal(1);
    end

    // Compare every listed power and exponent
    forever begin
      count = $fscanf(fd, "%d %d %h", value, block_exponent, expected);
      if (count != 3)
        break;
      power = 15'(value);
      exponent = 6'(block_exponent);
      #1;
      checks++;
      if (key !== expected) begin
        errors++;
        if (errors <= 10)
          $display("ERROR: power %0d exponent %0d gives key %06x, expected %06x", value,
                   block_exponent, key, expected);
      end
      if (checks % 32768 == 0)
        $display("%0d keys compared", checks);
    end
    $fclose(fd);

    if (checks == 0)
      $display("FAIL %s: no keys read", path);
    else if (errors == 0)
      $display("PASS %s: %0d checks", path, checks);
    else
      $display("FAIL %s: %0d errors in %0d checks", path, errors, checks);
    $finish;
  end

endmodule
