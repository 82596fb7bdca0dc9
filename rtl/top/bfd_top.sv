// ------------------------------------------------------------------
// bfd_top.sv: Centaurus-BFD spine with four decoder engines
// ------------------------------------------------------------------

module bfd_top
  import bfd_pkg::*;
(
  input  logic                        clk,
  input  logic                        ring_clk,
  input  logic                        rst_n,
  input  logic                        ring_rst_n,

  // Ingress
  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic [CHANNEL_WIDTH-1:0]    in_data,
  input  logic                        in_last,

  // Egress
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [DECISION_WIDTH-1:0]   out_data,
  output logic                        out_last,

  // Register ring
  input  logic [7:0]                  ring_in,
  input  logic                        ring_in_valid,
  output logic [7:0]                  ring_out,
  output logic                        ring_out_valid,

  // Test
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [79:0]                 scan_in,
  output logic [79:0]                 scan_out
);

  // ----------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------

  logic                             core_hold_n;
  logic                             core_south_rst_n;
  logic                             core_middle_rst_n;
  logic [3:0]                       core_engine_rst_n;
  logic [3:0]                       core_station_rst_n;
  logic                             ring_hold_n;
  logic                             ring_top_rst_n;
  logic [3:0]                       ring_engine_rst_n;

  logic [CONFIG_GENERATION_BIT-1:0] config_value;
  logic                             config_generation;
  logic                             write_request;
  logic [1:0]                       write_select;
  logic [31:0]                      write_data;
  logic                             write_acknowledge;

  logic                             codeword_started;
  logic                             framing_error;
  logic                             status_sent;
  logic                             snapshot_request;
  logic                             snapshot_acknowledge;
  logic [6:0][31:0]                 snapshot;

  logic                             tag_full;
  logic                             tag_push;
  logic [1:0]                       tag_engine;

  logic                             south_valid;
  logic [1:0]                       south_engine;
  logic                             south_first;
  logic                             south_last;
  logic                             south_error;
  logic [CHANNEL_WIDTH-1:0]         south_data;
  logic [CONFIG_WIDTH-1:0]          south_config;
  logic [3:0]                       south_wake;
  logic [3:0]                       south_credit;

  logic                             middle_valid;
  logic [1:0]                       middle_engine;
  logic                             middle_first;
  logic                             middle_last;
  logic                             middle_error;
  logic [CHANNEL_WIDTH-1:0]         middle_data;
  logic [CONFIG_WIDTH-1:0]          middle_config;
  logic [3:0]                       middle_credit;

  logic [3:0]                       load_wake;
  logic [3:0]                       load_valid;
  logic [3:0]                       load_first;
  logic [3:0]                       load_last;
  logic [3:0]                       load_error;
  logic [3:0][CHANNEL_WIDTH-1:0]    load_data;
  logic [3:0][CONFIG_WIDTH-1:0]     load_config;
  logic [3:0]                       ret_credit;
  logic [3:0]                       ret_valid;
  logic [3:0]                       ret_last;
  logic [3:0][DECISION_WIDTH-1:0]   ret_data;
  logic [3:0]                       ret_done;
  logic [3:0]                       ret_failed;
  logic [3:0]                       ret_release;

  logic [3:0]                       station_valid;
  logic [3:0]                       station_last;
  logic [3:0][DECISION_WIDTH-1:0]   station_data;
  logic [3:0]                       station_done;
  logic [3:0]                       station_failed;
  logic [3:0]                       station_release;

  logic                             merge_valid;
  logic                             merge_last;
  logic [DECISION_WIDTH-1:0]        merge_data;
  logic [3:0]                       merge_status;
  logic [3:0]                       merge_done;
  logic [3:0]                       merge_failed;
  logic [3:0]                       merge_release;

  logic                             return_valid;
  logic                             return_last;
  logic [DECISION_WIDTH-1:0]        return_data;
  logic [3:0]                       return_status;
  logic [3:0]                       return_done;
  logic [3:0]                       return_failed;
  logic [3:0]                       return_release;

  logic [7:0]                       node_ring;
  logic                             node_ring_valid;
  logic [3:0][7:0]                  engine_ring;
  logic [3:0]                       engine_ring_valid;

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  bfd_top_reset u_reset (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (rst_n),
    .ring_rst_n         (ring_rst_n),
    .core_hold_n        (core_hold_n),
    .core_south_rst_n   (core_south_rst_n),
    .core_middle_rst_n  (core_middle_rst_n),
    .core_engine_rst_n  (core_engine_rst_n),
    .core_station_rst_n (core_station_rst_n),
    .ring_hold_n        (ring_hold_n),
    .ring_top_rst_n     (ring_top_rst_n),
    .ring_engine_rst_n  (ring_engine_rst_n)
  );

  // ----------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------

  bfd_config u_config (
    .clk               (clk),
    .rst_n             (core_south_rst_n),
    .test_mode         (test_mode),
    .write_request     (write_request),
    .write_select      (write_select),
    .write_data        (write_data),
    .write_acknowledge (write_acknowledge),
    .config_value      (config_value),
    .config_generation (config_generation)
  );

  // ----------------------------------------------------------------
  // Dispatch and south load station
  // ----------------------------------------------------------------

  bfd_dispatch u_dispatch (
    .clk               (clk),
    .rst_n             (core_south_rst_n),
    .hold_n            (core_hold_n),
    .test_mode         (test_mode),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_last           (in_last),
    .config_value      (config_value),
    .config_generation (config_generation),
    .engine_release    (return_release),
    .engine_status     (return_status),
    .tag_full          (tag_full),
    .tag_push          (tag_push),
    .tag_engine        (tag_engine),
    .load_valid        (south_valid),
    .load_engine       (south_engine),
    .load_first        (south_first),
    .load_last         (south_last),
    .load_error        (south_error),
    .load_data         (south_data),
    .load_config       (south_config),
    .load_wake         (south_wake),
    .codeword_started  (codeword_started),
    .framing_error     (framing_error)
  );

  // ----------------------------------------------------------------
  // Middle load station
  // ----------------------------------------------------------------

  bfd_load_station u_load_middle (
    .clk        (clk),
    .rst_n      (core_middle_rst_n),
    .test_mode  (test_mode),
    .in_valid   (south_valid),
    .in_engine  (south_engine),
    .in_first   (south_first),
    .in_last    (south_last),
    .in_error   (south_error),
    .in_data    (south_data),
    .in_config  (south_config),
    .in_credit  (south_credit),
    .out_valid  (middle_valid),
    .out_engine (middle_engine),
    .out_first  (middle_first),
    .out_last   (middle_last),
    .out_error  (middle_error),
    .out_data   (middle_data),
    .out_config (middle_config),
    .out_credit (middle_credit)
  );

  // ----------------------------------------------------------------
  // Engine stations
  // ----------------------------------------------------------------

  // The wake skips the middle station, so it reaches the engine pin two
  // cycles ahead of the first column. Its path from the south flop to
  // the engine station is a plain wire along the spine, with no logic.
  for (genvar e = 0; e < 4; e++) begin : g_station
    bfd_engine_station #(
      .ENGINE (2'(e))
    ) u_station (
      .clk          (clk),
      .rst_n        (core_station_rst_n[e]),
      .test_mode    (test_mode),
      .in_valid     (middle_valid),
      .in_engine    (middle_engine),
      .in_first     (middle_first),
      .in_last      (middle_last),
      .in_error     (middle_error),
      .in_data      (middle_data),
      .in_config    (middle_config),
      .in_credit    (middle_credit[e]),
      .in_wake      (south_wake[e]),
      .load_wake    (load_wake[e]),
      .load_valid   (load_valid[e]),
      .load_first   (load_first[e]),
      .load_last    (load_last[e]),
      .load_error   (load_error[e]),
      .load_data    (load_data[e]),
      .load_config  (load_config[e]),
      .ret_credit   (ret_credit[e]),
      .ret_valid    (ret_valid[e]),
      .ret_last     (ret_last[e]),
      .ret_data     (ret_data[e]),
      .ret_done     (ret_done[e]),
      .ret_failed   (ret_failed[e]),
      .ret_release  (ret_release[e]),
      .beat_valid   (station_valid[e]),
      .beat_last    (station_last[e]),
      .beat_data    (station_data[e]),
      .done         (station_done[e]),
      .failed       (station_failed[e]),
      .release_slot (station_release[e])
    );
  end

  // ----------------------------------------------------------------
  // Engines
  // ----------------------------------------------------------------

  bfd_engine u_engine0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_engine_rst_n[0]),
    .ring_rst_n     (ring_engine_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:0]),
    .scan_out       (scan_out[15:0]),
    .load_wake      (load_wake[0]),
    .load_valid     (load_valid[0]),
    .load_first     (load_first[0]),
    .load_last      (load_last[0]),
    .load_data      (load_data[0]),
    .load_config    (load_config[0]),
    .load_error     (load_error[0]),
    .ret_credit     (ret_credit[0]),
    .ret_valid      (ret_valid[0]),
    .ret_last       (ret_last[0]),
    .ret_data       (ret_data[0]),
    .ret_done       (ret_done[0]),
    .ret_failed     (ret_failed[0]),
    .ret_release    (ret_release[0]),
    .ring_in        (node_ring),
    .ring_in_valid  (node_ring_valid),
    .ring_out       (engine_ring[0]),
    .ring_out_valid (engine_ring_valid[0])
  );

  bfd_engine u_engine1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_engine_rst_n[1]),
    .ring_rst_n     (ring_engine_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:16]),
    .scan_out       (scan_out[31:16]),
    .load_wake      (load_wake[1]),
    .load_valid     (load_valid[1]),
    .load_first     (load_first[1]),
    .load_last      (load_last[1]),
    .load_data      (load_data[1]),
    .load_config    (load_config[1]),
    .load_error     (load_error[1]),
    .ret_credit     (ret_credit[1]),
    .ret_valid      (ret_valid[1]),
    .ret_last       (ret_last[1]),
    .ret_data       (ret_data[1]),
    .ret_done       (ret_done[1]),
    .ret_failed     (ret_failed[1]),
    .ret_release    (ret_release[1]),
    .ring_in        (engine_ring[0]),
    .ring_in_valid  (engine_ring_valid[0]),
    .ring_out       (engine_ring[1]),
    .ring_out_valid (engine_ring_valid[1])
  );

  bfd_engine u_engine2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_engine_rst_n[2]),
    .ring_rst_n     (ring_engine_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:32]),
    .scan_out       (scan_out[47:32]),
    .load_wake      (load_wake[2]),
    .load_valid     (load_valid[2]),
    .load_first     (load_first[2]),
    .load_last      (load_last[2]),
    .load_data      (load_data[2]),
    .load_config    (load_config[2]),
    .load_error     (load_error[2]),
    .ret_credit     (ret_credit[2]),
    .ret_valid      (ret_valid[2]),
    .ret_last       (ret_last[2]),
    .ret_data       (ret_data[2]),
    .ret_done       (ret_done[2]),
    .ret_failed     (ret_failed[2]),
    .ret_release    (ret_release[2]),
    .ring_in        (engine_ring[1]),
    .ring_in_valid  (engine_ring_valid[1]),
    .ring_out       (engine_ring[2]),
    .ring_out_valid (engine_ring_valid[2])
  );

  bfd_engine u_engine3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_engine_rst_n[3]),
    .ring_rst_n     (ring_engine_rst_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[63:48]),
    .scan_out       (scan_out[63:48]),
    .load_wake      (load_wake[3]),
    .load_valid     (load_valid[3]),
    .load_first     (load_first[3]),
    .load_last      (load_last[3]),
    .load_data      (load_data[3]),
    .load_config    (load_config[3]),
    .load_error     (load_error[3]),
    .ret_credit     (ret_credit[3]),
    .ret_valid      (ret_valid[3]),
    .ret_last       (ret_last[3]),
    .ret_data       (ret_data[3]),
    .ret_done       (ret_done[3]),
    .ret_failed     (ret_failed[3]),
    .ret_release    (ret_release[3]),
    .ring_in        (engine_ring[2]),
    .ring_in_valid  (engine_ring_valid[2]),
    .ring_out       (engine_ring[3]),
    .ring_out_valid (engine_ring_valid[3])
  );

  // The flow stitches the top's own chains 64 to 79.
  assign scan_out[79:64] = '0;

  // ----------------------------------------------------------------
  // Return stations
  // ----------------------------------------------------------------

  bfd_return_merge u_return_middle (
    .clk         (clk),
    .rst_n       (core_middle_rst_n),
    .test_mode   (test_mode),
    .in_valid    (station_valid),
    .in_last     (station_last),
    .in_data     (station_data),
    .in_done     (station_done),
    .in_failed   (station_failed),
    .in_release  (station_release),
    .out_valid   (merge_valid),
    .out_last    (merge_last),
    .out_data    (merge_data),
    .out_status  (merge_status),
    .out_done    (merge_done),
    .out_failed  (merge_failed),
    .out_release (merge_release)
  );

  bfd_return_station u_return_south (
    .clk         (clk),
    .rst_n       (core_south_rst_n),
    .test_mode   (test_mode),
    .in_valid    (merge_valid),
    .in_last     (merge_last),
    .in_data     (merge_data),
    .in_status   (merge_status),
    .in_done     (merge_done),
    .in_failed   (merge_failed),
    .in_release  (merge_release),
    .out_valid   (return_valid),
    .out_last    (return_last),
    .out_data    (return_data),
    .out_status  (return_status),
    .out_done    (return_done),
    .out_failed  (return_failed),
    .out_release (return_release)
  );

  // ----------------------------------------------------------------
  // Return and egress
  // ----------------------------------------------------------------

  bfd_return u_return (
    .clk           (clk),
    .rst_n         (core_south_rst_n),
    .hold_n        (core_hold_n),
    .test_mode     (test_mode),
    .tag_push      (tag_push),
    .tag_engine    (tag_engine),
    .tag_full      (tag_full),
    .beat_valid    (return_valid),
    .beat_last     (return_last),
    .beat_data     (return_data),
    .engine_done   (return_done),
    .engine_failed (return_failed),
    .credit        (south_credit),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last)
  );

  // ----------------------------------------------------------------
  // Statistics
  // ----------------------------------------------------------------

  assign status_sent = out_valid & out_ready & out_last;

  bfd_statistics u_statistics (
    .clk                  (clk),
    .rst_n                (core_south_rst_n),
    .test_mode            (test_mode),
    .codeword_started     (codeword_started),
    .framing_error        (framing_error),
    .status_sent          (status_sent),
    .status_beat          (out_data),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot             (snapshot)
  );

  // ----------------------------------------------------------------
  // Ring master
  // ----------------------------------------------------------------

  // Node 0 sees the core as ready once the south reset stage, which
  // is a flop, has released the top's logic.
  bfd_ring_master u_ring_master (
    .ring_clk             (ring_clk),
    .rst_n                (ring_top_rst_n),
    .hold_n               (ring_hold_n),
    .ring_in              (ring_in),
    .ring_in_valid        (ring_in_valid),
    .node_out             (node_ring),
    .node_out_valid       (node_ring_valid),
    .chain_in             (engine_ring[3]),
    .chain_in_valid       (engine_ring_valid[3]),
    .ring_out             (ring_out),
    .ring_out_valid       (ring_out_valid),
    .core_ready           (core_south_rst_n),
    .write_request        (write_request),
    .write_select         (write_select),
    .write_data           (write_data),
    .write_acknowledge    (write_acknowledge),
    .config_value         (config_value),
    .config_generation    (config_generation),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot             (snapshot)
  );

endmodule
