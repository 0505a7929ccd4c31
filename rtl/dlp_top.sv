// Display-list processor and tile binner
module dlp_top
  import dlp_pkg::*;
(
  input  logic        core_clk,
  input  logic        reg_clk,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  output logic [31:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,

  input  logic        rast_req_valid,
  output logic        rast_req_ready,
  input  logic [7:0]  rast_req_tile,
  output logic        rast_rsp_valid,
  input  logic        rast_rsp_ready,
  output logic [31:0] rast_rsp_data,
  output logic        rast_rsp_last,
  output logic        rast_rsp_empty,
  input  logic        rast_release,
  output logic        rast_slot_valid,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack
);

  // Check the lane count
  if (LANES != 4 && LANES != 8) begin : g_lanes_check
    $fatal(1, "LANES is %0d, but only 4 and 8 are supported", LANES);
  end

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // Resets
  logic rst_n;
  logic reg_side_rst_n;

  dlp_reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_n)
  );

  dlp_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .arst_n    (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (reg_side_rst_n)
  );

  // Register port and registers
  logic        host_req;
  logic        host_write;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  logic        start;
  logic [31:3] list_base;
  logic [6:0]  threshold;
  logic [7:0]  spare;
  logic        faulted;

  dlp_regport u_regport (
    .clk        (reg_clk),
    .rst_n      (reg_side_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .host_req   (host_req),
    .host_write (host_write),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  logic                  busy;
  logic                  stall_banks;
  logic [FAULT_BITS-1:0] fault_event;
  logic [31:3]           fault_pc;
  logic [1:0][2:0]       slot_state;
  logic [BANKS-1:0][6:0] free_count;
  logic                  prim_event;
  logic [3:0]            append_count;
  logic                  frame_event;
  logic [3:0]            stack_depth;
  logic                  stack_fill;

  dlp_regs u_regs (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .host_req     (host_req),
    .host_write   (host_write),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata),
    .start        (start),
    .list_base    (list_base),
    .threshold    (threshold),
    .spare        (spare),
    .faulted      (faulted),
    .busy         (busy),
    .stall        (stall_banks),
    .fault_event  (fault_event),
    .fault_pc     (fault_pc),
    .slot_state   (slot_state),
    .free_count   (free_count),
    .stack_depth  (stack_depth),
    .stack_fill   (stack_fill),
    .prim_event   (prim_event),
    .append_count (append_count),
    .frame_event  (frame_event)
  );

  // Fetch and decode
  logic        stall_fetch;
  logic        word_valid;
  logic [63:0] word_data;
  logic [31:3] word_pc;
  logic        word_error;
  logic        word_take;
  logic        redirect;
  logic [31:3] redirect_pc;
  logic        halt;
  logic        fetch_busy;

  dlp_fetch u_fetch (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .start         (start),
    .start_pc      (list_base),
    .redirect      (redirect),
    .redirect_pc   (redirect_pc),
    .halt          (halt),
    .stall         (stall_fetch),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_pc       (word_pc),
    .word_error    (word_error),
    .word_take     (word_take),
    .busy          (fetch_busy)
  );

  // The decode stops in the cycle in which a fault event enters FAULT, so that
  // it takes no word on the edge at which FAULT shows the fault.
  logic        fault_stop;

  assign fault_stop = faulted | (|fault_event);

  logic        cmd_valid;
  logic        cmd_ready;
  logic [1:0]  cmd_kind;
  logic [95:0] cmd_data;
  logic [31:3] cmd_pc;
  logic        decode_busy;

  dlp_decode u_decode (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .start       (start),
    .faulted     (fault_stop),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_pc     (word_pc),
    .word_error  (word_error),
    .word_take   (word_take),
    .redirect    (redirect),
    .redirect_pc (redirect_pc),
    .halt        (halt),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_kind    (cmd_kind),
    .cmd_data    (cmd_data),
    .cmd_pc      (cmd_pc),
    .fault_event (fault_event[FAULT_AXI:FAULT_OPCODE]),
    .fault_pc    (fault_pc),
    .stack_depth (stack_depth),
    .stack_fill  (stack_fill),
    .prim_event  (prim_event),
    .busy        (decode_busy)
  );

  // Setup and traverse
  logic                           prim_valid;
  logic                           prim_ready;
  logic                           prim_end;
  logic                           prim_is_tri;
  logic [4:0]                     prim_col_first;
  logic [4:0]                     prim_col_last;
  logic [2:0]                     prim_row_first;
  logic [2:0]                     prim_row_last;
  logic [2:0][EDGE_BITS-1:0]      prim_edge;
  logic [2:0][STEP_BITS-1:0]      prim_step_x;
  logic [2:0][STEP_BITS-1:0]      prim_step_y;
  logic [31:3]                    prim_entry;
  logic                           setup_busy;

  dlp_setup u_setup (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .start          (start),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_kind       (cmd_kind),
    .cmd_data       (cmd_data),
    .cmd_pc         (cmd_pc),
    .prim_valid     (prim_valid),
    .prim_ready     (prim_ready),
    .prim_end       (prim_end),
    .prim_is_tri    (prim_is_tri),
    .prim_col_first (prim_col_first),
    .prim_col_last  (prim_col_last),
    .prim_row_first (prim_row_first),
    .prim_row_last  (prim_row_last),
    .prim_edge      (prim_edge),
    .prim_step_x    (prim_step_x),
    .prim_step_y    (prim_step_y),
    .prim_entry     (prim_entry),
    .busy           (setup_busy)
  );

  logic                                   stall_bin;
  logic [STREETS-1:0]                     win_valid;
  logic [STREETS-1:0][2:0]                win_row;
  logic [STREETS-1:0][4:0]                win_col_first;
  logic [STREETS-1:0][4:0]                win_col_last;
  logic [STREETS-1:0]                     win_is_tri;
  logic [STREETS-1:0][2:0][EDGE_BITS-1:0] win_edge;
  logic [STREETS-1:0][2:0][STEP_BITS-1:0] win_step_x;
  logic [STREETS-1:0][31:3]               win_entry;
  logic                                   lanes_busy;
  logic                                   close_req;
  logic                                   close_done;
  logic                                   traverse_busy;

  dlp_traverse u_traverse (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .prim_valid     (prim_valid),
    .prim_ready     (prim_ready),
    .prim_end       (prim_end),
    .prim_is_tri    (prim_is_tri),
    .prim_col_first (prim_col_first),
    .prim_col_last  (prim_col_last),
    .prim_row_first (prim_row_first),
    .prim_row_last  (prim_row_last),
    .prim_edge      (prim_edge),
    .prim_step_x    (prim_step_x),
    .prim_step_y    (prim_step_y),
    .prim_entry     (prim_entry),
    .stall          (stall_bin),
    .win_valid      (win_valid),
    .win_row        (win_row),
    .win_col_first  (win_col_first),
    .win_col_last   (win_col_last),
    .win_is_tri     (win_is_tri),
    .win_edge       (win_edge),
    .win_step_x     (win_step_x),
    .win_entry      (win_entry),
    .lanes_busy     (lanes_busy),
    .close_req      (close_req),
    .close_done     (close_done),
    .busy           (traverse_busy)
  );

  // Lanes and the free maps of their banks. Lane l writes bank l, and bank l + 4 as
  // well at 4 lanes, and takes the window from the copy of its bank column's street.
  logic [BANKS-1:0]                   free_valid;
  logic [BANKS-1:0][5:0]              free_chunk;
  logic [BANKS-1:0]                   flag;
  logic [LANES-1:0]                   hit_pending;
  logic [LANES-1:0]                   append_event;
  logic [BANKS-1:0]                   bank_write;
  logic [BANKS-1:0][8:0]              bank_write_addr;
  logic [BANKS-1:0][31:0]             bank_write_data;
  logic [BANKS-1:0]                   bank_read;
  logic [BANKS-1:0][8:0]              bank_read_addr;
  logic [BANKS-1:0][31:0]             bank_read_data;
  logic [INDEX_BITS-1:0]              copy_index;
  logic [LANES-1:0][POINTER_BITS-1:0] copy_pointer;
  logic                               lane_clear;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int STREET = (lane % 4) / 2;

    logic [LANE_BANKS-1:0]      alloc_req;
    logic [LANE_BANKS-1:0][5:0] alloc_chunk;
    logic [LANE_BANKS-1:0]      lane_write;
    logic [8:0]                 lane_addr;
    logic [31:0]                lane_data;

    dlp_lane #(
      .LANE (lane)
    ) u_lane (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .stall         (stall_bin),
      .win_valid     (win_valid[STREET]),
      .win_row       (win_row[STREET]),
      .win_col_first (win_col_first[STREET]),
      .win_col_last  (win_col_last[STREET]),
      .win_is_tri    (win_is_tri[STREET]),
      .win_edge      (win_edge[STREET]),
      .win_step_x    (win_step_x[STREET]),
      .win_entry     (win_entry[STREET]),
      .alloc_req     (alloc_req),
      .alloc_chunk   (alloc_chunk),
      .bank_write    (lane_write),
      .bank_addr     (lane_addr),
      .bank_data     (lane_data),
      .hit_pending   (hit_pending[lane]),
      .append_event  (append_event[lane]),
      .copy_index    (copy_index),
      .copy_pointer  (copy_pointer[lane]),
      .clear         (lane_clear)
    );

    for (genvar slot = 0; slot < LANE_BANKS; slot++) begin : g_map
      localparam int BANK = lane + slot * LANES;

      dlp_freemap u_freemap (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .threshold   (threshold),
        .stall       (stall_bin),
        .alloc_req   (alloc_req[slot]),
        .alloc_chunk (alloc_chunk[slot]),
        .free_valid  (free_valid[BANK]),
        .free_chunk  (free_chunk[BANK]),
        .free_count  (free_count[BANK]),
        .flag        (flag[BANK])
      );

      assign bank_write[BANK]      = lane_write[slot];
      assign bank_write_addr[BANK] = lane_addr;
      assign bank_write_data[BANK] = lane_data;
    end
  end

  assign lanes_busy = |hit_pending;

  // Count the appends a cycle late. The events follow the stall, so they end at a flop.
  logic [LANES-1:0] append_seen;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      append_seen <= '0;
    end else begin
      append_seen <= append_event;
    end
  end

  always_comb begin
    append_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      append_count = append_count + 4'(append_seen[lane]);
    end
  end

  logic release_d1;
  logic slots_busy;

  dlp_stall_hub u_stall_hub (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .flag         (flag),
    .win_waiting  (win_valid[0]),
    .lanes_busy   (lanes_busy),
    .slots_busy   (slots_busy),
    .rast_release (rast_release),
    .release_d1   (release_d1),
    .stall_banks  (stall_banks),
    .stall_bin    (stall_bin),
    .stall_fetch  (stall_fetch),
    .lists_full   (fault_event[FAULT_FULL])
  );

  // Slots and the reader
  logic         ptr_write;
  logic [8:0]   ptr_write_addr;
  logic [31:0]  ptr_write_data;
  logic         ptr_read;
  logic [8:0]   ptr_read_addr;
  logic [31:0]  ptr_read_data;
  logic         read_slot;
  logic         read_slot_valid;
  logic         request_event;
  logic [7:0]   request_tile;
  logic         drain_start;
  logic         drain_slot;
  logic [TILES-1:0] served;
  logic         drain_done;
  logic         reader_busy;

  dlp_slot u_slot (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .close_req       (close_req),
    .close_done      (close_done),
    .copy_index      (copy_index),
    .copy_pointer    (copy_pointer),
    .lane_clear      (lane_clear),
    .ptr_write       (ptr_write),
    .ptr_write_addr  (ptr_write_addr),
    .ptr_write_data  (ptr_write_data),
    .rast_release    (rast_release),
    .release_d1      (release_d1),
    .request_event   (request_event),
    .request_tile    (request_tile),
    .drain_start     (drain_start),
    .drain_slot      (drain_slot),
    .served          (served),
    .drain_done      (drain_done),
    .read_slot       (read_slot),
    .read_slot_valid (read_slot_valid),
    .slot_state      (slot_state),
    .slots_busy      (slots_busy),
    .rast_slot_valid (rast_slot_valid),
    .frame_event     (frame_event)
  );

  dlp_reader u_reader (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .rast_req_valid  (rast_req_valid),
    .rast_req_ready  (rast_req_ready),
    .rast_req_tile   (rast_req_tile),
    .rast_rsp_valid  (rast_rsp_valid),
    .rast_rsp_ready  (rast_rsp_ready),
    .rast_rsp_data   (rast_rsp_data),
    .rast_rsp_last   (rast_rsp_last),
    .rast_rsp_empty  (rast_rsp_empty),
    .rast_release    (rast_release),
    .read_slot       (read_slot),
    .read_slot_valid (read_slot_valid),
    .request_event   (request_event),
    .request_tile    (request_tile),
    .drain_start     (drain_start),
    .drain_slot      (drain_slot),
    .served          (served),
    .drain_done      (drain_done),
    .ptr_read        (ptr_read),
    .ptr_read_addr   (ptr_read_addr),
    .ptr_read_data   (ptr_read_data),
    .bank_read       (bank_read),
    .bank_read_addr  (bank_read_addr),
    .bank_read_data  (bank_read_data),
    .free_valid      (free_valid),
    .free_chunk      (free_chunk),
    .busy            (reader_busy)
  );

  // SRAMs: eight list banks and the pointer store
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    dlp_sram_512x32 u_sram (
      .clk        (core_clk),
      .write      (bank_write[bank]),
      .write_addr (bank_write_addr[bank]),
      .write_data (bank_write_data[bank]),
      .read       (bank_read[bank]),
      .read_addr  (bank_read_addr[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  dlp_sram_512x32 u_pointer_sram (
    .clk        (core_clk),
    .write      (ptr_write),
    .write_addr (ptr_write_addr),
    .write_data (ptr_write_data),
    .read       (ptr_read),
    .read_addr  (ptr_read_addr),
    .read_data  (ptr_read_data)
  );

  // After a fault only the bursts in flight hold STATUS.BUSY. Work decoded
  // before the fault stays in the pipeline and holds it again once FAULT is
  // cleared.
  assign busy = fetch_busy | (~faulted & (decode_busy | setup_busy | traverse_busy | lanes_busy));

endmodule
