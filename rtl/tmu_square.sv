// Square of a two's complement value of magnitude below 2^WIDTH, with half the partial products
module tmu_square #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH:0] value,
  output logic [2*WIDTH-1:0] square
);

  // A negative value v is -(f + 1) with f its low bits inverted, so v*v = f*f + 2f + 1.
  logic sign;
  logic [WIDTH-1:0] folded;
  logic [2*WIDTH-1:0] diagonal;
  logic [2*WIDTH-1:0] correction;

  assign sign = value[WIDTH];
  assign folded = value[WIDTH-1:0] ^ {WIDTH{sign}};
  assign correction = sign ? (2*WIDTH)'({folded, 1'b1}) : '0;

  always_comb begin
    diagonal = '0;
    for (int i = 0; i < WIDTH; i++) begin
      diagonal[2*i] = folded[i];
    end
  end

  // f*f is the diagonal f[i]*4^i plus each cross product f[i]*f[j], i < j, taken twice
  always_comb begin
    square = diagonal + correction;
    for (int i = 0; i < WIDTH - 1; i++) begin
      square = square + (((2*WIDTH)'(folded >> (i + 1)) & {(2*WIDTH){folded[i]}}) << (2*i + 2));
    end
  end

endmodule
