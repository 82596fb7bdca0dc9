// ------------------------------------------------------------------
// bfd_top_reset.sv: reset synchronizers and equal-depth reset pipelines
// ------------------------------------------------------------------

module bfd_top_reset (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,

  // Core domain
  output logic       core_hold_n,
  output logic       core_south_rst_n,
  output logic       core_middle_rst_n,
  output logic [3:0] core_engine_rst_n,
  output logic [3:0] core_station_rst_n,

  // Ring domain
  output logic       ring_hold_n,
  output logic       ring_top_rst_n,
  output logic [3:0] ring_engine_rst_n
);

  // ----------------------------------------------------------------
  // Synchronizers
  // ----------------------------------------------------------------

  // Both outputs fall as soon as their pin falls, so in_ready,
  // out_valid and ring_out_valid are low from the first edge of their
  // clock at which the pin is low. A fall just before an edge reaches
  // each flop on its own path delay, so among the flops whose state
  // outlives the reset only one may take an output (node 0's request_q).
  //
  // Reopening. With R the first clk edge at which rst_n is high, the
  // synchronizer releases at R+1, the engine pins at R+4, and the
  // engines and the top's logic leave reset at R+5. in_ready rises at
  // R+6, so the first beat can be taken at R+7. Node 0 refuses the core
  // registers until it has seen the release and reloaded its copies,
  // within ten ring_clk edges after R+5. With Q the first ring_clk edge
  // at which ring_rst_n is high, every ring node leaves reset at Q+2
  // and node 0 samples ring_in from Q+3 on. It takes the first byte
  // that follows a sampled cycle without valid.
  bfd_reset_sync u_core_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_hold_n)
  );

  bfd_reset_sync u_ring_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_hold_n)
  );

  // ----------------------------------------------------------------
  // Core pipeline
  // ----------------------------------------------------------------

  // Three stages after the synchronizer reach each engine's pin: south
  // end, middle of the spine, then beside the engine. The engine
  // registers its reset once more at the pin, so the top's own logic
  // takes a fourth stage wherever it sits, and every core node leaves
  // reset on the same edge.
  logic       core_south_stage_q;
  logic       core_middle_stage_q;
  logic [3:0] core_engine_stage_q;
  logic [3:0] core_station_stage_q;
  logic       core_south_second_q;
  logic       core_south_third_q;
  logic       core_south_fourth_q;
  logic       core_middle_third_q;
  logic       core_middle_fourth_q;

  always_ff @(posedge clk) begin
    core_south_stage_q   <= core_hold_n;
    core_middle_stage_q  <= core_south_stage_q;
    core_engine_stage_q  <= {4{core_middle_stage_q}};
    core_station_stage_q <= core_engine_stage_q;
    core_south_second_q  <= core_south_stage_q;
    core_south_third_q   <= core_south_second_q;
    core_south_fourth_q  <= core_south_third_q;
    core_middle_third_q  <= core_middle_stage_q;
    core_middle_fourth_q <= core_middle_third_q;
  end

  assign core_south_rst_n   = core_south_fourth_q;
  assign core_middle_rst_n  = core_middle_fourth_q;
  assign core_engine_rst_n  = core_engine_stage_q;
  assign core_station_rst_n = core_station_stage_q;

  // ----------------------------------------------------------------
  // Ring pipeline
  // ----------------------------------------------------------------

  // One stage after the synchronizer is enough at 125 MHz across the
  // spine.
  logic       ring_top_stage_q;
  logic [3:0] ring_engine_stage_q;

  always_ff @(posedge ring_clk) begin
    ring_top_stage_q    <= ring_hold_n;
    ring_engine_stage_q <= {4{ring_hold_n}};
  end

  assign ring_top_rst_n    = ring_top_stage_q;
  assign ring_engine_rst_n = ring_engine_stage_q;

endmodule
