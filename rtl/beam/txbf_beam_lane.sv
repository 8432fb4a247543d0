module txbf_beam_lane (
  input  logic               core_clk,
  input  logic [9:0]         phase,
  input  logic signed [15:0] yi,
  input  logic signed [15:0] yq,
  input  logic signed [16:0] ysum,
  output logic [31:0]        sample
);

  logic [14:0]        sine;
  logic [14:0]        cosine;
  logic [14:0]        sine_q;
  logic [14:0]        cosine_q;
  logic [1:0]         quadrant;
  logic signed [15:0] c_magnitude;
  logic signed [15:0] s_magnitude;
  logic signed [15:0] c_negated;
  logic signed [15:0] s_negated;
  logic signed [15:0] c_next;
  logic signed [15:0] minus_c_next;
  logic signed [15:0] s_next;
  logic signed [15:0] minus_s_next;
  logic signed [15:0] c;
  logic signed [16:0] s_minus_c;
  logic signed [16:0] minus_c_minus_s;
  logic [33:0]        k1_sum_next;
  logic [33:0]        k1_carry_next;
  logic [33:0]        k2_sum_next;
  logic [33:0]        k2_carry_next;
  logic [33:0]        k3_sum_next;
  logic [33:0]        k3_carry_next;
  logic [33:0]        k1_sum;
  logic [33:0]        k1_carry;
  logic [33:0]        k2_sum;
  logic [33:0]        k2_carry;
  logic [33:0]        k3_sum;
  logic [33:0]        k3_carry;
  logic [1:0][33:0]   zi_level1;
  logic [1:0][33:0]   zi_level2;
  logic [1:0][33:0]   zq_level1;
  logic [1:0][33:0]   zq_level2;
  logic [19:0]        zi_upper;
  logic [19:0]        zq_upper;
  logic signed [18:0] zi_rounded;
  logic signed [18:0] zq_rounded;

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767)
      return 16'sd32767;
    if (value < -19'sd32768)
      return -16'sd32768;
    return value[15:0];
  endfunction

  function automatic logic [1:0][33:0] carry_save(input logic [33:0] first, input logic [33:0] second, input logic [33:0] third);
    logic [1:0][33:0] result;
    result[0] = first ^ second ^ third;
    result[1] = {(first[32:0] & second[32:0]) | (first[32:0] & third[32:0]) | (second[32:0] & third[32:0]), 1'b0};
    return result;
  endfunction

  // phasor lookup
  txbf_beam_sine u_sine (
    .index  (phase[7:0]),
    .sine   (sine),
    .cosine (cosine)
  );

  always_ff @(posedge core_clk) begin
    sine_q <= sine;
    cosine_q <= cosine;
    quadrant <= phase[9:8];
  end

  // cosine and sine by quadrant, and the pre-adds
  assign c_magnitude = quadrant[0] ? {1'b0, sine_q} : {1'b0, cosine_q};
  assign s_magnitude = quadrant[0] ? {1'b0, cosine_q} : {1'b0, sine_q};
  assign c_negated = -c_magnitude;
  assign s_negated = -s_magnitude;
  assign c_next = (quadrant[1] ^ quadrant[0]) ? c_negated : c_magnitude;
  assign minus_c_next = (quadrant[1] ^ quadrant[0]) ? c_magnitude : c_negated;
  assign s_next = quadrant[1] ? s_negated : s_magnitude;
  assign minus_s_next = quadrant[1] ? s_magnitude : s_negated;

  // k3 is taken with -(c + s), so that zi = k1 + k3 like zq = k1 + k2
  always_ff @(posedge core_clk) begin
    c <= c_next;
    s_minus_c <= 17'(s_next) + 17'(minus_c_next);
    minus_c_minus_s <= 17'(minus_c_next) + 17'(minus_s_next);
  end

  // products in carry-save form
  txbf_beam_multiply u_k1 (
    .multiplicand (ysum),
    .multiplier   (c),
    .sum          (k1_sum_next),
    .carry        (k1_carry_next)
  );

  txbf_beam_multiply u_k2 (
    .multiplicand (s_minus_c),
    .multiplier   (yi),
    .sum          (k2_sum_next),
    .carry        (k2_carry_next)
  );

  txbf_beam_multiply u_k3 (
    .multiplicand (minus_c_minus_s),
    .multiplier   (yq),
    .sum          (k3_sum_next),
    .carry        (k3_carry_next)
  );

  always_ff @(posedge core_clk) begin
    k1_sum <= k1_sum_next;
    k1_carry <= k1_carry_next;
    k2_sum <= k2_sum_next;
    k2_carry <= k2_carry_next;
    k3_sum <= k3_sum_next;
    k3_carry <= k3_carry_next;
  end

  // post-adds
  assign zi_level1 = carry_save(k1_sum, k1_carry, k3_sum);
  assign zi_level2 = carry_save(zi_level1[0], zi_level1[1], k3_carry);
  assign zq_level1 = carry_save(k1_sum, k1_carry, k2_sum);
  assign zq_level2 = carry_save(zq_level1[0], zq_level1[1], k2_carry);

  always_ff @(posedge core_clk) begin
    zi_upper <= 20'((zi_level2[0] + zi_level2[1]) >> 14);
    zq_upper <= 20'((zq_level2[0] + zq_level2[1]) >> 14);
  end

  // (z + 2^14) >>> 15 taken as ((z >>> 14) + 1) >>> 1, then saturation
  assign zi_rounded = 19'((zi_upper + 20'd1) >> 1);
  assign zq_rounded = 19'((zq_upper + 20'd1) >> 1);

  always_ff @(posedge core_clk) begin
    sample <= {saturate(zq_rounded), saturate(zi_rounded)};
  end

endmodule
