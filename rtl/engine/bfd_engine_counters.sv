// ------------------------------------------------------------------
// bfd_engine_counters.sv: engine statistics and their copy request
// ------------------------------------------------------------------

module bfd_engine_counters
  import bfd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Codeword end
  input  logic                       codeword_end,
  input  logic                       codeword_failed,
  input  logic [ITERATION_WIDTH-1:0] codeword_iterations,
  input  logic [ROLLBACK_WIDTH-1:0]  codeword_rollbacks,

  // Copy handshake with the ring node
  input  logic                       copy_acknowledge,
  output logic                       copy_request,
  output logic [31:0]                copy_codewords,
  output logic [31:0]                copy_failed,
  output logic [31:0]                copy_iterations,
  output logic [31:0]                copy_rollbacks,

  output logic                       active
);

  logic [31:0] codewords_q;
  logic [31:0] failed_q;
  logic [31:0] iterations_q;
  logic [31:0] rollbacks_q;
  logic        wanted_q;
  logic        request_q;
  logic        acknowledge_sync;
  logic        copy_start;

  // ----------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      codewords_q  <= '0;
      failed_q     <= '0;
      iterations_q <= '0;
      rollbacks_q  <= '0;
    end else if (codeword_end) begin
      codewords_q  <= codewords_q + 1'b1;
      failed_q     <= failed_q + 32'(codeword_failed);
      iterations_q <= iterations_q + 32'(codeword_iterations);
      rollbacks_q  <= rollbacks_q + 32'(codeword_rollbacks);
    end
  end

  // ----------------------------------------------------------------
  // Four-phase copy handshake
  // ----------------------------------------------------------------

  bfd_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (copy_acknowledge),
    .q     (acknowledge_sync)
  );

  // The snapshot stays still from the request until the acknowledge
  // returns low, so the ring side samples settled data. A codeword end
  // during a copy asks for one more copy afterwards.
  assign copy_start = wanted_q && !request_q && !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wanted_q  <= 1'b0;
      request_q <= 1'b0;
    end else begin
      wanted_q  <= codeword_end || (wanted_q && !copy_start);
      request_q <= copy_start || (request_q && !acknowledge_sync);
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_codewords  <= codewords_q;
      copy_failed     <= failed_q;
      copy_iterations <= iterations_q;
      copy_rollbacks  <= rollbacks_q;
    end
  end

  assign copy_request = request_q;
  assign active       = wanted_q || request_q || acknowledge_sync;

endmodule
