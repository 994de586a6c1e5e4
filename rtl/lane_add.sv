// Kogge-Stone parallel-prefix adder with carry in and carry out
module lane_add #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             cin,
  output logic [WIDTH-1:0] sum,
  output logic             cout
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] prop;
  logic [WIDTH-1:0] gen [LEVELS+1];
  logic [WIDTH-1:0] grp [LEVELS+1];
  logic [WIDTH-1:0] carry;

  // bit generate and propagate, carry in folded into bit 0
  assign prop = a ^ b;
  assign gen[0] = (a & b) | {{(WIDTH-1){1'b0}}, prop[0] & cin};
  assign grp[0] = prop;

  // prefix levels
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << l)) begin : g_merge
        assign gen[l+1][i] = gen[l][i] | (grp[l][i] & gen[l][i-(1<<l)]);
        assign grp[l+1][i] = grp[l][i] & grp[l][i-(1<<l)];
      end else begin : g_pass
        assign gen[l+1][i] = gen[l][i];
        assign grp[l+1][i] = grp[l][i];
      end
    end
  end

  assign carry = {gen[LEVELS][WIDTH-2:0], cin};
  assign sum = prop ^ carry;
  assign cout = gen[LEVELS][WIDTH-1];

endmodule
