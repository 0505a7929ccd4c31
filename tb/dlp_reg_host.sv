// Register-port host
module dlp_reg_host (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req,
  output logic        write,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic [31:0] rdata,
  input  logic        ack
);

  int errors = 0;
  int accesses = 0;
  int abandoned = 0;
  int timeout_cycles = 2000;
  bit busy = 0;
  bit last_ack = 0;
  bit last_req = 0;
  int reset_edges = 0;

  initial begin
    req = 1'b0;
    write = 1'b0;
    addr = 16'h0;
    wdata = 32'h0;
  end

  function automatic void report(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t register port: %s", $time, message);
  endfunction

  // Acknowledge rules, sampled on the rising edge
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 3 && ack)
        report("reg_ack high while the register port is in reset");
    end else begin
      reset_edges = 0;
      if (ack && !last_ack && !last_req && !req)
        report("reg_ack rose with no request");
    end
    last_ack = ack;
    last_req = req;
  end

  // Lower the request, as software does when its port is reset
  task automatic drop(bit [15:0] junk_address, bit [31:0] junk_data);
    req = 1'b0;
    write = 1'b0;
    addr = junk_address;
    wdata = junk_data;
  endtask

  // Raise a request and leave it up, as software may across a reset
  task automatic raise(input bit is_write, input bit [15:0] address, input bit [31:0] data);
    busy = 1;
    req = 1'b1;
    write = is_write;
    addr = address;
    wdata = data;
  endtask

  // Count rising edges from this falling edge to the acknowledge, then end the handshake
  task automatic finish(output int edges, output bit [31:0] value);
    int waited = 0;
    edges = 0;
    do begin
      @(negedge clk);
      edges++;
    end while (!ack && edges < timeout_cycles);
    value = rdata;
    if (!ack)
      report($sformatf("no acknowledge for the raised request at %h", addr));
    req = 1'b0;
    while (ack) begin
      @(negedge clk);
      waited++;
      if (waited > timeout_cycles) begin
        report($sformatf("reg_ack stays high after the raised request at %h", addr));
        break;
      end
    end
    accesses++;
    busy = 0;
  endtask

  // Make one four-phase access, driven and sampled on the falling edge, done false when a reset ended it
  task automatic access(input bit is_write, input bit [15:0] address, input bit [31:0] data,
                        output bit [31:0] value, output bit done);
    int waited = 0;
    value = 32'h0;
    done = 0;
    busy = 1;
    @(negedge clk);
    while (ack && rst_n)
      @(negedge clk);
    req = 1'b1;
    write = is_write;
    addr = address;
    wdata = data;
    forever begin
      @(negedge clk);
      if (!rst_n || !req) begin
        abandoned++;
        busy = 0;
        return;
      end
      if (ack) begin
        value = rdata;
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        report($sformatf("no acknowledge for the %s of %h", is_write ? "write" : "read", address));
        req = 1'b0;
        busy = 0;
        return;
      end
    end
    req = 1'b0;
    while (ack && rst_n) begin
      @(negedge clk);
      waited++;
      if (waited > timeout_cycles) begin
        report($sformatf("reg_ack stays high after the %s of %h", is_write ? "write" : "read", address));
        break;
      end
    end
    accesses++;
    done = 1;
    busy = 0;
  endtask

endmodule
