module txbf_beam_sine (
  input  logic [7:0]  index,
  output logic [14:0] sine,
  output logic [14:0] cosine
);

  // pi in Q60
  localparam logic [127:0] PI = 128'd3622009729038561421;

  // round(32768 * sin(2 * pi * i / 1024)) clamped to 32767, from a Taylor series in Q60
  function automatic logic [14:0] sine_entry(input int entry);
    logic [127:0] angle;
    logic [127:0] square;
    logic [127:0] term;
    logic [127:0] sum;
    logic [127:0] rounded;
    angle = PI * 128'(entry) / 128'd512;
    square = (angle * angle) >> 60;
    term = angle;
    sum = angle;
    for (int k = 1; k <= 12; k++) begin
      term = ((term * square) >> 60) / 128'((2 * k) * (2 * k + 1));
      if (k % 2 == 1)
        sum = sum - term;
      else
        sum = sum + term;
    end
    rounded = (sum * 128'd32768 + (128'd1 << 59)) >> 60;
    if (rounded > 128'd32767)
      return 15'd32767;
    return rounded[14:0];
  endfunction

  function automatic logic [255:0][14:0] quarter_wave(input bit reverse);
    logic [255:0][14:0] entries;
    for (int i = 0; i < 256; i++)
      entries[i] = sine_entry(reverse ? 256 - i : i);
    return entries;
  endfunction

  localparam logic [255:0][14:0] RISING = quarter_wave(1'b0);
  localparam logic [255:0][14:0] FALLING = quarter_wave(1'b1);

  assign sine = RISING[index];
  assign cosine = FALLING[index];

endmodule
