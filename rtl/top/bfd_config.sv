// ------------------------------------------------------------------
// bfd_config.sv: decoding configuration registers in the core domain
// ------------------------------------------------------------------

module bfd_config
  import bfd_pkg::*;
  import bfd_code_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  // Write handshake with the ring domain
  input  logic                              write_request,
  input  logic [1:0]                        write_select,
  input  logic [31:0]                       write_data,
  output logic                              write_acknowledge,

  // Current values
  output logic [CONFIG_GENERATION_BIT-1:0]  config_value,
  output logic                              config_generation
);

  localparam logic [1:0] SELECT_THRESHOLDS = 2'd1;
  localparam logic [1:0] SELECT_WEIGHTS    = 2'd2;

  logic                                       register_clk;
  logic                                       request_sync;
  logic                                       acknowledge_q;
  logic                                       apply;

  logic [THRESHOLD_COUNT*THRESHOLD_WIDTH-1:0] thresholds_q;
  logic [WEIGHT_WIDTH-1:0]                    weight_reliable_q;
  logic [WEIGHT_WIDTH-1:0]                    weight_unreliable_q;
  logic [ITERATION_WIDTH-1:0]                 max_iterations_q;
  logic                                       generation_q;

  // ----------------------------------------------------------------
  // Write handshake
  // ----------------------------------------------------------------

  // The synchronizer and the acknowledge keep following the request
  // through a core reset, without applying it, so a write pending when
  // the reset asserts is dropped and its handshake still completes.
  bfd_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (write_request),
    .q     (request_sync)
  );

  assign apply = rst_n & request_sync & ~acknowledge_q;

  always_ff @(posedge clk) begin
    acknowledge_q <= request_sync;
  end

  assign write_acknowledge = acknowledge_q;

  // ----------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------

  bfd_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (apply | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      thresholds_q        <= DEFAULT_THRESHOLDS;
      weight_reliable_q   <= DEFAULT_WEIGHT_RELIABLE;
      weight_unreliable_q <= DEFAULT_WEIGHT_UNRELIABLE;
      max_iterations_q    <= DEFAULT_MAX_ITERATIONS;
      generation_q        <= 1'b0;
    end else begin
      generation_q <= ~generation_q;
      if (write_select == SELECT_THRESHOLDS) begin
        thresholds_q <= write_data;
      end else if (write_select == SELECT_WEIGHTS) begin
        weight_reliable_q   <= write_data[2:0];
        weight_unreliable_q <= write_data[6:4];
      end else begin
        max_iterations_q <= write_data[3:0];
      end
    end
  end

  assign config_value      = {max_iterations_q, weight_unreliable_q, weight_reliable_q, thresholds_q};
  assign config_generation = generation_q;

endmodule
