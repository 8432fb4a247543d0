package txbf_pkg;

  // ramp lanes per beam partition, 4 or 3
  localparam int LANES = 4;

  // core_clk cycles from the qtr_clk edge that takes a subcarrier into a beam
  // partition to the half_clk edge that presents its first beat
  localparam int BEAM_LATENCY = (LANES == 4) ? 20 : 28;

  localparam int ELEMENTS = 16;
  localparam int BEAMS = 4;
  localparam int SUBCARRIERS = 128;

  localparam int SAMPLE_BITS = 32;
  localparam int PHASE_BITS = 24;
  localparam int GAIN_BITS = 16;

  localparam logic [31:0] BLOCK_ID = 32'h5458_4246;

endpackage
