// Stall hub of the bank flags
module dlp_stall_hub
  import dlp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [BANKS-1:0] flag,
  input  logic             win_waiting,
  input  logic             lanes_busy,
  input  logic             slots_busy,
  input  logic             rast_release,
  output logic             release_d1,
  output logic             stall_banks,
  output logic             stall_bin,
  output logic             stall_fetch,
  output logic             lists_full
);

  assign stall_banks = |flag;

  // OR in a spare input, tied low until a metal-only change uses it. Both cells
  // are instantiated so that synthesis keeps them.
  logic spare_stall;

  sky130_fd_sc_hd__conb_1 u_spare_tie (
    .HI (),
    .LO (spare_stall)
  );

  sky130_fd_sc_hd__or2_4 u_stall_or (
    .A (stall_banks),
    .B (spare_stall),
    .X (stall_bin)
  );

  // Fetch and exhaustion see the bank flags only
  logic append_waiting;
  logic full_now;
  logic restart;

  assign append_waiting = stall_banks & (win_waiting | lanes_busy);
  assign full_now       = append_waiting & ~slots_busy;
  assign stall_fetch    = stall_banks & ~restart;

  // Let the fetch run on while the stall is up and no append waits, so that an
  // END not yet fetched can still close the frame. Restart resets high because
  // nothing waits in reset. Report LISTS_FULL in every cycle in which an append
  // waits and no slot can free a chunk, so that a clear of FAULT while the
  // append still waits latches it again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart    <= 1'b1;
      lists_full <= 1'b0;
    end else begin
      restart    <= ~append_waiting;
      lists_full <= full_now;
    end
  end

  // Register the release strobe beside the hub, where a metal-only change can use it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_d1 <= 1'b0;
    end else begin
      release_d1 <= rast_release;
    end
  end

endmodule
