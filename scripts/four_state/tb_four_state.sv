// ------------------------------------------------------------------
// tb_four_state.sv: unknown control outputs of bfd_top after reset
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_four_state;

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------

  localparam int  POWER_UP_CYCLES    = 2;
  localparam int  CORE_RESET_CYCLES  = 32;
  localparam int  RING_RESET_CYCLES  = 8;
  localparam int  CORE_CHECK_DELAY   = 10;
  localparam int  RING_CHECK_DELAY   = 6;
  localparam int  OPEN_LIMIT         = 64;
  localparam int  RETURN_LIMIT       = 4000;
  localparam int  RING_LIMIT         = 40;
  localparam int  IDLE_CYCLES        = 2400;
  localparam int  RUN_LIMIT          = 20000;
  localparam int  CORE_CHECKS_MIN    = 2000;
  localparam int  RING_CHECKS_MIN    = 200;
  localparam int  BEATS              = 144;
  localparam int  CORRECTED_BEATS    = 129;
  localparam int  ERROR_LIMIT        = 10;
  localparam real CLK_HALF           = 0.5;
  localparam real RING_CLK_HALF      = 4.0;
  localparam real RING_CLK_OFFSET    = 0.3;
  localparam real PIN_DELAY          = 0.2;
  localparam logic [31:0] NODE_ID    = 32'h4246_4401;

  // ----------------------------------------------------------------
  // Pins
  // ----------------------------------------------------------------

  logic         clk            = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         rst_n          = 1'b1;
  logic         ring_rst_n     = 1'b1;
  logic         in_valid       = 1'b0;
  logic         in_ready;
  logic [127:0] in_data        = '0;
  logic         in_last        = 1'b0;
  logic         out_valid;
  logic         out_ready      = 1'b1;
  logic [63:0]  out_data;
  logic         out_last;
  logic [7:0]   ring_in        = '0;
  logic         ring_in_valid  = 1'b0;
  logic [7:0]   ring_out;
  logic         ring_out_valid;
  logic         test_mode      = 1'b0;
  logic         scan_en        = 1'b0;
  logic [79:0]  scan_in        = '0;
  logic [79:0]  scan_out;

  bfd_top dut (.*);

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(RING_CLK_OFFSET);
    forever #(RING_CLK_HALF) ring_clk = ~ring_clk;
  end

  // ----------------------------------------------------------------
  // Failure report
  // ----------------------------------------------------------------

  int errors = 0;

  task automatic fault(input string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("FOUR_STATE ERROR at %0.1f ns: %s", $realtime, text);
    end
  endtask

  // ----------------------------------------------------------------
  // Output checks
  // ----------------------------------------------------------------

  logic core_window = 1'b0;
  logic ring_window = 1'b0;
  int   core_checked = 0;
  int   ring_checked = 0;

  // Sample in mid-cycle, where every output flop has settled
  always @(negedge clk) begin
    if (core_window) begin
      core_checked++;
      if ($isunknown(in_ready)) fault($sformatf("in_ready is %b", in_ready));
      if ($isunknown(out_valid)) fault($sformatf("out_valid is %b", out_valid));
      if ($isunknown(out_last)) fault($sformatf("out_last is %b", out_last));
      if ($isunknown(scan_out)) fault($sformatf("scan_out is %h", scan_out));
      if (out_valid === 1'b1 && $isunknown(out_data)) fault($sformatf("out_data is %h while valid", out_data));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_window) begin
      ring_checked++;
      if ($isunknown(ring_out_valid)) fault($sformatf("ring_out_valid is %b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out)) fault($sformatf("ring_out is %h while valid", ring_out));
    end
  end

  // ----------------------------------------------------------------
  // Codeword 0 of the zero case
  // ----------------------------------------------------------------

  logic [127:0] beats [BEATS];
  string        codeword_file;
  logic         codeword_read = 1'b0;

  // Read the first codeword only, one beat per line
  initial begin
    int handle;
    int items;

    for (int beat = 0; beat < BEATS; beat++) begin
      beats[beat] = 'x;
    end
    handle = 0;
    if (!$value$plusargs("codewords=%s", codeword_file)) begin
      fault("no +codewords= file given");
    end else begin
      handle = $fopen(codeword_file, "r");
      if (handle == 0) begin
        fault($sformatf("cannot open %s", codeword_file));
      end
    end
    if (handle != 0) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        items = $fscanf(handle, "%h", beats[beat]);
        if (items != 1 || $isunknown(beats[beat])) begin
          fault($sformatf("beat %0d of %s is missing or unknown", beat, codeword_file));
          break;
        end
      end
      $fclose(handle);
      codeword_read = !$isunknown(beats[BEATS - 1]);
    end
  end

  // ----------------------------------------------------------------
  // Egress count
  // ----------------------------------------------------------------

  int beats_returned = 0;
  int lasts_returned = 0;

  always @(posedge clk) begin
    if (core_window && out_valid === 1'b1 && out_ready === 1'b1) begin
      beats_returned++;
      if (out_last === 1'b1) begin
        lasts_returned++;
        if (beats_returned != CORRECTED_BEATS) begin
          fault($sformatf("out_last on beat %0d, expected beat %0d", beats_returned, CORRECTED_BEATS));
        end
        if (out_data[0] !== 1'b1) begin
          fault($sformatf("status beat %h does not say corrected", out_data));
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Ring bytes out
  // ----------------------------------------------------------------

  logic [7:0] ring_bytes [7];
  int         ring_count = 0;

  always @(posedge ring_clk) begin
    if (ring_window && ring_out_valid === 1'b1) begin
      if (ring_count < 7) begin
        ring_bytes[ring_count] = ring_out;
      end
      ring_count++;
    end
  end

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  event reset_asserted;
  event core_open;
  event ring_open;

  // Every flop starts unknown. Both pins then fall together between
  // clock edges, so the synchronizers assert on the pin as in silicon.
  initial begin
    repeat (POWER_UP_CYCLES) @(posedge clk);
    #(PIN_DELAY);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    -> reset_asserted;
  end

  initial begin
    @(reset_asserted);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(PIN_DELAY) rst_n = 1'b1;
    repeat (CORE_CHECK_DELAY) @(posedge clk);
    #(PIN_DELAY) core_window = 1'b1;
    -> core_open;
  end

  initial begin
    @(reset_asserted);
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #(PIN_DELAY) ring_rst_n = 1'b1;
    repeat (RING_CHECK_DELAY) @(posedge ring_clk);
    #(PIN_DELAY) ring_window = 1'b1;
    -> ring_open;
  end

  // ----------------------------------------------------------------
  // Ingress and egress traffic
  // ----------------------------------------------------------------

  logic core_done = 1'b0;

  initial begin
    int waited;
    int beat;

    @(core_open);
    waited = 0;
    while (in_ready !== 1'b1 && waited < OPEN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (in_ready !== 1'b1) begin
      fault($sformatf("in_ready not high within %0d cycles of the check start", OPEN_LIMIT));
    end else if (codeword_read) begin
      #(PIN_DELAY);
      beat = 0;
      waited = 0;
      while (beat < BEATS && waited < RETURN_LIMIT) begin
        in_valid = 1'b1;
        in_data  = beats[beat];
        in_last  = beat == BEATS - 1;
        @(posedge clk);
        if (in_ready === 1'b1) begin
          beat++;
        end
        waited++;
        #(PIN_DELAY);
      end
      in_valid = 1'b0;
      in_data  = '0;
      in_last  = 1'b0;
      if (beat < BEATS) begin
        fault($sformatf("ingress took %0d of %0d beats", beat, BEATS));
      end

      waited = 0;
      while (lasts_returned == 0 && waited < RETURN_LIMIT) begin
        @(posedge clk);
        waited++;
      end
      if (lasts_returned == 0) begin
        fault($sformatf("no status beat within %0d cycles of the last beat in", RETURN_LIMIT));
      end
    end

    repeat (IDLE_CYCLES) @(posedge clk);
    if (beats_returned != CORRECTED_BEATS || lasts_returned != 1) begin
      fault($sformatf("%0d beats and %0d status beats returned", beats_returned, lasts_returned));
    end
    core_done = 1'b1;
  end

  // ----------------------------------------------------------------
  // Ring traffic: read ID of node 0
  // ----------------------------------------------------------------

  logic       ring_done = 1'b0;

  // Read at hop count 0, address 0, data and response bytes zero
  logic [7:0] frame [7] = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};

  initial begin
    int waited;

    @(ring_open);
    @(posedge ring_clk);
    for (int index = 0; index < 7; index++) begin
      #(PIN_DELAY);
      ring_in_valid = 1'b1;
      ring_in       = frame[index];
      @(posedge ring_clk);
    end
    #(PIN_DELAY);
    ring_in_valid = 1'b0;
    ring_in       = '0;

    waited = 0;
    while (ring_count < 7 && waited < RING_LIMIT) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_count != 7) begin
      fault($sformatf("%0d ring bytes returned, expected 7", ring_count));
    end else if ({ring_bytes[5], ring_bytes[4], ring_bytes[3], ring_bytes[2]} !== NODE_ID
                 || ring_bytes[6] !== 8'h01) begin
      fault($sformatf("ID read returned %h%h%h%h response %h", ring_bytes[5], ring_bytes[4],
                      ring_bytes[3], ring_bytes[2], ring_bytes[6]));
    end
    ring_done = 1'b1;
  end

  // ----------------------------------------------------------------
  // End of run
  // ----------------------------------------------------------------

  initial begin
    fork
      wait (core_done && ring_done);
      repeat (RUN_LIMIT) @(posedge clk);
    join_any
    if (!(core_done && ring_done)) begin
      fault($sformatf("time-out after %0d clk cycles", RUN_LIMIT));
    end
    if (core_checked < CORE_CHECKS_MIN || ring_checked < RING_CHECKS_MIN) begin
      fault($sformatf("only %0d clk and %0d ring_clk cycles checked", core_checked, ring_checked));
    end
    if (errors == 0) begin
      $display("FOUR_STATE PASS clk_cycles %0d ring_clk_cycles %0d beats_out %0d ring_bytes_out %0d",
               core_checked, ring_checked, beats_returned, ring_count);
    end else begin
      $display("FOUR_STATE FAIL errors %0d clk_cycles %0d ring_clk_cycles %0d", errors, core_checked,
               ring_checked);
    end
    $finish;
  end

endmodule
