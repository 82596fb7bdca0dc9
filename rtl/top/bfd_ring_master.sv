// ------------------------------------------------------------------
// bfd_ring_master.sv: ring node 0, its registers and the exit register
// ------------------------------------------------------------------

module bfd_ring_master
  import bfd_pkg::*;
(
  input  logic                              ring_clk,
  input  logic                              rst_n,
  input  logic                              hold_n,

  // Ring entry and exit
  input  logic [7:0]                        ring_in,
  input  logic                              ring_in_valid,
  output logic [7:0]                        node_out,
  output logic                              node_out_valid,
  input  logic [7:0]                        chain_in,
  input  logic                              chain_in_valid,
  output logic [7:0]                        ring_out,
  output logic                              ring_out_valid,

  // Core domain state
  input  logic                              core_ready,
  output logic                              write_request,
  output logic [1:0]                        write_select,
  output logic [31:0]                       write_data,
  input  logic                              write_acknowledge,
  input  logic [CONFIG_GENERATION_BIT-1:0]  config_value,
  input  logic                              config_generation,
  output logic                              snapshot_request,
  input  logic                              snapshot_acknowledge,
  input  logic [6:0][31:0]                  snapshot
);

  localparam logic [31:0] IDENTITY               = 32'h4246_4401;
  localparam logic [2:0]  LAST_INDEX             = 3'd6;

  localparam logic [7:0]  ADDRESS_ID             = 8'h00;
  localparam logic [7:0]  ADDRESS_THRESHOLDS     = 8'h01;
  localparam logic [7:0]  ADDRESS_MAX_ITERATIONS = 8'h03;
  localparam logic [7:0]  ADDRESS_GENERATION     = 8'h04;
  localparam logic [7:0]  ADDRESS_CODEWORDS_IN   = 8'h08;
  localparam logic [7:0]  ADDRESS_FRAMING_ERRORS = 8'h0E;

  localparam logic [1:0]  RESPONSE_DONE          = 2'd1;
  localparam logic [1:0]  RESPONSE_REFUSED       = 2'd2;
  localparam logic [1:0]  RESPONSE_BAD           = 2'd3;

  // ----------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------

  logic                             core_ready_sync;
  logic                             write_acknowledge_sync;
  logic                             snapshot_acknowledge_sync;

  logic                             framing_q;
  logic                             frame_valid;
  logic                             entry_valid;
  logic [2:0]                       index_q;
  logic                             taken_q;
  logic                             write_q;
  logic [7:0]                       address_q;
  logic [31:0]                      write_value_q;
  logic [31:0]                      read_value_q;
  logic [1:0]                       read_response_q;

  logic                             hop_zero;
  logic [2:0]                       hop_next;
  logic [1:0]                       read_response;
  logic [31:0]                      read_value;
  logic [1:0]                       write_response;
  logic [1:0]                       response;
  logic                             write_decision;
  logic                             write_start;
  logic [7:0]                       node_byte;

  logic [7:0]                       node_out_q;
  logic                             node_out_valid_q;
  logic [7:0]                       ring_out_q;
  logic                             ring_out_valid_q;

  logic                             request_q;
  logic                             release_q;
  logic [1:0]                       request_select_q;
  logic [31:0]                      request_data_q;
  logic                             handshake_idle;
  logic                             config_busy;
  logic                             copy_valid_q;
  logic                             copy_load;
  logic [CONFIG_GENERATION_BIT-1:0] copy_value_q;
  logic                             copy_generation_q;

  logic                             snapshot_request_q;
  logic                             snapshot_load;
  logic                             counters_valid_q;
  logic [6:0][31:0]                 counters_q;

  // ----------------------------------------------------------------
  // Crossings from the core domain
  // ----------------------------------------------------------------

  // The core state is followed through a ring reset, so the copies
  // below stay valid across it.
  bfd_sync u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  bfd_sync u_write_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (write_acknowledge),
    .q     (write_acknowledge_sync)
  );

  bfd_sync u_snapshot_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledge_sync)
  );

  // ----------------------------------------------------------------
  // Register reads
  // ----------------------------------------------------------------

  assign handshake_idle = ~request_q & ~release_q;
  assign config_busy    = ~handshake_idle | write_acknowledge_sync | ~copy_valid_q;

  always_comb begin
    read_value    = '0;
    read_response = RESPONSE_BAD;
    if (ring_in == ADDRESS_ID) begin
      read_response = RESPONSE_DONE;
      read_value    = IDENTITY;
    end else if (ring_in >= ADDRESS_THRESHOLDS && ring_in <= ADDRESS_GENERATION) begin
      read_response = (core_ready_sync && !config_busy) ? RESPONSE_DONE : RESPONSE_REFUSED;
      case (ring_in[2:0])
        3'd1:    read_value = copy_value_q[31:0];
        3'd2:    read_value = {25'd0, copy_value_q[37:35], 1'b0, copy_value_q[34:32]};
        3'd3:    read_value = {28'd0, copy_value_q[41:38]};
        default: read_value = {31'd0, copy_generation_q};
      endcase
    end else if (ring_in >= ADDRESS_CODEWORDS_IN && ring_in <= ADDRESS_FRAMING_ERRORS) begin
      read_response = (core_ready_sync && counters_valid_q) ? RESPONSE_DONE : RESPONSE_REFUSED;
      read_value    = counters_q[ring_in[2:0]];
    end
    if (read_response != RESPONSE_DONE) begin
      read_value = '0;
    end
  end

  // ----------------------------------------------------------------
  // Register writes
  // ----------------------------------------------------------------

  // A malformed write is bad whatever the state, so the host can tell
  // it from one that is only refused for now.
  always_comb begin
    write_response = RESPONSE_BAD;
    if (address_q >= ADDRESS_THRESHOLDS && address_q <= ADDRESS_MAX_ITERATIONS) begin
      if (address_q == ADDRESS_MAX_ITERATIONS && write_value_q[3:0] == 4'd0) begin
        write_response = RESPONSE_BAD;
      end else if (!core_ready_sync || config_busy) begin
        write_response = RESPONSE_REFUSED;
      end else begin
        write_response = RESPONSE_DONE;
      end
    end
  end

  // request_q alone takes the asynchronous hold into a write. A fall at
  // the decision edge reaches each flop on its own path delay, so the
  // select, the value and the copy's valid flag follow request_q rather
  // than the hold, and a write is taken or dropped whole.
  assign response       = write_q ? write_response : read_response_q;
  assign write_decision = frame_valid & (index_q == LAST_INDEX) & taken_q & write_q
                        & (write_response == RESPONSE_DONE);
  assign write_start    = write_decision & hold_n;

  // ----------------------------------------------------------------
  // Frame handling
  // ----------------------------------------------------------------

  assign hop_zero = ring_in[6:4] == 3'd0;
  assign hop_next = ring_in[6:4] - 3'd1;

  always_comb begin
    node_byte = ring_in;
    if (index_q == 3'd0) begin
      node_byte = {ring_in[7], hop_next, ring_in[3:0]};
    end else if (index_q == LAST_INDEX) begin
      if (taken_q) begin
        node_byte = {6'd0, response};
      end
    end else if (index_q >= 3'd2 && taken_q && !write_q) begin
      case (index_q)
        3'd2:    node_byte = read_value_q[7:0];
        3'd3:    node_byte = read_value_q[15:8];
        3'd4:    node_byte = read_value_q[23:16];
        default: node_byte = read_value_q[31:24];
      endcase
    end
  end

  // After a ring reset the node waits for a cycle without valid before
  // it takes or passes a byte, so that the tail of a frame cut by the
  // reset is never read as a command. The synchronizer output closes
  // the entry at the first edge with the pin low, one edge ahead of the
  // reset stage, so a write whose response byte lands there is dropped.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      framing_q <= 1'b0;
    end else if (!ring_in_valid) begin
      framing_q <= 1'b1;
    end
  end

  assign frame_valid = ring_in_valid & framing_q;
  assign entry_valid = frame_valid & hold_n;

  // A cycle without valid cuts the frame: the index starts over and
  // the write, which acts only on the last byte, never happens.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      index_q <= '0;
      taken_q <= 1'b0;
      write_q <= 1'b0;
    end else if (!entry_valid) begin
      index_q <= '0;
    end else begin
      index_q <= (index_q == LAST_INDEX) ? 3'd0 : index_q + 3'd1;
      if (index_q == 3'd0) begin
        taken_q <= hop_zero;
        write_q <= ring_in[7];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (entry_valid && index_q == 3'd1) begin
      address_q       <= ring_in;
      read_value_q    <= read_value;
      read_response_q <= read_response;
    end
    if (entry_valid && index_q >= 3'd2 && index_q != LAST_INDEX) begin
      write_value_q <= {ring_in, write_value_q[31:8]};
    end
  end

  // ----------------------------------------------------------------
  // Node and exit registers
  // ----------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!rst_n || !hold_n) begin
      node_out_valid_q <= 1'b0;
      ring_out_valid_q <= 1'b0;
    end else begin
      node_out_valid_q <= entry_valid;
      ring_out_valid_q <= chain_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    node_out_q <= node_byte;
    ring_out_q <= chain_in;
  end

  assign node_out       = node_out_q;
  assign node_out_valid = node_out_valid_q;
  assign ring_out       = ring_out_q;
  assign ring_out_valid = ring_out_valid_q;

  // ----------------------------------------------------------------
  // Configuration write handshake
  // ----------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      release_q <= 1'b0;
    end else if (request_q) begin
      request_q <= ~write_acknowledge_sync;
      release_q <= write_acknowledge_sync;
    end else if (release_q) begin
      release_q <= write_acknowledge_sync;
    end else begin
      request_q <= write_start;
    end
  end

  // Loaded at every decision, also one dropped by the hold, while the
  // handshake is idle and the core ignores them
  always_ff @(posedge ring_clk) begin
    if (write_decision) begin
      request_select_q <= address_q[1:0];
      request_data_q   <= write_value_q;
    end
  end

  assign write_request = request_q;
  assign write_select  = request_select_q;
  assign write_data    = request_data_q;

  // ----------------------------------------------------------------
  // Configuration copy
  // ----------------------------------------------------------------

  // The copy and its valid flag are cleared by a core reset, seen
  // through the synchronizer, and by each write request, but not by a
  // ring reset: the core values stay as they were, so node 0 can serve
  // them from the first frame after a ring reset alone. The core bus is
  // copied only once the handshake is idle, when it cannot change. The
  // flag drops one edge after the request rises, while the busy request
  // already refuses every access to the copy.
  assign copy_load = ~copy_valid_q & handshake_idle & ~write_acknowledge_sync & core_ready_sync;

  always_ff @(posedge ring_clk) begin
    copy_valid_q <= core_ready_sync & ~request_q & (copy_valid_q | copy_load);
    if (copy_load) begin
      copy_value_q      <= config_value;
      copy_generation_q <= config_generation;
    end
  end

  // ----------------------------------------------------------------
  // Counter copy
  // ----------------------------------------------------------------

  // Requests run continuously; each acknowledge marks a stable core
  // snapshot, which is copied in that cycle.
  assign snapshot_load = snapshot_request_q & snapshot_acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      snapshot_request_q <= 1'b0;
    end else begin
      snapshot_request_q <= ~snapshot_acknowledge_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    counters_valid_q <= core_ready_sync & (counters_valid_q | snapshot_load);
    if (snapshot_load) begin
      counters_q <= snapshot;
    end
  end

  assign snapshot_request = snapshot_request_q;

endmodule
