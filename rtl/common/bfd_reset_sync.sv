// ------------------------------------------------------------------
// bfd_reset_sync.sv: reset synchronizer, asynchronous assertion
// ------------------------------------------------------------------

module bfd_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release two edges after the pin
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign sync_rst_n = second_stage;

endmodule
