// Register port, crossing and register map test

module register_bridge_tb;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        rst_core;
  logic        rst_reg;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic        search_busy = 1'b0;
  logic        trigger;
  logic [15:0] sat_enable;
  logic [7:0]  bin_first;
  logic [7:0]  bin_count;
  logic [3:0]  threshold;
  logic        code_write;
  logic [10:0] code_address;
  logic [31:0] code_data;

  int          errors = 0;
  int          triggers = 0;
  int          code_writes = 0;
  int          outcomes [4];
  logic        ack_before = 1'b0;
  logic        request_before = 1'b0;
  logic        reset_before = 1'b0;

  // Run the register clock slightly off 8 core periods so that the phases drift
  always #0.48828125 clk_core = ~clk_core;
  always #3.917 clk_reg = ~clk_reg;

  reset_sync core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (1'b0),
    .rst       (rst_core)
  );

  reset_sync register_reset (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .test_mode (1'b0),
    .rst       (rst_reg)
  );

  register_bridge bridge (
    .clk_reg           (clk_reg),
    .rst_reg           (rst_reg),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk_core),
    .rst               (rst_core),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  control_registers registers (
    .clk               (clk_core),
    .rst               (rst_core),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .table_ready       (1'b1),
    .capture_busy      (1'b0),
    .search_busy       (search_busy),
    .capture_tag       (48'h1234_89AB_CDEF),
    .bin_cycles        (20'd59_970),
    .trigger           (trigger),
    .sat_enable        (sat_enable),
    .bin_first         (bin_first),
    .bin_count         (bin_count),
    .threshold         (threshold),
    .code_write        (code_write),
    .code_address      (code_address),
    .code_data         (code_data)
  );

  initial begin
    #2ms;
    $fatal(1, "register_bridge_tb: watchdog expired");
  end

  // Flag an acknowledge that falls while the request is still high, register resets aside
  always @(posedge clk_reg) begin
    if (ack_before && request_before && !reset_before && !rst_reg && !reg_ack) begin
      $error("acknowledge fell while the request was high");
      errors++;
    end
    ack_before <= reg_ack;
    request_before <= reg_req;
    reset_before <= rst_reg;
  end

  // Count side effects in the core domain
  always @(posedge clk_core) begin
    triggers += int'(trigger);
    code_writes += int'(code_write);
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // Run one four-phase access; the acknowledge must last until the request falls
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value,
                        output int cycles);
    int hold;
    cycles = 0;
    @(posedge clk_reg);
    #0.5;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    do begin
      @(posedge clk_reg);
      cycles++;
      if (cycles > 200)
        $fatal(1, "no acknowledge for address %h", address);
    end while (!reg_ack);
    value = reg_rdata;
    hold = $urandom_range(0, 2);
    repeat (hold) begin
      @(posedge clk_reg);
      cycles++;
      check(reg_ack === 1'b1 && reg_rdata === value, "acknowledge or read data changed while the request was high");
    end
    #0.5;
    reg_req = 1'b0;
    reg_write = $urandom_range(0, 1);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    do begin
      @(posedge clk_reg);
      cycles++;
      if (cycles > 400)
        $fatal(1, "acknowledge stuck for address %h", address);
    end while (reg_ack);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] value);
    int cycles;
    access(1'b0, address, 32'd0, value, cycles);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    int cycles;
    access(1'b1, address, data, value, cycles);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read(address, value);
    check(value === expected, $sformatf("address %h read %h, expected %h", address, value, expected));
  endtask

  // Hold a reset port low for a few of its edges
  task automatic pulse_core_reset(input real delay_ns, input int edges);
    #(delay_ns);
    rst_core_n = 1'b0;
    repeat (edges) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_register_reset(input real delay_ns);
    #(delay_ns);
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    #0.7;
    rst_reg_n = 1'b1;
  endtask

  initial begin
    logic [31:0] value;
    int cycles;
    int first_edge;
    int edge_count;

    // Release both resets
    repeat (4) @(posedge clk_reg);
    #1.3;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_reg);

    // Map and reset values
    read(8'h00, value);
    check(value === 32'h4E41_4351, $sformatf("ID read %h", value));
    access(1'b0, 8'h00, 32'd0, value, cycles);
    $display("one read took %0d register clock cycles", cycles);
    expect_read(8'h02, 32'h0000_0001);
    expect_read(8'h03, 32'h0000_0000);
    expect_read(8'h04, 32'h0000_0100);
    expect_read(8'h05, 32'h0000_0004);
    expect_read(8'h06, 32'h0000_0000);
    expect_read(8'h08, 32'h89AB_CDEF);
    expect_read(8'h09, 32'h0000_1234);
    expect_read(8'h0A, 32'd59_970);
    expect_read(8'h01, 32'h0000_0000);
    expect_read(8'h07, 32'h0000_0000);
    expect_read(8'h0B, 32'h0000_0000);
    expect_read(8'hFF, 32'h0000_0000);
    write(8'h03, 32'hFFFF_A5C3);
    expect_read(8'h03, 32'h0000_A5C3);
    write(8'h04, 32'h1234_09F6);
    expect_read(8'h04, 32'h0000_09F6);
    check(bin_first === 8'hF6 && bin_count === 8'h09, "bin range outputs");
    write(8'h05, 32'h0000_00F9);
    expect_read(8'h05, 32'h0000_0009);
    write(8'h00, 32'h0000_0000);
    expect_read(8'h00, 32'h4E41_4351);
    write(8'h40, 32'hFFFF_FFFF);
    expect_read(8'h40, 32'h0000_0000);
    $display("register map checked");

    // Trigger pulses once per write with bit 0 set
    write(8'h01, 32'h0000_0001);
    write(8'h01, 32'h0000_0002);
    check(triggers == 1, $sformatf("%0d trigger pulses", triggers));

    // CODE_DATA counts CODE_ADDR and wraps, and is ignored while a search runs
    write(8'h06, 32'h0000_07FE);
    write(8'h07, 32'h1111_1111);
    write(8'h07, 32'h2222_2222);
    expect_read(8'h06, 32'h0000_0000);
    search_busy = 1'b1;
    write(8'h07, 32'h3333_3333);
    expect_read(8'h06, 32'h0000_0000);
    write(8'h06, 32'h0000_0123);
    expect_read(8'h06, 32'h0000_0123);
    search_busy = 1'b0;
    check(code_writes == 2, $sformatf("%0d code writes", code_writes));
    $display("trigger and code loading checked");

    // A request held through a register reset is taken only after it has been seen low
    reg_req = 1'b1;
    reg_addr = 8'h00;
    reg_write = 1'b0;
    pulse_register_reset(0.1);
    repeat (12) begin
      @(posedge clk_reg);
      check(reg_ack === 1'b0, "request accepted before it was seen low after a register reset");
    end
    #0.5;
    reg_req = 1'b0;
    @(posedge clk_reg);
    expect_read(8'h00, 32'h4E41_4351);

    // First access right after a register reset: low at edge e2, the last in reset, and high at edge e3
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    #0.7;
    rst_reg_n = 1'b1;
    repeat (2) @(posedge clk_reg);
    check(rst_reg === 1'b1, "register domain left reset before edge e3");
    #0.5;
    reg_write = 1'b0;
    reg_addr = 8'h03;
    reg_req = 1'b1;
    @(posedge clk_reg);
    check(rst_reg === 1'b0, "register domain still in reset at edge e3");
    #0.1;
    check(bridge.request_level === 1'b1, "request in the first cycle after a register reset not accepted at edge e3");
    while (!reg_ack)
      @(posedge clk_reg);
    check(reg_rdata === 32'h0000_A5C3, $sformatf("first read after a register reset gave %h", reg_rdata));
    #0.5;
    reg_req = 1'b0;
    while (reg_ack)
      @(posedge clk_reg);
    $display("register reset rules checked");

    // First access right after a core reset: a pending request is performed at edge e3
    fork
      begin
        rst_core_n = 1'b0;
        repeat (40) @(posedge clk_core);
        #0.2;
        rst_core_n = 1'b1;
      end
      expect_read(8'h03, 32'h0000_0000);
      begin
        first_edge = -1;
        edge_count = 0;
        @(posedge rst_core_n);
        while (first_edge < 0) begin
          @(posedge clk_core);
          edge_count++;
          if (access_valid)
            first_edge = edge_count;
        end
      end
    join
    check(first_edge == 4, $sformatf("pending access issued %0d edges after the reset rose, expected after edge 3", first_edge));
    $display("core reset first access checked");

    // A core reset at every offset across a write and a read never cuts the handshake short
    for (int offset = 0; offset < 120; offset += 1) begin
      logic [31:0] sat_value;
      write(8'h05, 32'h0000_000B);
      sat_value = 32'h0000_1000 + 32'(offset);
      fork
        pulse_core_reset(offset * 0.9765625 + 0.3, 3 + offset % 3);
        write(8'h03, sat_value);
      join
      read(8'h03, value);
      check(value === sat_value || value === 32'd0, $sformatf("offset %0d: SAT_ENABLE %h after a write cut by a core reset", offset, value));
      outcomes[value === sat_value ? 0 : 1]++;
      write(8'h05, 32'h0000_000B);
      fork
        pulse_core_reset(offset * 0.9765625 + 0.6, 3);
        read(8'h05, value);
      join
      check(value === 32'h0000_000B || value === 32'h0000_0004, $sformatf("offset %0d: THRESHOLD read %h across a core reset", offset, value));
      outcomes[value === 32'h0000_000B ? 2 : 3]++;
    end
    $display("core reset sweep checked: writes kept %0d, lost %0d; reads before the reset %0d, after %0d",
             outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
    outcomes = '{0, 0, 0, 0};

    // A register reset at every offset performs a CODE_DATA write at most once
    for (int offset = 0; offset < 160; offset += 1) begin
      write(8'h03, 32'h0000_5A5A);
      write(8'h06, 32'h0000_0005);
      fork
        pulse_register_reset(offset * 0.5 + 0.1);
        begin
          repeat (3) @(posedge clk_reg);
          #0.5;
          reg_write = 1'b1;
          reg_addr = 8'h07;
          reg_wdata = 32'hCAFE_0000 + 32'(offset);
          reg_req = 1'b1;
          while (!(reg_ack === 1'b1 || rst_reg === 1'b1))
            @(posedge clk_reg);
          @(posedge clk_reg);
          #0.5;
          reg_req = 1'b0;
        end
      join
      repeat (2) @(posedge clk_reg);
      check(reg_ack === 1'b0 && reg_rdata === 32'd0, "register reset left an acknowledge or read data");
      read(8'h06, value);
      check(value === 32'h0000_0005 || value === 32'h0000_0006, $sformatf("offset %0d: CODE_ADDR %h after a register reset", offset, value));
      outcomes[value === 32'h0000_0006 ? 0 : 1]++;
      expect_read(8'h03, 32'h0000_5A5A);
    end
    $display("register reset sweep checked: writes performed %0d, not performed %0d", outcomes[0], outcomes[1]);

    if (errors == 0)
      $display("register_bridge_tb: PASS");
    else
      $fatal(1, "register_bridge_tb: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
