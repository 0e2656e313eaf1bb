`timescale 1ns/1ps

module reset_x_tb;

  localparam CHUNKS = 40;
  localparam CORE_RESET_CYCLES = 8;
  localparam RING_RESET_CYCLES = 3;
  localparam RING_TRIES = 64;
  localparam REUSE_DIST = 8'h01;
  localparam STATUS = 8'h04;

  // clocks, resets, test pins
  reg         clk;
  reg         ring_clk;
  reg         rst_n;
  reg         ring_rst_n;
  wire [72:0] scan_out;

  // contribution ports
  reg  [7:0]    ctb_valid;
  reg  [6:0]    ctb_slot;
  reg  [1:0]    ctb_fmt;
  reg  [1023:0] ctb_data [0:7];
  wire [7:0]    ctb_credit;

  // result port
  wire          res_valid;
  wire [6:0]    res_slot;
  wire [1:0]    res_fmt;
  wire [1023:0] res_data;
  reg           res_credit;

  // register ring
  reg         ring_in_valid;
  reg  [3:0]  ring_in_hop;
  reg  [1:0]  ring_in_status;
  reg         ring_in_write;
  reg  [7:0]  ring_in_addr;
  reg  [31:0] ring_in_data;
  wire        ring_out_valid;
  wire [3:0]  ring_out_hop;
  wire [1:0]  ring_out_status;
  wire        ring_out_write;
  wire [7:0]  ring_out_addr;
  wire [31:0] ring_out_data;

  are_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (73'd0),
    .scan_out        (scan_out),
    .ctb0_valid      (ctb_valid[0]),
    .ctb0_slot       (ctb_slot),
    .ctb0_fmt        (ctb_fmt),
    .ctb0_data       (ctb_data[0]),
    .ctb0_credit     (ctb_credit[0]),
    .ctb1_valid      (ctb_valid[1]),
    .ctb1_slot       (ctb_slot),
    .ctb1_fmt        (ctb_fmt),
    .ctb1_data       (ctb_data[1]),
    .ctb1_credit     (ctb_credit[1]),
    .ctb2_valid      (ctb_valid[2]),
    .ctb2_slot       (ctb_slot),
    .ctb2_fmt        (ctb_fmt),
    .ctb2_data       (ctb_data[2]),
    .ctb2_credit     (ctb_credit[2]),
    .ctb3_valid      (ctb_valid[3]),
    .ctb3_slot       (ctb_slot),
    .ctb3_fmt        (ctb_fmt),
    .ctb3_data       (ctb_data[3]),
    .ctb3_credit     (ctb_credit[3]),
    .ctb4_valid      (ctb_valid[4]),
    .ctb4_slot       (ctb_slot),
    .ctb4_fmt        (ctb_fmt),
    .ctb4_data       (ctb_data[4]),
    .ctb4_credit     (ctb_credit[4]),
    .ctb5_valid      (ctb_valid[5]),
    .ctb5_slot       (ctb_slot),
    .ctb5_fmt        (ctb_fmt),
    .ctb5_data       (ctb_data[5]),
    .ctb5_credit     (ctb_credit[5]),
    .ctb6_valid      (ctb_valid[6]),
    .ctb6_slot       (ctb_slot),
    .ctb6_fmt        (ctb_fmt),
    .ctb6_data       (ctb_data[6]),
    .ctb6_credit     (ctb_credit[6]),
    .ctb7_valid      (ctb_valid[7]),
    .ctb7_slot       (ctb_slot),
    .ctb7_fmt        (ctb_fmt),
    .ctb7_data       (ctb_data[7]),
    .ctb7_credit     (ctb_credit[7]),
    .res_valid       (res_valid),
    .res_slot        (res_slot),
    .res_fmt         (res_fmt),
    .res_data        (res_data),
    .res_credit      (res_credit),
    .ring_in_valid   (ring_in_valid),
    .ring_in_hop     (ring_in_hop),
    .ring_in_status  (ring_in_status),
    .ring_in_write   (ring_in_write),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_hop    (ring_out_hop),
    .ring_out_status (ring_out_status),
    .ring_out_write  (ring_out_write),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data)
  );

  // 1.0 ns core clock, 10 ns ring clock off its edges
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // checks, enabled from the end of each reset
  reg     core_check;
  reg     ring_check;
  integer errors;
  integer cycle;
  reg [255:0] phase;

  task report_unknown;
    input [255:0] name;
    input         unknown;
    begin
      if (unknown) begin
        errors = errors + 1;
        if (errors <= 20)
          $display("RESET-X FAIL %0s is unknown at %0.1f ns, cycle %0d, %0s", name, $realtime, cycle, phase);
      end
    end
  endtask

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (core_check) begin
      report_unknown("ctb0_credit", ^ctb_credit[0] === 1'bx);
      report_unknown("ctb1_credit", ^ctb_credit[1] === 1'bx);
      report_unknown("ctb2_credit", ^ctb_credit[2] === 1'bx);
      report_unknown("ctb3_credit", ^ctb_credit[3] === 1'bx);
      report_unknown("ctb4_credit", ^ctb_credit[4] === 1'bx);
      report_unknown("ctb5_credit", ^ctb_credit[5] === 1'bx);
      report_unknown("ctb6_credit", ^ctb_credit[6] === 1'bx);
      report_unknown("ctb7_credit", ^ctb_credit[7] === 1'bx);
      report_unknown("res_valid", ^res_valid === 1'bx);
      report_unknown("res_slot", ^res_slot === 1'bx);
      report_unknown("res_fmt", ^res_fmt === 1'bx);
      report_unknown("res_data", ^res_data === 1'bx);
    end
    if (ring_check) begin
      report_unknown("ring_out_valid", ^ring_out_valid === 1'bx);
      report_unknown("ring_out_hop", ^ring_out_hop === 1'bx);
      report_unknown("ring_out_status", ^ring_out_status === 1'bx);
      report_unknown("ring_out_write", ^ring_out_write === 1'bx);
      report_unknown("ring_out_addr", ^ring_out_addr === 1'bx);
      report_unknown("ring_out_data", ^ring_out_data === 1'bx);
    end
  end

  // Port buffers and the result consumer. Each port counts its credits and
  // the consumer frees every result at once. Both forget their credits
  // while rst_n is low, as the port buffers and the consumer take part in
  // the core reset.
  integer credits [0:7];
  integer owed;
  integer sent;
  integer to_send;
  integer received;
  integer port;
  integer word;
  reg     can_send;

  initial begin
    for (port = 0; port < 8; port = port + 1)
      credits[port] = 0;
    owed = 0;
    sent = 0;
    to_send = 0;
    received = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (port = 0; port < 8; port = port + 1)
        credits[port] = 0;
      owed = 0;
    end else begin
      for (port = 0; port < 8; port = port + 1)
        if (ctb_credit[port] === 1'b1)
          credits[port] = credits[port] + 1;
      if (res_valid === 1'b1) begin
        owed = owed + 1;
        received = received + 1;
      end
    end
  end

  always @(negedge clk) begin
    can_send = rst_n && (sent < to_send);
    for (port = 0; port < 8; port = port + 1)
      if (credits[port] < 1)
        can_send = 1'b0;
    if (can_send) begin
      ctb_valid <= 8'hff;
      ctb_slot <= sent % 128;
      ctb_fmt <= sent % 3;
      for (port = 0; port < 8; port = port + 1) begin
        credits[port] = credits[port] - 1;
        for (word = 0; word < 32; word = word + 1)
          ctb_data[port][32*word +: 32] <= $random;
      end
      sent = sent + 1;
    end else begin
      ctb_valid <= 8'h00;
    end
    if (rst_n && owed > 0) begin
      res_credit <= 1'b1;
      owed = owed - 1;
    end else begin
      res_credit <= 1'b0;
    end
  end

  task send_chunks;
    input integer count;
    begin
      to_send = sent + count;
    end
  endtask

  task wait_sent;
    integer waited;
    begin
      waited = 0;
      while (sent < to_send && waited < 2000) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (sent < to_send) begin
        errors = errors + 1;
        $display("RESET-X FAIL only %0d of %0d chunks were taken, %0s", sent, to_send, phase);
      end
      repeat (40) @(negedge clk);
    end
  endtask

  // ring master: a read of read_addr, repeated until it is answered done;
  // the data of every answer is among the checked outputs
  reg ring_done;
  reg [7:0] read_addr;

  task ring_read;
    integer tries;
    integer wait_ring;
    begin
      ring_done = 1'b0;
      tries = 0;
      while (!ring_done && tries < RING_TRIES) begin
        @(negedge ring_clk);
        ring_in_valid <= 1'b1;
        ring_in_hop <= 4'd0;
        ring_in_status <= 2'd0;
        ring_in_write <= 1'b0;
        ring_in_addr <= read_addr;
        ring_in_data <= 32'd0;
        @(negedge ring_clk);
        ring_in_valid <= 1'b0;
        ring_in_addr <= 8'd0;
        for (wait_ring = 0; wait_ring < 3; wait_ring = wait_ring + 1) begin
          @(posedge ring_clk);
          if (ring_out_valid === 1'b1 && ring_out_status === 2'd1)
            ring_done = 1'b1;
        end
        tries = tries + 1;
      end
    end
  endtask

  task ring_read_expect_done;
    begin
      ring_read;
      if (!ring_done) begin
        errors = errors + 1;
        $display("RESET-X FAIL ring read of %02h never answered done, %0s", read_addr, phase);
      end
    end
  endtask

  // each register, REUSE_DIST up to STATUS, read to its answer
  task read_registers;
    begin
      for (read_addr = REUSE_DIST; read_addr <= STATUS; read_addr = read_addr + 1)
        ring_read_expect_done;
      read_addr = REUSE_DIST;
    end
  endtask

  // resets, changed off the clock edges
  task core_reset;
    begin
      @(negedge clk);
      #0.2;
      core_check = 1'b0;
      rst_n = 1'b0;
      repeat (CORE_RESET_CYCLES) @(negedge clk);
      #0.2;
      rst_n = 1'b1;
      core_check = 1'b1;
    end
  endtask

  task ring_reset;
    begin
      @(negedge ring_clk);
      #1.1;
      ring_check = 1'b0;
      ring_rst_n = 1'b0;
      repeat (RING_RESET_CYCLES) @(negedge ring_clk);
      #1.1;
      ring_rst_n = 1'b1;
      ring_check = 1'b1;
    end
  endtask

  // sequence
  initial begin
    errors = 0;
    cycle = 0;
    core_check = 1'b0;
    ring_check = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ctb_valid = 8'h00;
    ctb_slot = 7'd0;
    ctb_fmt = 2'd0;
    for (port = 0; port < 8; port = port + 1)
      ctb_data[port] = 1024'd0;
    res_credit = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_hop = 4'd0;
    ring_in_status = 2'd0;
    ring_in_write = 1'b0;
    ring_in_addr = 8'd0;
    ring_in_data = 32'd0;
    read_addr = REUSE_DIST;

    // power-up: both resets low, the ring's for more than three ring cycles
    // before the core's ends
    phase = "after power-up";
    #45.2;
    rst_n = 1'b1;
    core_check = 1'b1;
    #20.0;
    ring_rst_n = 1'b1;
    ring_check = 1'b1;
    send_chunks(CHUNKS);
    read_registers;
    wait_sent;

    // core reset alone, in mid-traffic
    phase = "after a core reset";
    send_chunks(CHUNKS);
    repeat (20) @(negedge clk);
    core_reset;
    to_send = sent + CHUNKS;
    read_registers;
    wait_sent;

    // ring reset alone, during a ring access and traffic
    phase = "after a ring reset";
    send_chunks(CHUNKS);
    fork
      ring_read;
      begin
        repeat (2) @(negedge ring_clk);
        ring_reset;
      end
    join
    ring_read_expect_done;
    wait_sent;

    if (received < 2 * CHUNKS) begin
      errors = errors + 1;
      $display("RESET-X FAIL only %0d results left the engine", received);
    end
    $display("RESET-X %0d chunks sent, %0d results, %0d cycles checked", sent, received, cycle);
    if (errors == 0)
      $display("RESET-X PASS");
    else
      $display("RESET-X FAIL %0d unknown outputs or errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #100000;
    $display("RESET-X FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
