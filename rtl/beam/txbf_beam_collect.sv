module txbf_beam_collect (
  input  logic             core_clk,
  input  logic             half_clk,
  input  logic             rst_n,
  input  logic [1:0]       div_phase,
  input  logic             beat_valid,
  input  logic             beat_first,
  input  logic [3:0][31:0] lane_sample,
  output logic             out_valid,
  output logic             out_first,
  output logic [255:0]     out_data
);

  logic [3:0][31:0] even_sample;
  logic [7:0][31:0] pair;
  logic             second_half;

  // even/odd split
  // The even core cycle's results wait one cycle in even_sample, and both
  // cycles' results are taken into pair at the edge between two half_clk
  // edges. pair and second_half change only there, so the half_clk register
  // never reads a core register on the edge that changes it.
  always_ff @(posedge core_clk) begin
    even_sample <= lane_sample;
  end

  always_ff @(posedge core_clk) begin
    if (div_phase[0]) begin
      pair <= {lane_sample, even_sample};
      second_half <= (div_phase == 2'd1);
    end
  end

  always_ff @(posedge half_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= beat_valid;
      out_first <= beat_first && !second_half;
      out_data <= beat_valid ? pair : '0;
    end
  end

endmodule
