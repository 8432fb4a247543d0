module txbf_combine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [255:0] beam0_data,
  input  logic [255:0] beam1_data,
  input  logic [255:0] beam2_data,
  input  logic [255:0] beam3_data,
  output logic         out_valid,
  output logic         out_first,
  output logic [255:0] out_data
);

  logic        band_valid;
  logic        band_first;
  logic [16:0] north [16];
  logic [16:0] south [16];

  // north and south bands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_valid <= 1'b0;
      band_first <= 1'b0;
    end else begin
      band_valid <= beat_valid;
      band_first <= beat_first;
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_band
    always_ff @(posedge clk) begin
      north[c] <= 17'(signed'(beam0_data[16*c +: 16])) + 17'(signed'(beam1_data[16*c +: 16]));
      south[c] <= 17'(signed'(beam2_data[16*c +: 16])) + 17'(signed'(beam3_data[16*c +: 16]));
    end
  end

  // final sum and rounding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= band_valid;
      out_first <= band_first;
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_sum
    always_ff @(posedge clk) begin
      out_data[16*c +: 16] <= 16'((18'(signed'(north[c])) + 18'(signed'(south[c])) + 18'sd2) >>> 2);
    end
  end

endmodule
