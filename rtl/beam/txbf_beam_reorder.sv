module txbf_beam_reorder (
  input  logic             core_clk,
  input  logic             half_clk,
  input  logic             rst_n,
  input  logic             second_half,
  input  logic             beat_valid,
  input  logic             beat_first,
  input  logic [2:0]       lane_busy,
  input  logic [2:0][3:0]  lane_element,
  input  logic [2:0]       lane_parity,
  input  logic [2:0][31:0] lane_sample,
  output logic             out_valid,
  output logic             out_first,
  output logic [255:0]     out_data
);

  // lane pipeline from the phase register to the sample register
  localparam int STAGES = 5;

  logic [STAGES-1:0][2:0]      busy;
  logic [STAGES-1:0][2:0][3:0] element;
  logic [STAGES-1:0][2:0]      parity;
  logic [1:0][15:0][31:0]      buffer;
  logic                        read_parity;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      busy <= '0;
    else
      busy <= {busy[STAGES-2:0], lane_busy};
  end

  always_ff @(posedge core_clk) begin
    element <= {element[STAGES-2:0], lane_element};
    parity <= {parity[STAGES-2:0], lane_parity};
  end

  // one buffer per subcarrier parity, filled as the lanes deliver
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int n = 0; n < 16; n++) begin
        for (int l = 0; l < 3; l++) begin
          if (busy[STAGES-1][l] && parity[STAGES-1][l] == b[0] && element[STAGES-1][l] == n[3:0])
            buffer[b][n] <= lane_sample[l];
        end
      end
    end
  end

  // Departure at a fixed delay after arrival, in arrival order. With at most
  // three arrivals in any four qtr_clk cycles, each buffer half is complete one
  // core cycle before its half_clk capture and is not rewritten before it.
  always_ff @(posedge half_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_data <= '0;
      read_parity <= 1'b0;
    end else begin
      out_valid <= beat_valid;
      out_first <= beat_first && !second_half;
      if (!beat_valid)
        out_data <= '0;
      else if (second_half)
        out_data <= buffer[read_parity][15:8];
      else
        out_data <= buffer[read_parity][7:0];
      if (beat_valid && second_half)
        read_parity <= !read_parity;
    end
  end

endmodule
