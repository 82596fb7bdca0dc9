// ------------------------------------------------------------------
// bfd_memory_activity.sv: engine memory clocks and decision reads
// ------------------------------------------------------------------

package bfd_memory_activity_pkg;

  longint memory_edges   = 0;
  longint decision_reads = 0;
  longint copies         = 0;

endpackage

// ------------------------------------------------------------------
// Macro watch
// ------------------------------------------------------------------

module bfd_memory_watch (
  input logic clock,
  input logic read
);

  always @(posedge clock) begin
    bfd_memory_activity_pkg::memory_edges++;
    if (read === 1'b1)
      bfd_memory_activity_pkg::decision_reads++;
  end

endmodule

// ------------------------------------------------------------------
// Copy watch
// ------------------------------------------------------------------

// A copy between decision slots is not seen at the ports, so its start
// is counted at the slot manager
module bfd_copy_watch (
  input logic       clock,
  input logic       copy_read,
  input logic [5:0] copy_read_word
);

  always @(posedge clock) begin
    if (copy_read === 1'b1 && copy_read_word === 6'd0)
      bfd_memory_activity_pkg::copies++;
  end

endmodule

// ------------------------------------------------------------------
// Rules at rest, judged at the bench's ports
// ------------------------------------------------------------------

module bfd_memory_activity
  import bfd_memory_activity_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        ring_rst_n,
  input logic        in_valid,
  input logic        in_ready,
  input logic        in_last,
  input logic        out_valid,
  input logic        out_ready,
  input logic        out_last,
  input logic [63:0] out_data
);

  localparam int SETTLE_CYCLES = 256;
  localparam int COLUMNS       = 144;
  localparam int DATA_COLUMNS  = 128;
  localparam int COPY_READS    = 2 * 64;
  localparam int ERROR_LIMIT   = 10;

  longint cycle          = 0;
  longint outstanding    = 0;
  longint rest_cycles    = 0;
  longint edges_at_rest  = 0;
  longint reads_at_reset = 0;
  longint copies_at_reset = 0;
  longint fewest_due     = 0;
  longint most_due       = 0;
  longint rests_judged   = 0;
  longint codewords      = 0;
  int     errors         = 0;

  function automatic void error(string reason);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("MEMORY_ACTIVITY ERROR %s (clk cycle %0d)", reason, cycle);
  endfunction

  // Replays of one codeword from its status beat. Only a failure with
  // one rollback leaves open whether that rollback was replayed.
  function automatic void add_codeword(logic [63:0] status);
    int iterations;
    int rollbacks;
    int fewest_replays;
    int most_replays;
    int egress;

    iterations = status[4:1];
    rollbacks  = status[8:5];
    if (status[0]) begin
      fewest_replays = rollbacks;
      most_replays   = rollbacks;
    end else begin
      fewest_replays = rollbacks > 0 ? rollbacks - 1 : 0;
      most_replays   = rollbacks > 1 ? rollbacks - 1 : rollbacks;
    end
    egress = status[0] ? DATA_COLUMNS : 0;
    fewest_due += COLUMNS * (iterations + fewest_replays) + egress;
    most_due   += COLUMNS * (iterations + most_replays) + egress;
    codewords++;
  endfunction

  always @(posedge clk) begin
    longint reads;

    cycle++;

    // Codewords in flight
    if (!rst_n) begin
      outstanding    = 0;
      reads_at_reset = decision_reads;
      copies_at_reset = copies;
      fewest_due     = 0;
      most_due       = 0;
    end else begin
      if (in_valid && in_ready && in_last)
        outstanding++;
      if (out_valid && out_ready && out_last) begin
        outstanding--;
        add_codeword(out_data);
      end
    end

    if (rst_n && ring_rst_n && !in_valid && outstanding == 0)
      rest_cycles++;
    else
      rest_cycles = 0;

    // No clock edge at rest
    if (rest_cycles <= SETTLE_CYCLES)
      edges_at_rest = memory_edges;
    else if (memory_edges != edges_at_rest) begin
      error($sformatf("engine memories clocked %0d times after the block had rested for %0d cycles",
                      memory_edges - edges_at_rest, SETTLE_CYCLES));
      edges_at_rest = memory_edges;
    end

    // Decision reads against the status beats and the copies
    if (rest_cycles == SETTLE_CYCLES + 1) begin
      longint copy_reads;
      reads      = decision_reads - reads_at_reset;
      copy_reads = COPY_READS * (copies - copies_at_reset);
      rests_judged++;
      if (reads < fewest_due + copy_reads || reads > most_due + copy_reads)
        error($sformatf("decision memories read %0d times since the core reset, expected %0d to %0d with %0d copies",
                        reads, fewest_due + copy_reads, most_due + copy_reads, copies - copies_at_reset));
    end
  end

  final begin
    if (errors > 0)
      $display("MEMORY_ACTIVITY FAIL %0d errors", errors);
    else if (rests_judged == 0)
      $display("MEMORY_ACTIVITY FAIL the block never rested for %0d cycles", SETTLE_CYCLES);
    else
      $display("MEMORY_ACTIVITY PASS %0d rests %0d codewords %0d copies %0d reads %0d edges",
               rests_judged, codewords, copies, decision_reads, memory_edges);
  end

endmodule

// ------------------------------------------------------------------
// Binds
// ------------------------------------------------------------------

bind fakeram_256x128    bfd_memory_watch u_memory_watch (.clock(clk),  .read(1'b0));
bind fakeram_256x64     bfd_memory_watch u_memory_watch (.clock(clk),  .read(1'b0));
bind fakeregfile_128x64 bfd_memory_watch u_memory_watch (.clock(rclk), .read(ren_in));
bind bfd_slot_manager   bfd_copy_watch   u_copy_watch   (.clock(clk),  .copy_read(copy_read),
                                                         .copy_read_word(copy_read_word));

bind bfd_tb bfd_memory_activity u_memory_activity (
  .clk        (clk),
  .rst_n      (rst_n),
  .ring_rst_n (ring_rst_n),
  .in_valid   (in_valid),
  .in_ready   (in_ready),
  .in_last    (in_last),
  .out_valid  (out_valid),
  .out_ready  (out_ready),
  .out_last   (out_last),
  .out_data   (out_data)
);
