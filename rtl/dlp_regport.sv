// Register port front end
module dlp_regport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        host_req,
  output logic        host_write,
  output logic [15:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic        req_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        ack_sync;
  logic        request_start;
  logic        ack_seen;

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= reg_write;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata;
  end

  dlp_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  assign request_start = req_q & ~host_req & ~ack_sync & ~reg_ack;
  assign ack_seen      = host_req & ack_sync & ~reg_ack;

  // Load the request for the core
  // These three have no reset and load only at a new request, so a reset of
  // this domain never changes what the core may be taking at that moment.
  always_ff @(posedge clk) begin
    if (request_start) begin
      host_write <= write_q;
      host_addr  <= addr_q;
      host_wdata <= wdata_q;
    end
  end

  // Four-phase handshake
  // The acknowledge stays up until host_req has fallen as well, so an
  // acknowledge lost to a core reset never shows as a second one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_req <= 1'b0;
      reg_ack  <= 1'b0;
    end else begin
      host_req <= request_start | (host_req & ~(reg_ack & ~req_q));
      reg_ack  <= ack_seen | (reg_ack & (host_req | ack_sync));
    end
  end

  // Capture read data, stable while core_ack is high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (ack_seen) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
