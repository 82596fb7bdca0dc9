// ------------------------------------------------------------------
// bfd_pkg.sv: decoder sizing, configuration and status fields
// ------------------------------------------------------------------

package bfd_pkg;

  // ----------------------------------------------------------------
  // Sizing
  // ----------------------------------------------------------------

  localparam int BITS_PER_CYCLE     = 64;
  localparam int BITS_PER_CYCLE_MIN = 32;
  localparam int BITS_PER_CYCLE_MAX = 64;

  localparam int COLUMN_WIDTH       = 8;
  localparam int CHANNEL_WIDTH      = 128;
  localparam int DECISION_WIDTH     = 64;
  localparam int LOG_WIDTH          = 64;
  localparam int STATUS_WIDTH       = 64;

  // ----------------------------------------------------------------
  // Configuration snapshot (load_config, start_config)
  // ----------------------------------------------------------------

  localparam int CONFIG_WIDTH                  = 51;

  localparam int THRESHOLD_COUNT               = 8;
  localparam int THRESHOLD_WIDTH               = 4;
  localparam int WEIGHT_WIDTH                  = 3;
  localparam int ITERATION_WIDTH               = 4;
  localparam int SEQUENCE_WIDTH                = 8;

  localparam int CONFIG_THRESHOLD_LSB          = 0;
  localparam int CONFIG_WEIGHT_RELIABLE_LSB    = 32;
  localparam int CONFIG_WEIGHT_UNRELIABLE_LSB  = 35;
  localparam int CONFIG_MAX_ITERATIONS_LSB     = 38;
  localparam int CONFIG_GENERATION_BIT         = 42;
  localparam int CONFIG_SEQUENCE_LSB           = 43;

  // ----------------------------------------------------------------
  // Status beat
  // ----------------------------------------------------------------

  localparam int STATUS_RESULT_BIT         = 0;
  localparam int STATUS_ITERATIONS_LSB     = 1;
  localparam int STATUS_ROLLBACKS_LSB      = 5;
  localparam int STATUS_W0_LSB             = 9;
  localparam int STATUS_FINAL_W_LSB        = 19;
  localparam int STATUS_FLIPPED_LSB        = 29;
  localparam int STATUS_UNDONE_LSB         = 43;
  localparam int STATUS_SEQUENCE_LSB       = 55;
  localparam int STATUS_GENERATION_BIT     = 63;

  localparam int ROLLBACK_WIDTH            = 4;
  localparam int HALF_WEIGHT_WIDTH         = 10;
  localparam int FLIPPED_WIDTH             = 14;
  localparam int UNDONE_WIDTH              = 12;

  // ----------------------------------------------------------------
  // Decoder pipeline operations
  // ----------------------------------------------------------------

  typedef enum logic [2:0] {
    OPERATION_NONE    = 3'd0,
    OPERATION_INIT    = 3'd1,
    OPERATION_ITERATE = 3'd2,
    OPERATION_REPLAY  = 3'd3,
    OPERATION_COUNT   = 3'd4
  } bfd_operation_t;

  // One-hot base-4 digits of a circulant shift, as the rotators take it
  function automatic logic [2:0][3:0] rotation_digits(input logic [5:0] shift);
    for (int digit = 0; digit < 3; digit++) begin
      rotation_digits[digit] = 4'b0001 << shift[2*digit +: 2];
    end
  endfunction

endpackage
