// Control and status registers
module dlp_regs
  import dlp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  host_req,
  input  logic                  host_write,
  input  logic [15:0]           host_addr,
  input  logic [31:0]           host_wdata,
  output logic                  core_ack,
  output logic [31:0]           core_rdata,
  output logic                  start,
  output logic [31:3]           list_base,
  output logic [6:0]            threshold,
  output logic [7:0]            spare,
  output logic                  faulted,
  input  logic                  busy,
  input  logic                  stall,
  input  logic [FAULT_BITS-1:0] fault_event,
  input  logic [31:3]           fault_pc,
  input  logic [1:0][2:0]       slot_state,
  input  logic [BANKS-1:0][6:0] free_count,
  input  logic [3:0]            stack_depth,
  input  logic                  stack_fill,
  input  logic                  prim_event,
  input  logic [3:0]            append_count,
  input  logic                  frame_event
);

  logic                  req_sync;
  logic [3:0]            settle;
  logic                  settled;
  logic                  take;
  logic                  write_control;
  logic                  write_fault;
  logic                  write_list_base;
  logic                  write_threshold;
  logic                  write_prims;
  logic                  write_appends;
  logic                  write_frames;
  logic                  write_spare;
  logic [FAULT_BITS-1:0] fault;
  logic [FAULT_BITS-1:0] fault_clear;
  logic [FAULT_BITS-1:0] fault_next;
  logic [31:3]           fault_pc_q;
  logic [31:0]           prims;
  logic [31:0]           appends;
  logic [31:0]           frames;
  logic                  status_busy;
  logic                  status_stall;
  logic [1:0][2:0]       status_slot_state;
  logic [3:0]            status_stack_depth;
  logic [31:0]           read_value;

  dlp_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (host_req),
    .q     (req_sync)
  );

  // Hold off requests after reset
  // An acknowledge raised just before a core reset can still be on its way
  // through the register port's synchronizer, which then captures core_rdata.
  // Waiting 15 cycles keeps core_rdata still until then for a reg_clk above 11 MHz.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 4'd1;
    end
  end

  assign settled = &settle;

  // Take each request once, at the rise of the synchronized request
  assign take = req_sync & ~core_ack & settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= take | (core_ack & req_sync);
    end
  end

  // Decode writes
  always_comb begin
    write_control   = 1'b0;
    write_fault     = 1'b0;
    write_list_base = 1'b0;
    write_threshold = 1'b0;
    write_prims     = 1'b0;
    write_appends   = 1'b0;
    write_frames    = 1'b0;
    write_spare     = 1'b0;
    if (take && host_write) begin
      case (host_addr[15:2])
        REG_CONTROL[15:2]:   write_control   = 1'b1;
        REG_FAULT[15:2]:     write_fault     = 1'b1;
        REG_LIST_BASE[15:2]: write_list_base = 1'b1;
        REG_THRESHOLD[15:2]: write_threshold = 1'b1;
        REG_PRIMS[15:2]:     write_prims     = 1'b1;
        REG_APPENDS[15:2]:   write_appends   = 1'b1;
        REG_FRAMES[15:2]:    write_frames    = 1'b1;
        REG_SPARE[15:2]:     write_spare     = 1'b1;
        default: ;
      endcase
    end
  end

  // Start only when idle and free of faults
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= write_control & host_wdata[0] & ~busy & ~faulted;
    end
  end

  // Fault causes, a set wins over a clear in the same cycle
  assign fault_clear = write_fault ? host_wdata[FAULT_BITS-1:0] : '0;
  assign fault_next  = (fault & ~fault_clear) | fault_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault      <= '0;
      faulted    <= 1'b0;
      fault_pc_q <= '0;
    end else begin
      fault   <= fault_next;
      faulted <= |fault_next;
      if (!faulted && |fault_event[FAULT_AXI:FAULT_OPCODE]) begin
        fault_pc_q <= fault_pc;
      end
    end
  end

  // Software settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_base <= '0;
      threshold <= THRESHOLD_RESET;
    end else begin
      if (write_list_base) begin
        list_base <= host_wdata[31:3];
      end
      if (write_threshold) begin
        threshold <= host_wdata[6:0];
      end
    end
  end

  // Spare control bits
  // Plain flops with a hold mux on an ungated clock, so that a metal-only
  // change can rewire the D input of any bit from write_spare and host_wdata.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare <= '0;
    end else if (write_spare) begin
      spare <= host_wdata[7:0];
    end
  end

  // Event counters, a write drops that cycle's increment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prims   <= '0;
      appends <= '0;
      frames  <= '0;
    end else begin
      if (write_prims) begin
        prims <= host_wdata;
      end else begin
        prims <= prims + 32'(prim_event);
      end
      if (write_appends) begin
        appends <= host_wdata;
      end else begin
        appends <= appends + 32'(append_count);
      end
      if (write_frames) begin
        frames <= host_wdata;
      end else begin
        frames <= frames + 32'(frame_event);
      end
    end
  end

  // Sample status
  // The stack depth flops also give the previous cycle's depth, from which
  // a metal-only change can form the cycle in which the depth reaches 8.
  // stack_fill itself has no use before that change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_busy        <= 1'b0;
      status_stall       <= 1'b0;
      status_slot_state  <= '0;
      status_stack_depth <= '0;
    end else begin
      status_busy        <= busy;
      status_stall       <= stall;
      status_slot_state  <= slot_state;
      status_stack_depth <= stack_depth;
    end
  end

  // Read
  always_comb begin
    read_value = '0;
    case (host_addr[15:2])
      REG_STATUS[15:2]: begin
        read_value[0]     = status_busy;
        read_value[1]     = status_stall;
        read_value[2]     = faulted;
        read_value[6:4]   = status_slot_state[0];
        read_value[10:8]  = status_slot_state[1];
        read_value[15:12] = status_stack_depth;
      end
      REG_FAULT[15:2]:     read_value[FAULT_BITS-1:0] = fault;
      REG_FAULT_PC[15:2]:  read_value[31:3] = fault_pc_q;
      REG_LIST_BASE[15:2]: read_value[31:3] = list_base;
      REG_THRESHOLD[15:2]: read_value[6:0] = threshold;
      REG_PRIMS[15:2]:     read_value = prims;
      REG_APPENDS[15:2]:   read_value = appends;
      REG_FRAMES[15:2]:    read_value = frames;
      REG_FREE_LOW[15:2]: begin
        for (int bank = 0; bank < 4; bank++) begin
          read_value[8*bank +: 7] = free_count[bank];
        end
      end
      REG_FREE_HIGH[15:2]: begin
        for (int bank = 0; bank < 4; bank++) begin
          read_value[8*bank +: 7] = free_count[bank + 4];
        end
      end
      REG_SPARE[15:2]:     read_value[7:0] = spare;
      default: ;
    endcase
  end

  // Hold read data for the register port while core_ack is high
  always_ff @(posedge clk) begin
    if (take) begin
      core_rdata <= read_value;
    end
  end

endmodule
