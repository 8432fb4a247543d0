module txbf_beam_input (
  input  logic               qtr_clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_sob,
  input  logic [31:0]        in_data,
  input  logic [23:0]        in_step,
  input  logic [23:0]        in_slope,
  input  logic [15:0]        in_gain,
  output logic               valid,
  output logic               sob,
  output logic [23:0]        step,
  output logic [23:0]        slope,
  output logic signed [15:0] yi,
  output logic signed [15:0] yq,
  output logic signed [16:0] ysum
);

  logic signed [15:0] xi;
  logic signed [15:0] xq;
  logic [15:0]        gain;
  logic [33:0]        product_i_sum;
  logic [33:0]        product_i_carry;
  logic [33:0]        product_q_sum;
  logic [33:0]        product_q_carry;
  logic [1:0][33:0]   rounded_i_next;
  logic [1:0][33:0]   rounded_q_next;
  logic [1:0][33:0]   rounded_i;
  logic [1:0][33:0]   rounded_q;
  logic signed [18:0] scaled_i;
  logic signed [18:0] scaled_q;
  logic signed [15:0] gained_i;
  logic signed [15:0] gained_q;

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

  // capture
  always_ff @(posedge qtr_clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= in_valid;
  end

  always_ff @(posedge qtr_clk) begin
    sob <= in_sob;
    xi <= in_data[15:0];
    xq <= in_data[31:16];
    if (in_valid && in_sob) begin
      step <= in_step;
      slope <= in_slope;
      gain <= in_gain;
    end
  end

  // gain, the products kept in carry-save form with the rounding constant
  txbf_beam_multiply u_gain_i (
    .multiplicand ({1'b0, gain}),
    .multiplier   (xi),
    .sum          (product_i_sum),
    .carry        (product_i_carry)
  );

  txbf_beam_multiply u_gain_q (
    .multiplicand ({1'b0, gain}),
    .multiplier   (xq),
    .sum          (product_q_sum),
    .carry        (product_q_carry)
  );

  assign rounded_i_next = carry_save(product_i_sum, product_i_carry, 34'd8192);
  assign rounded_q_next = carry_save(product_q_sum, product_q_carry, 34'd8192);

  always_ff @(posedge qtr_clk) begin
    rounded_i <= rounded_i_next;
    rounded_q <= rounded_q_next;
  end

  always_ff @(posedge qtr_clk) begin
    scaled_i <= 19'((rounded_i[0] + rounded_i[1]) >> 14);
    scaled_q <= 19'((rounded_q[0] + rounded_q[1]) >> 14);
  end

  // saturation and the pre-add
  assign gained_i = saturate(scaled_i);
  assign gained_q = saturate(scaled_q);

  always_ff @(posedge qtr_clk) begin
    yi <= gained_i;
    yq <= gained_q;
    ysum <= 17'(gained_i) + 17'(gained_q);
  end

endmodule
