// Keyed Toeplitz hash of a flow key into slice and both buckets.
module fle_top_hash (
  input  logic [111:0] key,
  input  logic [128:0] secret,
  output logic [1:0]   slice,
  output logic [7:0]   bucket0,
  output logic [7:0]   bucket1
);

  logic [17:0] hash;

  always_comb begin
    for (int j = 0; j < 18; j++) begin
      hash[j] = ^(key & secret[j +: 112]);
    end
  end

  assign slice   = hash[1:0];
  assign bucket0 = hash[9:2];
  assign bucket1 = hash[17:10];

endmodule
