module txbf_beam_multiply (
  input  logic signed [16:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic [33:0]        sum,
  output logic [33:0]        carry
);

  // minus the sign weights 2^17 + 2^19 + ... + 2^31 of the eight rows, mod 2^34
  localparam logic [33:0] SIGN_WEIGHTS = 34'h3_5556_0000;

  logic [16:0]      digits;
  logic [8:0][33:0] rows;
  logic [1:0][33:0] level1a;
  logic [1:0][33:0] level1b;
  logic [1:0][33:0] level1c;
  logic [1:0][33:0] level2a;
  logic [1:0][33:0] level2b;
  logic [1:0][33:0] level3;
  logic [1:0][33:0] level4;

  function automatic logic [1:0][33:0] compress(input logic [33:0] first, input logic [33:0] second, input logic [33:0] third);
    logic [1:0][33:0] result;
    result[0] = first ^ second ^ third;
    result[1] = {(first[32:0] & second[32:0]) | (first[32:0] & third[32:0]) | (second[32:0] & third[32:0]), 1'b0};
    return result;
  endfunction

  // Radix-4 Booth rows. Each row has its sign bit inverted in place of a sign
  // extension, and the last row holds the negation bits and the sign weights.
  assign digits = {multiplier, 1'b0};

  always_comb begin
    rows[8] = SIGN_WEIGHTS;
    for (int j = 0; j < 8; j++) begin
      logic        one;
      logic        two;
      logic        negative;
      logic [17:0] selected;
      one = digits[2*j+1] ^ digits[2*j];
      two = (digits[2*j+2] && !digits[2*j+1] && !digits[2*j]) || (!digits[2*j+2] && digits[2*j+1] && digits[2*j]);
      negative = digits[2*j+2];
      selected = ({18{one}} & {multiplicand[16], multiplicand}) | ({18{two}} & {multiplicand, 1'b0});
      selected = selected ^ {18{negative}};
      rows[j] = 34'({!selected[17], selected[16:0]}) << (2 * j);
      rows[8][2*j] = negative;
    end
  end

  // carry-save tree, nine rows to two
  assign level1a = compress(rows[0], rows[1], rows[2]);
  assign level1b = compress(rows[3], rows[4], rows[5]);
  assign level1c = compress(rows[6], rows[7], rows[8]);
  assign level2a = compress(level1a[0], level1a[1], level1b[0]);
  assign level2b = compress(level1b[1], level1c[0], level1c[1]);
  assign level3 = compress(level2a[0], level2a[1], level2b[0]);
  assign level4 = compress(level3[0], level3[1], level2b[1]);

  assign sum = level4[0];
  assign carry = level4[1];

endmodule
