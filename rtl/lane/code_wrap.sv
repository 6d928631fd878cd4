// Index of a code position after the two samples of a pair, with the code length taken off
// after each sample at which the index is at or above it. Every outcome of the pair is formed
// in parallel and the comparisons pick one, to keep the sum off the select path.
module code_wrap (
  input  logic [13:0] index,
  input  logic [13:0] length,
  input  logic        carry_a,
  input  logic [1:0]  advance,
  output logic        wrap_a,
  output logic        wrap_b,
  output logic [13:0] next
);

  logic signed [15:0] index_less_one;
  logic signed [15:0] index_less_two;
  logic signed [15:0] plus [3];
  logic signed [15:0] less_one [3];
  logic signed [15:0] less_two [3];
  logic signed [15:0] after_a;
  logic signed [15:0] after_pair;
  logic signed [15:0] wrapped_pair;

  // Index plus 0, 1 or 2 chips, less nothing, one length or two
  assign index_less_one = 16'({2'b00, index}) - 16'({2'b00, length});
  assign index_less_two = 16'({2'b00, index}) - 16'({1'b0, length, 1'b0});

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      plus[k]     = 16'({2'b00, index}) + 16'(k);
      less_one[k] = index_less_one + 16'(k);
      less_two[k] = index_less_two + 16'(k);
    end
  end

  assign wrap_a       = !less_one[carry_a][15];
  assign after_a      = wrap_a ? less_two[advance] : less_one[advance];
  assign after_pair   = wrap_a ? less_one[advance] : plus[advance];
  assign wrap_b       = !after_a[15];
  assign wrapped_pair = wrap_b ? after_a : after_pair;
  assign next         = wrapped_pair[13:0];

endmodule
