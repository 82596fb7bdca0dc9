// ------------------------------------------------------------------
// bfd_flip_score.sv: bit scoring and threshold into a flip mask
// ------------------------------------------------------------------

module bfd_flip_score #(
  parameter int WIDTH = 64
) (
  input  logic [3:0][WIDTH-1:0]  at_least,
  input  logic [WIDTH-1:0]       hard,
  input  logic [WIDTH-1:0]       reliable,
  input  logic [WIDTH-1:0]       decision,
  input  logic [4:0]             level_agree,
  input  logic [4:0]             level_reliable,
  input  logic [4:0]             level_unreliable,
  output logic [WIDTH-1:0]       flip
);

  // A level mask has bit m set when m unsatisfied checks are enough
  // to flip, so score > threshold needs no adder here. The sequencer
  // folds the disagreement weights into the three masks.
  logic [WIDTH-1:0] disagree;
  logic [WIDTH-1:0] flip_agree;
  logic [WIDTH-1:0] flip_reliable;
  logic [WIDTH-1:0] flip_unreliable;

  assign disagree = decision ^ hard;

  // Candidate flips per case
  assign flip_agree      = {WIDTH{level_agree[0]}}
                         | ({WIDTH{level_agree[1]}} & at_least[0])
                         | ({WIDTH{level_agree[2]}} & at_least[1])
                         | ({WIDTH{level_agree[3]}} & at_least[2])
                         | ({WIDTH{level_agree[4]}} & at_least[3]);
  assign flip_reliable   = {WIDTH{level_reliable[0]}}
                         | ({WIDTH{level_reliable[1]}} & at_least[0])
                         | ({WIDTH{level_reliable[2]}} & at_least[1])
                         | ({WIDTH{level_reliable[3]}} & at_least[2])
                         | ({WIDTH{level_reliable[4]}} & at_least[3]);
  assign flip_unreliable = {WIDTH{level_unreliable[0]}}
                         | ({WIDTH{level_unreliable[1]}} & at_least[0])
                         | ({WIDTH{level_unreliable[2]}} & at_least[1])
                         | ({WIDTH{level_unreliable[3]}} & at_least[2])
                         | ({WIDTH{level_unreliable[4]}} & at_least[3]);

  // Choice by disagreement and reliability
  assign flip = (disagree & reliable & flip_reliable)
              | (disagree & ~reliable & flip_unreliable)
              | (~disagree & flip_agree);

endmodule
