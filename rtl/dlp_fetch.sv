// Display-list fetch
module dlp_fetch
  import dlp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:3] start_pc,
  input  logic        redirect,
  input  logic [31:3] redirect_pc,
  input  logic        halt,
  input  logic        stall,

  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  output logic [31:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,

  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [31:3] word_pc,
  output logic        word_error,
  input  logic        word_take,
  output logic        busy
);

  localparam int DEPTH      = 24;
  localparam int BUFFER     = DEPTH - 1;
  localparam int BURST      = 8;
  localparam int MAX_BURSTS = 3;

  // R port registers
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [1:0]  beat_resp;
  logic        beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid   <= 1'b0;
      m_axi_rready <= 1'b0;
    end else begin
      beat_valid   <= m_axi_rvalid;
      m_axi_rready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= m_axi_rdata;
    beat_resp <= m_axi_rresp;
    beat_last <= m_axi_rlast;
  end

  // Fetch state
  logic        running;
  logic [31:3] fetch_pc;
  logic [31:3] read_pc;
  logic [4:0]  read_ptr;
  logic [4:0]  write_ptr;
  logic [4:0]  stored;
  logic        head_valid;
  logic [4:0]  used;
  logic [1:0]  bursts;
  logic [1:0]  discards;
  logic        arvalid_seen;

  logic        retarget;
  logic [31:3] target_pc;
  logic        flush;
  logic        commit;
  logic        burst_done;
  logic        keep;
  logic [3:0]  burst_beats;
  logic [5:0]  room;
  logic        fits_now;
  logic        fits_after_take;
  logic        fits;
  logic        issue;

  assign retarget   = start | redirect;
  assign target_pc  = start ? start_pc : redirect_pc;
  assign flush      = retarget | halt;
  assign burst_done = beat_valid & beat_last;
  assign keep       = beat_valid & (discards == 2'd0);

  // Count a burst in its first cycle in the AR registers
  // This keeps the stall and arready off the counters.
  assign commit = m_axi_arvalid & ~arvalid_seen;

  // Read from the fetch address to the end of its 64-byte block
  assign burst_beats = 4'(BURST) - {1'b0, fetch_pc[5:3]};

  // Check room, counting the word that decode takes now
  assign room            = 6'(DEPTH) - {1'b0, used};
  assign fits_now        = {2'b00, burst_beats} <= room;
  assign fits_after_take = {2'b00, burst_beats} <= room + 6'd1;
  assign fits            = word_take ? fits_after_take : fits_now;

  // Issue a burst when its beats fit
  assign issue = running
               & ~flush
               & ~m_axi_arvalid
               & ((bursts != 2'(MAX_BURSTS)) | burst_done)
               & fits;

  // AR registers
  // The stall arrives late from the stall hub, so it gates only the set term.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
    end else if (!(m_axi_arvalid && !m_axi_arready)) begin
      m_axi_arvalid <= issue & ~stall;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_araddr <= '0;
      m_axi_arlen  <= '0;
    end else if (!m_axi_arvalid) begin
      m_axi_araddr <= {fetch_pc, 3'b000};
      m_axi_arlen  <= {4'd0, burst_beats - 4'd1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arvalid_seen <= 1'b0;
    end else begin
      arvalid_seen <= m_axi_arvalid;
    end
  end

  // Run from start until halt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (halt) begin
      running <= 1'b0;
    end
  end

  // Advance the fetch address by one burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pc <= '0;
    end else if (retarget) begin
      fetch_pc <= target_pc;
    end else if (commit) begin
      fetch_pc <= {fetch_pc[31:6] + 26'd1, 3'b000};
    end
  end

  // Track bursts on the bus
  // Bursts outstanding at a flush are dropped. They are always the oldest ones, so a count is enough.
  logic [1:0] bursts_next;

  assign bursts_next = bursts + 2'(commit) - 2'(burst_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts   <= '0;
      discards <= '0;
    end else begin
      bursts <= bursts_next;
      if (flush) begin
        discards <= bursts_next;
      end else if (burst_done && discards != 2'd0) begin
        discards <= discards - 2'd1;
      end
    end
  end

  // Count words held and beats still expected
  // The head register and the buffer together hold at most DEPTH words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
    end else if (flush) begin
      used <= '0;
    end else begin
      used <= used + (commit ? {1'b0, burst_beats} : 5'd0) - 5'(word_take);
    end
  end

  // Refill the head from the buffer, or from the beat when the buffer is empty
  logic load_head;
  logic from_buffer;
  logic bypass;
  logic refill;
  logic to_buffer;

  assign load_head   = ~head_valid | word_take;
  assign from_buffer = stored != 5'd0;
  assign refill      = load_head & from_buffer;
  assign bypass      = load_head & ~from_buffer & keep;
  assign to_buffer   = keep & ~bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      stored     <= '0;
    end else if (flush) begin
      head_valid <= 1'b0;
      stored     <= '0;
    end else begin
      if (load_head) begin
        head_valid <= from_buffer | keep;
      end
      stored <= stored + 5'(to_buffer) - 5'(refill);
    end
  end

  // Step the buffer pointers
  function automatic logic [4:0] wrap_next(input logic [4:0] pointer);
    return (pointer == 5'(BUFFER - 1)) ? 5'd0 : pointer + 5'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else if (flush) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (to_buffer) begin
        write_ptr <= wrap_next(write_ptr);
      end
      if (refill) begin
        read_ptr <= wrap_next(read_ptr);
      end
    end
  end

  // Prefetch buffer, written from the R port registers
  // Every kept beat is written, so the take stays off the write enables. A beat that
  // goes straight to the head leaves write_ptr where it is, and its copy is overwritten.
  logic [63:0] words [BUFFER];
  logic        errors [BUFFER];

  always_ff @(posedge clk) begin
    if (keep) begin
      words[write_ptr]  <= beat_data;
      errors[write_ptr] <= beat_resp[1];
    end
  end

  // Head register, the word to decode
  logic [63:0] head_data;
  logic        head_error;

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_data  <= from_buffer ? words[read_ptr] : beat_data;
      head_error <= from_buffer ? errors[read_ptr] : beat_resp[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pc <= '0;
    end else if (retarget) begin
      read_pc <= target_pc;
    end else if (word_take) begin
      read_pc <= read_pc + 29'd1;
    end
  end

  assign word_valid = head_valid;
  assign word_data  = head_data;
  assign word_error = head_error;
  assign word_pc    = read_pc;

  assign busy = running | m_axi_arvalid | (bursts != 2'd0);

  // Check buffer accounting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!word_take || word_valid);
      assert (stored + 5'(head_valid) <= used && used <= 5'(DEPTH));
      assert (!from_buffer || head_valid);
      assert (!(keep && stored == 5'(BUFFER)));
    end
  end

endmodule
