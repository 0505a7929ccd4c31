// Four-state check of the control outputs
`timescale 1ns / 1ps

module dlp_xcheck_tb;

  // Clocks and resets
  reg core_clk = 1'b0;
  reg reg_clk = 1'b0;
  reg core_rst_n = 1'b1;
  reg reg_rst_n = 1'b1;

  always #5.787 core_clk = ~core_clk;

  initial begin
    #7.3;
    forever #20.0 reg_clk = ~reg_clk;
  end

  // Ports
  reg         scan_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [7:0]  scan_in = 8'h00;
  wire [7:0]  scan_out;
  wire        m_axi_arvalid;
  reg         m_axi_arready = 1'b0;
  wire [31:0] m_axi_araddr;
  wire [7:0]  m_axi_arlen;
  reg         m_axi_rvalid = 1'b0;
  wire        m_axi_rready;
  reg  [63:0] m_axi_rdata = 64'h0;
  reg  [1:0]  m_axi_rresp = 2'b00;
  reg         m_axi_rlast = 1'b0;
  reg         rast_req_valid = 1'b0;
  wire        rast_req_ready;
  reg  [7:0]  rast_req_tile = 8'h00;
  wire        rast_rsp_valid;
  reg         rast_rsp_ready = 1'b1;
  wire [31:0] rast_rsp_data;
  wire        rast_rsp_last;
  wire        rast_rsp_empty;
  reg         rast_release = 1'b0;
  wire        rast_slot_valid;
  reg         reg_req = 1'b0;
  reg         reg_write = 1'b0;
  reg  [15:0] reg_addr = 16'h0000;
  reg  [31:0] reg_wdata = 32'h0;
  wire [31:0] reg_rdata;
  wire        reg_ack;

  dlp_top dut (
    .core_clk        (core_clk),
    .reg_clk         (reg_clk),
    .core_rst_n      (core_rst_n),
    .reg_rst_n       (reg_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .rast_req_valid  (rast_req_valid),
    .rast_req_ready  (rast_req_ready),
    .rast_req_tile   (rast_req_tile),
    .rast_rsp_valid  (rast_rsp_valid),
    .rast_rsp_ready  (rast_rsp_ready),
    .rast_rsp_data   (rast_rsp_data),
    .rast_rsp_last   (rast_rsp_last),
    .rast_rsp_empty  (rast_rsp_empty),
    .rast_release    (rast_release),
    .rast_slot_valid (rast_slot_valid),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack)
  );

  wire [39:0] ar_payload = {m_axi_araddr, m_axi_arlen};

  // Checker
  reg     checking = 1'b0;
  integer errors = 0;
  integer checked = 0;
  integer cycle = 0;
  reg [8*16-1:0] phase = "reset";

  // Report the first unknown value of each output
  reg [11:0] seen = 12'b0;

  task report(input integer index, input [8*24-1:0] name);
    begin
      errors = errors + 1;
      if (!seen[index])
        $display("xcheck: %t, %0s: %0s is X or Z", $realtime, phase, name);
      seen[index] = 1'b1;
    end
  endtask

  always @(posedge core_clk)
    cycle = cycle + 1;

  // Check control outputs in every cycle and data buses while their valid is high.
  // Sample on the falling edge, once every output has settled.
  always @(negedge core_clk) begin
    if (checking) begin
      checked = checked + 1;
      if (^scan_out === 1'bx)       report(0, "scan_out");
      if (^m_axi_arvalid === 1'bx)  report(1, "m_axi_arvalid");
      if (^m_axi_rready === 1'bx)   report(2, "m_axi_rready");
      if (^rast_req_ready === 1'bx) report(3, "rast_req_ready");
      if (^rast_rsp_valid === 1'bx) report(4, "rast_rsp_valid");
      if (^rast_rsp_last === 1'bx)  report(5, "rast_rsp_last");
      if (^rast_rsp_empty === 1'bx) report(6, "rast_rsp_empty");
      if (^rast_slot_valid === 1'bx) report(7, "rast_slot_valid");
      if (m_axi_arvalid === 1'b1 && ^ar_payload === 1'bx)
        report(8, "m_axi_araddr, m_axi_arlen");
      if (rast_rsp_valid === 1'b1 && ^rast_rsp_data === 1'bx)
        report(9, "rast_rsp_data");
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      if (^reg_ack === 1'bx)
        report(10, "reg_ack");
      if (reg_ack === 1'b1 && ^reg_rdata === 1'bx)
        report(11, "reg_rdata");
    end
  end

  // Display list memory, 8 KB from address 0, zero (an unknown opcode) where nothing is written
  reg [63:0] memory [0:1023];
  integer word;

  function [63:0] vertex(input integer x, input integer y);
    vertex = {32'h0, y[15:0], x[15:0]};
  endfunction

  function [63:0] command(input [3:0] opcode, input [59:0] fields);
    command = {opcode, fields};
  endfunction

  // Base 0x1000: STATE, TRIANGLE, RECT, CALL 0x1100, JUMP 0x1080; 0x1080: END; 0x1100: RECT, RETURN
  initial begin
    for (word = 0; word < 1024; word = word + 1)
      memory[word] = 64'h0;
    memory[512] = command(4'h1, {3'b0, 9'd479, 5'b0, 11'd1279, 7'b0, 9'd0, 5'b0, 11'd0});
    memory[513] = command(4'h2, vertex(100 * 16, 100 * 16));
    memory[514] = vertex(300 * 16, 120 * 16);
    memory[515] = vertex(150 * 16, 250 * 16);
    memory[516] = 64'h0123_4567_89AB_CDEF;
    memory[517] = command(4'h3, vertex(600 * 16, 30 * 16));
    memory[518] = vertex(700 * 16 + 7, 90 * 16 + 3);
    memory[519] = command(4'h5, 64'h1100);
    memory[520] = command(4'h4, 64'h1080);
    memory[528] = command(4'h7, 60'h0);
    memory[544] = command(4'h3, vertex(-50 * 16, 400 * 16));
    memory[545] = vertex(70 * 16, 470 * 16);
    memory[546] = command(4'h6, 60'h0);
  end

  // AXI4 read subordinate: accept an address every other cycle, return its beats
  // after six cycles, keeping up to four bursts in order
  reg [31:0] burst_addr [0:3];
  reg [7:0]  burst_len [0:3];
  integer    burst_due [0:3];
  integer    burst_head = 0;
  integer    burst_tail = 0;
  integer    beat = 0;

  always @(posedge core_clk) begin
    if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
      burst_addr[burst_tail % 4] = m_axi_araddr;
      burst_len[burst_tail % 4] = m_axi_arlen;
      burst_due[burst_tail % 4] = cycle + 6;
      burst_tail = burst_tail + 1;
    end
    if (m_axi_rvalid && m_axi_rready === 1'b1) begin
      if (m_axi_rlast) begin
        burst_head = burst_head + 1;
        beat = 0;
      end else begin
        beat = beat + 1;
      end
    end
    #1;
    m_axi_arready <= (burst_tail - burst_head < 4) && !m_axi_arready;
    if (burst_head != burst_tail && cycle >= burst_due[burst_head % 4]) begin
      m_axi_rvalid <= 1'b1;
      m_axi_rdata <= memory[(burst_addr[burst_head % 4] >> 3) % 1024 + beat];
      m_axi_rlast <= beat == burst_len[burst_head % 4];
    end else begin
      m_axi_rvalid <= 1'b0;
      m_axi_rdata <= 64'h0;
      m_axi_rlast <= 1'b0;
    end
  end

  // Register host, four-phase on reg_clk
  reg [31:0] read_value;

  task register(input write, input [15:0] address, input [31:0] data);
    integer wait_edges;
    begin
      @(negedge reg_clk);
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      wait_edges = 0;
      while (reg_ack !== 1'b1 && wait_edges < 100) begin
        @(negedge reg_clk);
        wait_edges = wait_edges + 1;
      end
      if (reg_ack !== 1'b1) begin
        $display("xcheck: register access to %h not acknowledged", address);
        errors = errors + 1;
      end
      read_value = reg_rdata;
      reg_req = 1'b0;
      wait_edges = 0;
      while (reg_ack !== 1'b0 && wait_edges < 100) begin
        @(negedge reg_clk);
        wait_edges = wait_edges + 1;
      end
    end
  endtask

  // Rasterizer: request one tile and take its responses
  integer responses;
  reg     empty;

  task read_tile(input [7:0] tile);
    integer wait_cycles;
    begin
      @(negedge core_clk);
      rast_req_valid = 1'b1;
      rast_req_tile = tile;
      @(posedge core_clk);
      wait_cycles = 0;
      while (rast_req_ready !== 1'b1 && wait_cycles < 200) begin
        @(posedge core_clk);
        wait_cycles = wait_cycles + 1;
      end
      @(negedge core_clk);
      rast_req_valid = 1'b0;
      responses = 0;
      empty = 1'b0;
      wait_cycles = 0;
      while (!(rast_rsp_valid === 1'b1 && rast_rsp_last === 1'b1) && wait_cycles < 200) begin
        if (rast_rsp_valid === 1'b1)
          responses = responses + 1;
        @(negedge core_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (rast_rsp_valid === 1'b1) begin
        responses = responses + 1;
        empty = rast_rsp_empty;
      end
      $display("xcheck: tile %0d, %0d response%0s%0s", tile, responses, responses == 1 ? "" : "s",
               empty ? ", empty" : "");
    end
  endtask

  task core_cycles(input integer count);
    repeat (count) @(negedge core_clk);
  endtask

  // Sequence
  integer polls;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("xcheck: resets asserted");
    #1.0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_cycles(2);
    phase = "in reset";
    checking = 1'b1;
    core_cycles(8);
    reg_rst_n = 1'b1;
    core_cycles(3);
    core_rst_n = 1'b1;
    phase = "reset release";
    core_cycles(17);

    $display("xcheck: %0d cycles with the ports idle", 300);
    phase = "idle";
    core_cycles(300);

    $display("xcheck: register writes and a short display list");
    phase = "commands";
    register(1'b1, 16'h0014, 32'd12);
    register(1'b1, 16'h0010, 32'h0000_1000);
    register(1'b0, 16'h0014, 32'h0);
    if (read_value !== 32'd12) begin
      $display("xcheck: THRESHOLD reads %h, expected 0000000c", read_value);
      errors = errors + 1;
    end
    register(1'b1, 16'h0000, 32'h1);
    polls = 0;
    read_value = 32'h1;
    while (read_value[0] !== 1'b0 && polls < 40) begin
      register(1'b0, 16'h0004, 32'h0);
      polls = polls + 1;
    end
    $display("xcheck: STATUS %h after %0d polls", read_value, polls);
    register(1'b0, 16'h0018, 32'h0);
    $display("xcheck: PRIMS %0d", read_value);
    if (read_value !== 32'd3) begin
      $display("xcheck: PRIMS reads %h, expected 00000003", read_value);
      errors = errors + 1;
    end

    $display("xcheck: reading tiles 21, 9, 0 and 159, then releasing the frame");
    read_tile(8'd21);
    read_tile(8'd9);
    read_tile(8'd0);
    read_tile(8'd159);
    @(negedge core_clk);
    rast_release = 1'b1;
    @(negedge core_clk);
    rast_release = 1'b0;

    $display("xcheck: %0d cycles after the frame", 300);
    phase = "after the frame";
    core_cycles(300);
    polls = 0;
    read_value = 32'h70;
    while (read_value[6:4] !== 3'd0 && polls < 40) begin
      register(1'b0, 16'h0004, 32'h0);
      polls = polls + 1;
    end
    $display("xcheck: STATUS %h after %0d polls", read_value, polls);

    $display("xcheck: %0d cycles checked", checked);
    if (errors == 0)
      $display("xcheck: PASS");
    else
      $display("xcheck: FAIL, %0d unknown values or errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #200000.0;
    $display("xcheck: FAIL, watchdog at %t", $realtime);
    $finish;
  end

endmodule
