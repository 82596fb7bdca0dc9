// ------------------------------------------------------------------
// bfd_decoder.sv: bit-flipping decoding core of one engine
// ------------------------------------------------------------------

module bfd_decoder
  import bfd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic                        start,
  input  logic [CONFIG_WIDTH-1:0]     start_config,
  output logic                        idle,

  output logic                        channel_read,
  output logic [COLUMN_WIDTH-1:0]     channel_column,
  input  logic [CHANNEL_WIDTH-1:0]    channel_data,

  output logic                        decision_read,
  output logic [COLUMN_WIDTH-1:0]     decision_read_column,
  input  logic [DECISION_WIDTH-1:0]   decision_read_data,
  output logic                        decision_write,
  output logic [COLUMN_WIDTH-1:0]     decision_write_column,
  output logic [DECISION_WIDTH-1:0]   decision_write_data,

  output logic                        log_read,
  output logic                        log_write,
  output logic [COLUMN_WIDTH-1:0]     log_column,
  output logic [LOG_WIDTH-1:0]        log_write_data,
  input  logic [LOG_WIDTH-1:0]        log_read_data,

  output logic                        done,
  output logic                        failed,
  output logic [STATUS_WIDTH-1:0]     status
);

  localparam int Z    = bfd_code_pkg::CIRCULANT;
  localparam int ROWS = bfd_code_pkg::BLOCK_ROWS;

  // Size checks
  if (BITS_PER_CYCLE < BITS_PER_CYCLE_MIN || BITS_PER_CYCLE > BITS_PER_CYCLE_MAX) begin : illegal_size
    $error("BITS_PER_CYCLE is outside its range of 32 to 64");
  end

  // Fewer bits per cycle would need a column split across cycles,
  // which this datapath does not have.
  if (BITS_PER_CYCLE != Z || ROWS != 16) begin : unsupported_size
    $error("bfd_decoder supports only BITS_PER_CYCLE = 64, one block column per cycle");
  end

  // The operation registers of stages R to W2 take no reset. A reset
  // lasts longer than the pipeline while the sequencer issues nothing,
  // so they are flushed before it ends.

  // ----------------------------------------------------------------
  // Stage A: sequencer, column table, memory reads
  // ----------------------------------------------------------------

  bfd_operation_t          issue_operation;
  logic [COLUMN_WIDTH-1:0] issue_column;
  logic                    clear;
  logic [4:0]              level_agree;
  logic [4:0]              level_reliable;
  logic [4:0]              level_unreliable;

  bfd_operation_t          commit_operation;
  logic [COLUMN_WIDTH-1:0] commit_column;
  logic                    commit_undo;
  logic [6:0]              commit_flip_count;
  logic [8:0]              commit_unsatisfied_count;

  bfd_sequencer sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .start_config      (start_config),
    .result_operation  (commit_operation),
    .result_group      (commit_column[1:0]),
    .result_undo       (commit_undo),
    .result_flips      (commit_flip_count),
    .result_weight     (commit_unsatisfied_count),
    .issue_operation   (issue_operation),
    .issue_column      (issue_column),
    .clear             (clear),
    .level_agree       (level_agree),
    .level_reliable    (level_reliable),
    .level_unreliable  (level_unreliable),
    .idle              (idle),
    .done              (done),
    .failed            (failed),
    .status            (status)
  );

  assign channel_read         = (issue_operation == OPERATION_INIT) || (issue_operation == OPERATION_ITERATE);
  assign channel_column       = issue_column;
  assign decision_read        = (issue_operation == OPERATION_ITERATE) || (issue_operation == OPERATION_REPLAY);
  assign decision_read_column = issue_column;
  assign log_read             = issue_operation == OPERATION_REPLAY;

  logic [3:0][3:0] table_rows;
  logic [3:0][5:0] table_shifts;
  logic [3:0][3:0] issue_rows;
  logic [3:0][5:0] issue_shifts;

  bfd_column_table column_table (
    .column (issue_column),
    .rows   (table_rows),
    .shifts (table_shifts)
  );

  // Count g reads rows g, g + 4, g + 8 and g + 12 unrotated, so that
  // slot k only meets rows that it meets in the table.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (issue_operation == OPERATION_COUNT) begin
        issue_rows[slot]   = {2'(slot), issue_column[1:0]};
        issue_shifts[slot] = '0;
      end else begin
        issue_rows[slot]   = table_rows[slot];
        issue_shifts[slot] = table_shifts[slot];
      end
    end
  end

  // Rows that each slot can hold. Select bits outside these sets are
  // constant zero, which removes their gates from the selects.
  function automatic logic [4*ROWS-1:0] slot_rows();
    slot_rows = '0;
    for (int column = 0; column < bfd_code_pkg::BLOCK_COLUMNS; column++) begin
      for (int slot = 0; slot < 4; slot++) begin
        slot_rows[ROWS * slot + int'(bfd_code_pkg::H_ROW[16 * column + 4 * slot +: 4])] = 1'b1;
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      for (int group = 0; group < 4; group++) begin
        slot_rows[ROWS * slot + 4 * slot + group] = 1'b1;
      end
    end
  endfunction

  localparam logic [4*ROWS-1:0] SLOT_ROWS = slot_rows();

  bfd_operation_t               read_operation;
  logic [COLUMN_WIDTH-1:0]      read_column;
  logic [3:0][ROWS-1:0]         read_select;
  logic [3:0][3:0]              read_rows;
  logic [3:0][2:0][3:0]         read_shift_digits;
  logic [3:0][5:0]              read_inverse_shift;

  always_ff @(posedge clk) begin
    read_operation <= issue_operation;
    read_column    <= issue_column;
    read_rows      <= issue_rows;
    for (int slot = 0; slot < 4; slot++) begin
      read_select[slot]        <= (ROWS'(1) << issue_rows[slot]) & SLOT_ROWS[ROWS*slot +: ROWS];
      read_shift_digits[slot]  <= rotation_digits(issue_shifts[slot]);
      read_inverse_shift[slot] <= 6'd0 - issue_shifts[slot];
    end
  end

  // ----------------------------------------------------------------
  // Stage R: row selects, rotators, memory data registered
  // ----------------------------------------------------------------

  logic [ROWS-1:0][Z-1:0]  syndrome;
  logic [3:0][Z-1:0]       read_row_data;
  logic [3:0][Z-1:0]       read_checks;
  logic [3:0][Z-1:0]       read_at_least;

  for (genvar slot = 0; slot < 4; slot++) begin : read_slot
    bfd_row_select #(
      .ROWS  (ROWS),
      .WIDTH (Z)
    ) row_select (
      .rows     (syndrome),
      .select   (read_select[slot]),
      .selected (read_row_data[slot])
    );

    bfd_rotator #(
      .WIDTH (Z)
    ) rotator (
      .data         (read_row_data[slot]),
      .shift_digits (read_shift_digits[slot]),
      .rotated      (read_checks[slot])
    );
  end

  bfd_check_count #(
    .WIDTH (Z)
  ) check_count (
    .checks   (read_checks),
    .at_least (read_at_least)
  );

  // Memory data by operation. A replay loads the log XOR the decision
  // as hard bits, so that the disagreement it scores is the log.
  logic           read_channel;
  logic           read_decision;
  logic           read_log;
  logic [Z-1:0]   read_hard;
  logic [Z-1:0]   read_reliable;
  logic [Z-1:0]   read_decision_bits;

  assign read_channel  = (read_operation == OPERATION_INIT) || (read_operation == OPERATION_ITERATE);
  assign read_decision = (read_operation == OPERATION_ITERATE) || (read_operation == OPERATION_REPLAY);
  assign read_log      = read_operation == OPERATION_REPLAY;

  assign read_hard          = ({Z{read_channel}} & channel_data[Z-1:0])
                            | ({Z{read_log}} & (log_read_data ^ decision_read_data));
  assign read_reliable      = {Z{read_channel}} & channel_data[2*Z-1:Z];
  assign read_decision_bits = {Z{read_decision}} & decision_read_data;

  // Level masks by operation: an init pass or a replay flips exactly
  // the disagreeing bits, a count passes every bit.
  logic [4:0] read_level_agree;
  logic [4:0] read_level_reliable;
  logic [4:0] read_level_unreliable;
  logic       read_writes_syndrome;

  always_comb begin
    case (read_operation)
      OPERATION_ITERATE: begin
        read_level_agree      = level_agree;
        read_level_reliable   = level_reliable;
        read_level_unreliable = level_unreliable;
      end
      OPERATION_INIT,
      OPERATION_REPLAY: begin
        read_level_agree      = 5'b00000;
        read_level_reliable   = 5'b11111;
        read_level_unreliable = 5'b11111;
      end
      OPERATION_COUNT: begin
        read_level_agree      = 5'b11111;
        read_level_reliable   = 5'b11111;
        read_level_unreliable = 5'b11111;
      end
      default: begin
        read_level_agree      = 5'b00000;
        read_level_reliable   = 5'b00000;
        read_level_unreliable = 5'b00000;
      end
    endcase
  end

  assign read_writes_syndrome = read_channel || read_log;

  bfd_operation_t               score_operation;
  logic [COLUMN_WIDTH-1:0]      score_column;
  logic [3:0][ROWS-1:0]         score_select;
  logic [3:0][3:0]              score_rows;
  logic [3:0][5:0]              score_inverse_shift;
  logic [3:0][2:0][3:0]         score_inverse_digits;
  logic [3:0][Z-1:0]            score_at_least;
  logic [Z-1:0]                 score_hard;
  logic [Z-1:0]                 score_reliable;
  logic [Z-1:0]                 score_decision;
  logic [4:0]                   score_level_agree;
  logic [4:0]                   score_level_reliable;
  logic [4:0]                   score_level_unreliable;

  always_ff @(posedge clk) begin
    score_operation        <= read_operation;
    score_column           <= read_column;
    score_rows             <= read_rows;
    score_inverse_shift    <= read_inverse_shift;
    score_at_least         <= read_at_least;
    score_hard             <= read_hard;
    score_reliable         <= read_reliable;
    score_decision         <= read_decision_bits;
    score_level_agree      <= read_level_agree;
    score_level_reliable   <= read_level_reliable;
    score_level_unreliable <= read_level_unreliable;
    for (int slot = 0; slot < 4; slot++) begin
      score_select[slot]         <= read_select[slot] & {ROWS{read_writes_syndrome}};
      score_inverse_digits[slot] <= rotation_digits(read_inverse_shift[slot]);
    end
  end

  // ----------------------------------------------------------------
  // Stage S: score, flip mask, inverse rotators, syndrome write
  // ----------------------------------------------------------------

  logic [Z-1:0]       score_flip;
  logic               score_any_flip;
  logic [3:0][Z-1:0]  score_row_flip;

  bfd_flip_score #(
    .WIDTH (Z)
  ) flip_score (
    .at_least         (score_at_least),
    .hard             (score_hard),
    .reliable         (score_reliable),
    .decision         (score_decision),
    .level_agree      (score_level_agree),
    .level_reliable   (score_level_reliable),
    .level_unreliable (score_level_unreliable),
    .flip             (score_flip)
  );

  assign score_any_flip = |score_flip;

  for (genvar slot = 0; slot < 4; slot++) begin : score_slot
    bfd_rotator #(
      .WIDTH (Z)
    ) inverse_rotator (
      .data         (score_flip),
      .shift_digits (score_inverse_digits[slot]),
      .rotated      (score_row_flip[slot])
    );
  end

  logic [3:0][ROWS-1:0]  commit_undo_select;
  logic [3:0][Z-1:0]     commit_row_undo;

  bfd_syndrome_array #(
    .ROWS  (ROWS),
    .WIDTH (Z)
  ) syndrome_array (
    .clk         (clk),
    .test_mode   (test_mode),
    .clear       (clear),
    .flip_select (score_select),
    .flip_mask   (score_row_flip),
    .flip_any    (score_any_flip),
    .undo_select (commit_undo_select),
    .undo_mask   (commit_row_undo),
    .syndrome    (syndrome)
  );

  // Weight tree inputs: every unsatisfied check of a flipped bit
  bfd_operation_t               first_operation;
  logic [COLUMN_WIDTH-1:0]      first_column;
  logic [3:0][3:0]              first_rows;
  logic [3:0][5:0]              first_inverse_shift;
  logic [Z-1:0]                 first_flip;
  logic [Z-1:0]                 first_decision;
  logic [3:0][Z-1:0]            first_unsatisfied;

  always_ff @(posedge clk) begin
    first_operation     <= score_operation;
    first_column        <= score_column;
    first_rows          <= score_rows;
    first_inverse_shift <= score_inverse_shift;
    first_flip          <= score_flip;
    first_decision      <= score_decision ^ score_flip;
    for (int level = 0; level < 4; level++) begin
      first_unsatisfied[level] <= score_at_least[level] & score_flip;
    end
  end

  // ----------------------------------------------------------------
  // Stages W1 and W2: weight change, commit or undo
  // ----------------------------------------------------------------

  logic [8:0] second_unsatisfied_count;
  logic [6:0] second_flip_count;

  bfd_weight_tree #(
    .INPUTS       (4 * Z),
    .FIRST_LEVELS (5)
  ) unsatisfied_tree (
    .clk   (clk),
    .bits  (first_unsatisfied),
    .total (second_unsatisfied_count)
  );

  bfd_weight_tree #(
    .INPUTS       (Z),
    .FIRST_LEVELS (3)
  ) flip_tree (
    .clk   (clk),
    .bits  (first_flip),
    .total (second_flip_count)
  );

  bfd_operation_t               second_operation;
  logic [COLUMN_WIDTH-1:0]      second_column;
  logic [3:0][3:0]              second_rows;
  logic [3:0][5:0]              second_inverse_shift;
  logic [Z-1:0]                 second_flip;
  logic [Z-1:0]                 second_decision;

  always_ff @(posedge clk) begin
    second_operation     <= first_operation;
    second_column        <= first_column;
    second_rows          <= first_rows;
    second_inverse_shift <= first_inverse_shift;
    second_flip          <= first_flip;
    second_decision      <= first_decision;
  end

  // The weight change 4 * flips - 2 * unsatisfied is positive
  // exactly when twice the flip count exceeds the unsatisfied count.
  logic second_undo;

  assign second_undo = (second_operation == OPERATION_ITERATE)
                    && (9'({second_flip_count, 1'b0}) > second_unsatisfied_count);

  logic [3:0][2:0][3:0] commit_inverse_digits;
  logic [3:0][ROWS-1:0] commit_select;
  logic [Z-1:0]         commit_flip;
  logic [Z-1:0]         commit_decision;

  // The commit operation is reset so that no memory write leaves the
  // decoder after the first edge of a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_operation <= OPERATION_NONE;
    end else begin
      commit_operation <= second_operation;
    end
  end

  always_ff @(posedge clk) begin
    commit_column            <= second_column;
    commit_flip              <= second_flip;
    commit_decision          <= second_decision;
    commit_undo              <= second_undo;
    commit_flip_count        <= second_flip_count;
    commit_unsatisfied_count <= second_unsatisfied_count;
    for (int slot = 0; slot < 4; slot++) begin
      commit_select[slot]         <= (ROWS'(1) << second_rows[slot]) & SLOT_ROWS[ROWS*slot +: ROWS];
      commit_inverse_digits[slot] <= rotation_digits(second_inverse_shift[slot]);
    end
  end

  // ----------------------------------------------------------------
  // Stage C: undo into the syndrome, decision and log writes
  // ----------------------------------------------------------------

  for (genvar slot = 0; slot < 4; slot++) begin : commit_slot
    bfd_rotator #(
      .WIDTH (Z)
    ) undo_rotator (
      .data         (commit_flip),
      .shift_digits (commit_inverse_digits[slot]),
      .rotated      (commit_row_undo[slot])
    );

    assign commit_undo_select[slot] = commit_select[slot] & {ROWS{commit_undo}};
  end

  assign decision_write        = (commit_operation == OPERATION_INIT)
                              || (commit_operation == OPERATION_REPLAY)
                              || ((commit_operation == OPERATION_ITERATE) && !commit_undo);
  assign decision_write_column = commit_column;
  assign decision_write_data   = commit_decision;

  assign log_write      = commit_operation == OPERATION_ITERATE;
  assign log_write_data = commit_flip & {Z{~commit_undo}};
  assign log_column     = log_read ? issue_column : commit_column;

endmodule
