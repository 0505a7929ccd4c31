// AXI4 read memory model
module dlp_axi_memory
  import dlp_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arvalid,
  output logic        arready,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  output logic        rvalid,
  input  logic        rready,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast
);

  typedef struct {
    bit [31:0] address;
    int        length;
    longint    issued;
  } burst_t;

  Memory memory;
  Random random;

  // Settings, changed only while no burst is outstanding
  int latency = 12;
  int ar_wait_percent = 0;
  int r_gap_percent = 0;

  // Results
  int errors = 0;
  longint cycle = 0;
  int bursts = 0;
  int beats = 0;
  int error_beats = 0;
  int most_outstanding = 0;
  longint beat_cycle[bit [28:0]];

  burst_t queue[$];
  int beat = 0;
  int reset_edges = 0;
  int live_edges = 0;
  bit address_waiting = 0;
  bit [31:0] waiting_address;
  bit [7:0] waiting_length;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = 64'h0;
    rresp = 2'b00;
    rlast = 1'b0;
  end

  function automatic void report(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t axi: %s", $time, message);
  endfunction

  function automatic int outstanding();
    return queue.size();
  endfunction

  // Check one address handshake against the burst rules
  function automatic void check_burst(bit [31:0] address, bit [7:0] length);
    if (address[2:0] != 3'b000)
      report($sformatf("ARADDR %h is not a multiple of 8", address));
    if (length > 8'd7)
      report($sformatf("ARLEN %0d is over 7 at %h", length, address));
    if ({1'b0, address[11:0]} + 13'((length + 1) * 8) > 13'h1000)
      report($sformatf("burst at %h, ARLEN %0d, crosses a 4 KB boundary", address, length));
    if (int'(address[5:3]) + int'(length) != 7)
      report($sformatf("burst at %h, ARLEN %0d, does not end at the end of its 64-byte block", address, length));
    if (queue.size() >= 3)
      report($sformatf("a fourth burst at %h while three are outstanding", address));
  endfunction

  // The memory shares the core reset, as the AXI link does
  always @(posedge clk) begin
    bit hold;
    bit [31:0] address;
    bit [1:0] response;
    if (!rst_n) begin
      queue.delete();
      beat = 0;
      address_waiting = 0;
      live_edges = 0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rresp <= 2'b00;
      rdata <= 64'h0;
      arready <= 1'b0;
      cycle++;
      reset_edges++;
      if (reset_edges >= 3 && arvalid)
        report("ARVALID high while the core is in reset");
      if (reset_edges >= 3 && rready)
        report("RREADY high while the core is in reset");
    end else begin
      cycle++;
      reset_edges = 0;
      live_edges++;

      // Beat taken
      if (rvalid && rready) begin
        address = queue[0].address + 32'(8 * beat);
        beats++;
        beat_cycle[address[31:3]] = cycle;
        beat++;
        if (beat > queue[0].length) begin
          void'(queue.pop_front());
          beat = 0;
        end
      end
      if (live_edges > 4 && !rready)
        report("RREADY low while the core is out of reset");

      // Address handshake
      if (address_waiting && (!arvalid || araddr != waiting_address || arlen != waiting_length))
        report($sformatf("AR changed while waiting: %h/%0d became valid %b %h/%0d",
                         waiting_address, waiting_length, arvalid, araddr, arlen));
      if (arvalid && arready) begin
        check_burst(araddr, arlen);
        queue.push_back('{araddr, int'(arlen), cycle});
        bursts++;
        if (queue.size() > most_outstanding)
          most_outstanding = queue.size();
      end
      address_waiting = arvalid && !arready;
      waiting_address = araddr;
      waiting_length = arlen;
      arready <= !random.chance(ar_wait_percent);

      // Next beat, presented for the next edge
      hold = rvalid && !rready;
      if (!hold) begin
        if (queue.size() > 0 && (beat > 0 || cycle + 1 >= queue[0].issued + latency)
            && !random.chance(r_gap_percent)) begin
          address = queue[0].address + 32'(8 * beat);
          response = memory.response(address);
          rvalid <= 1'b1;
          rresp <= response;
          rdata <= response >= RESP_SLVERR ? {random.next(), random.next()} : memory.read(address);
          rlast <= beat == queue[0].length;
          if (response >= RESP_SLVERR)
            error_beats++;
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end
    end
  end

endmodule
