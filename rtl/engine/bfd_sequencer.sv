// ------------------------------------------------------------------
// bfd_sequencer.sv: decoding passes, iteration decisions and status
// ------------------------------------------------------------------

module bfd_sequencer
  import bfd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        start,
  input  logic [CONFIG_WIDTH-1:0]     start_config,

  input  bfd_operation_t              result_operation,
  input  logic [1:0]                  result_group,
  input  logic                        result_undo,
  input  logic [6:0]                  result_flips,
  input  logic [8:0]                  result_weight,

  output bfd_operation_t              issue_operation,
  output logic [COLUMN_WIDTH-1:0]     issue_column,
  output logic                        clear,
  output logic [4:0]                  level_agree,
  output logic [4:0]                  level_reliable,
  output logic [4:0]                  level_unreliable,

  output logic                        idle,
  output logic                        done,
  output logic                        failed,
  output logic [STATUS_WIDTH-1:0]     status
);

  localparam logic [COLUMN_WIDTH-1:0] LAST_COLUMN = COLUMN_WIDTH'(bfd_code_pkg::BLOCK_COLUMNS - 1);

  // Passes after the last column wait for the pipeline to write the
  // syndrome before counting. An iteration's last undo lands five
  // cycles after its read is issued, an init pass's last flip two.
  localparam logic [2:0] DRAIN_INIT      = 3'd0;
  localparam logic [2:0] DRAIN_ITERATION = 3'd3;

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_PASS,
    STEP_DRAIN,
    STEP_COUNT,
    STEP_SETTLE
  } step_t;

  step_t                        step;
  bfd_operation_t               pass;
  logic [2:0]                   timer;
  logic [CONFIG_WIDTH-1:0]      settings;

  logic [ITERATION_WIDTH-1:0]   iteration;
  logic [1:0]                   rollbacks;
  logic [10:0]                  weight_start;
  logic [10:0]                  weight_count;
  logic                         count_complete;
  logic [HALF_WEIGHT_WIDTH-1:0] initial_half_weight;
  logic [FLIPPED_WIDTH-1:0]     iteration_flips;
  logic [FLIPPED_WIDTH-1:0]     kept_flips;
  logic [UNDONE_WIDTH-1:0]      undone_columns;

  // ----------------------------------------------------------------
  // Thresholds and level masks
  // ----------------------------------------------------------------

  logic [2:0]                   threshold_index;
  logic [2:0]                   next_threshold_index;
  logic [THRESHOLD_WIDTH-1:0]   threshold;
  logic [THRESHOLD_WIDTH-1:0]   next_threshold;
  logic [WEIGHT_WIDTH-1:0]      weight_reliable;
  logic [WEIGHT_WIDTH-1:0]      weight_unreliable;
  logic [ITERATION_WIDTH-1:0]   max_iterations;
  logic signed [5:0]            limit_agree;
  logic signed [5:0]            limit_reliable;
  logic signed [5:0]            limit_unreliable;

  // Iteration i uses entry min(i, 8) - 1.
  localparam logic [ITERATION_WIDTH-1:0] LAST_ENTRY = ITERATION_WIDTH'(THRESHOLD_COUNT - 1);

  assign threshold_index      = (iteration > LAST_ENTRY) ? 3'(LAST_ENTRY) : 3'(iteration - 4'd1);
  assign next_threshold_index = (iteration >= LAST_ENTRY) ? 3'(LAST_ENTRY) : 3'(iteration);
  assign threshold            = settings[CONFIG_THRESHOLD_LSB + THRESHOLD_WIDTH * threshold_index +: THRESHOLD_WIDTH];
  assign next_threshold       = settings[CONFIG_THRESHOLD_LSB + THRESHOLD_WIDTH * next_threshold_index +: THRESHOLD_WIDTH];
  assign weight_reliable      = settings[CONFIG_WEIGHT_RELIABLE_LSB +: WEIGHT_WIDTH];
  assign weight_unreliable    = settings[CONFIG_WEIGHT_UNRELIABLE_LSB +: WEIGHT_WIDTH];
  assign max_iterations       = settings[CONFIG_MAX_ITERATIONS_LSB +: ITERATION_WIDTH];

  // A bit flips when u > threshold - weight, u being its count of
  // unsatisfied checks. Level m of a mask allows a flip at u >= m.
  assign limit_agree      = $signed({2'b00, threshold});
  assign limit_reliable   = $signed({2'b00, threshold}) - $signed({3'b000, weight_reliable});
  assign limit_unreliable = $signed({2'b00, threshold}) - $signed({3'b000, weight_unreliable});

  always_ff @(posedge clk) begin
    for (int level = 0; level < 5; level++) begin
      level_agree[level]      <= limit_agree < $signed(6'(level));
      level_reliable[level]   <= limit_reliable < $signed(6'(level));
      level_unreliable[level] <= limit_unreliable < $signed(6'(level));
    end
  end

  // ----------------------------------------------------------------
  // Column results
  // ----------------------------------------------------------------

  logic count_result;

  assign count_result = result_operation == OPERATION_COUNT;

  always_ff @(posedge clk) begin
    if (count_result) begin
      weight_count <= ((result_group == 2'd0) ? 11'd0 : weight_count) + 11'(result_weight);
    end
    count_complete <= count_result && (result_group == 2'd3);
  end

  // An iteration undoes at most 144 columns and a codeword runs at
  // most 15 iterations, so the undone count needs no saturation.
  always_ff @(posedge clk) begin
    if (start && idle) begin
      undone_columns <= '0;
    end else if (result_operation == OPERATION_ITERATE && result_undo) begin
      undone_columns <= undone_columns + UNDONE_WIDTH'(1);
    end
  end

  logic decide;

  always_ff @(posedge clk) begin
    if (decide) begin
      iteration_flips <= '0;
    end else if (result_operation == OPERATION_ITERATE && !result_undo) begin
      iteration_flips <= iteration_flips + FLIPPED_WIDTH'(result_flips);
    end
  end

  // ----------------------------------------------------------------
  // Iteration end decision
  // ----------------------------------------------------------------

  logic                       weight_zero;
  logic                       heavier;
  logic                       last_iteration;
  logic                       repeated_threshold;
  logic                       finish;
  logic                       corrected;
  logic                       replay;
  logic                       keep_flips;
  logic [FLIPPED_WIDTH:0]     flips_sum;
  logic [FLIPPED_WIDTH-1:0]   flips_total;

  assign decide             = (step == STEP_SETTLE) && count_complete;
  assign weight_zero        = weight_count == 11'd0;
  assign heavier            = weight_count > weight_start;
  assign last_iteration     = iteration >= max_iterations;
  assign repeated_threshold = next_threshold == threshold;

  always_comb begin
    finish     = 1'b0;
    corrected  = 1'b0;
    replay     = 1'b0;
    keep_flips = 1'b0;
    if (pass == OPERATION_INIT) begin
      finish    = weight_zero;
      corrected = weight_zero;
    end else if (weight_zero) begin
      finish     = 1'b1;
      corrected  = 1'b1;
      keep_flips = 1'b1;
    end else if (heavier) begin
      replay     = (rollbacks == 2'd0) && !last_iteration && !repeated_threshold;
      finish     = !replay;
      keep_flips = !replay;
    end else begin
      finish     = last_iteration;
      keep_flips = 1'b1;
    end
  end

  // Saturating total of kept flips
  assign flips_sum   = {1'b0, kept_flips} + {1'b0, iteration_flips};
  assign flips_total = flips_sum[FLIPPED_WIDTH] ? '1 : flips_sum[FLIPPED_WIDTH-1:0];

  // ----------------------------------------------------------------
  // Pass control
  // ----------------------------------------------------------------

  assign idle = step == STEP_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step            <= STEP_IDLE;
      issue_operation <= OPERATION_NONE;
      clear           <= 1'b0;
    end else begin
      clear <= start && idle;

      case (step)
        STEP_IDLE: begin
          if (start) begin
            step            <= STEP_PASS;
            issue_operation <= OPERATION_INIT;
          end
        end

        STEP_PASS: begin
          if (issue_column == LAST_COLUMN) begin
            if (pass == OPERATION_REPLAY) begin
              issue_operation <= OPERATION_ITERATE;
            end else begin
              step            <= STEP_DRAIN;
              issue_operation <= OPERATION_NONE;
            end
          end
        end

        STEP_DRAIN: begin
          if (timer == 3'd0) begin
            step            <= STEP_COUNT;
            issue_operation <= OPERATION_COUNT;
          end
        end

        STEP_COUNT: begin
          if (issue_column[1:0] == 2'd3) begin
            step            <= STEP_SETTLE;
            issue_operation <= OPERATION_NONE;
          end
        end

        STEP_SETTLE: begin
          if (decide) begin
            if (finish) begin
              step <= STEP_IDLE;
            end else if (replay) begin
              step            <= STEP_PASS;
              issue_operation <= OPERATION_REPLAY;
            end else begin
              step            <= STEP_PASS;
              issue_operation <= OPERATION_ITERATE;
            end
          end
        end

        default: begin
          step            <= STEP_IDLE;
          issue_operation <= OPERATION_NONE;
        end
      endcase
    end
  end

  // Column counter, pass and drain timer
  always_ff @(posedge clk) begin
    case (step)
      STEP_IDLE: begin
        issue_column <= '0;
        pass         <= OPERATION_INIT;
      end

      STEP_PASS: begin
        if (issue_column == LAST_COLUMN) begin
          issue_column <= '0;
          timer        <= (pass == OPERATION_INIT) ? DRAIN_INIT : DRAIN_ITERATION;
          if (pass == OPERATION_REPLAY) begin
            pass <= OPERATION_ITERATE;
          end
        end else begin
          issue_column <= issue_column + COLUMN_WIDTH'(1);
        end
      end

      STEP_DRAIN: begin
        timer <= timer - 3'd1;
      end

      STEP_COUNT: begin
        issue_column <= (issue_column[1:0] == 2'd3) ? '0 : issue_column + COLUMN_WIDTH'(1);
      end

      STEP_SETTLE: begin
        if (decide && replay) begin
          pass <= OPERATION_REPLAY;
        end else if (decide && !finish) begin
          pass <= OPERATION_ITERATE;
        end
      end

      default: begin
        issue_column <= '0;
      end
    endcase
  end

  // ----------------------------------------------------------------
  // Codeword state
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (start && idle) begin
      settings   <= start_config;
      iteration  <= '0;
      rollbacks  <= '0;
      kept_flips <= '0;
    end else if (decide) begin
      if (pass == OPERATION_INIT) begin
        initial_half_weight <= weight_count[10:1];
        weight_start        <= weight_count;
        iteration           <= 4'd1;
      end else begin
        if (heavier) begin
          rollbacks <= rollbacks + 2'd1;
        end else begin
          weight_start <= weight_count;
        end
        if (keep_flips) begin
          kept_flips <= flips_total;
        end
        if (!finish) begin
          iteration <= iteration + 4'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Decode end and status beat
  // ----------------------------------------------------------------

  logic [STATUS_WIDTH-1:0] result;

  always_comb begin
    result                                                = '0;
    result[STATUS_RESULT_BIT]                             = corrected;
    result[STATUS_ITERATIONS_LSB +: ITERATION_WIDTH]      = iteration;
    result[STATUS_ROLLBACKS_LSB +: ROLLBACK_WIDTH]        = {2'b00, rollbacks} + {3'b000, (pass == OPERATION_ITERATE) && heavier};
    result[STATUS_W0_LSB +: HALF_WEIGHT_WIDTH]            = (pass == OPERATION_INIT) ? weight_count[10:1] : initial_half_weight;
    result[STATUS_FINAL_W_LSB +: HALF_WEIGHT_WIDTH]       = weight_count[10:1];
    result[STATUS_FLIPPED_LSB +: FLIPPED_WIDTH]           = keep_flips ? flips_total : kept_flips;
    result[STATUS_UNDONE_LSB +: UNDONE_WIDTH]             = undone_columns;
    result[STATUS_SEQUENCE_LSB +: SEQUENCE_WIDTH]         = settings[CONFIG_SEQUENCE_LSB +: SEQUENCE_WIDTH];
    result[STATUS_GENERATION_BIT]                         = settings[CONFIG_GENERATION_BIT];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done   <= 1'b0;
      failed <= 1'b0;
    end else begin
      done   <= decide && finish;
      failed <= decide && finish && !corrected;
    end
  end

  always_ff @(posedge clk) begin
    if (decide && finish) begin
      status <= result;
    end
  end

endmodule
