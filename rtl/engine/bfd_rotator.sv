// ------------------------------------------------------------------
// bfd_rotator.sv: radix-4 barrel rotator with one-hot shift digits
// ------------------------------------------------------------------

module bfd_rotator #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]                   data,
  input  logic [$clog2(WIDTH)/2-1:0][3:0]    shift_digits,
  output logic [WIDTH-1:0]                   rotated
);

  localparam int STAGES = $clog2(WIDTH) / 2;

  // Digit d is one-hot in base 4 and moves the data by its value
  // times 4^d. Bit j of the result is bit (j - shift) mod WIDTH.
  logic [STAGES:0][WIDTH-1:0] partial;

  assign partial[0] = data;

  for (genvar stage = 0; stage < STAGES; stage++) begin : step
    localparam int STEP = 1 << (2 * stage);

    logic [3:0][WIDTH-1:0] moved;

    assign moved[0] = partial[stage];
    for (genvar amount = 1; amount < 4; amount++) begin : candidate
      assign moved[amount] = {partial[stage][WIDTH-amount*STEP-1:0], partial[stage][WIDTH-1:WIDTH-amount*STEP]};
    end

    assign partial[stage + 1] = ({WIDTH{shift_digits[stage][0]}} & moved[0])
                              | ({WIDTH{shift_digits[stage][1]}} & moved[1])
                              | ({WIDTH{shift_digits[stage][2]}} & moved[2])
                              | ({WIDTH{shift_digits[stage][3]}} & moved[3]);
  end

  assign rotated = partial[STAGES];

endmodule
