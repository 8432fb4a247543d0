module txbf_beam_phase (
  input  logic                    core_clk,
  input  logic [1:0]              div_phase,
  input  logic [23:0]             phi,
  input  logic signed [15:0]      yi,
  input  logic signed [15:0]      yq,
  input  logic signed [16:0]      ysum,
  output logic [3:0][9:0]         lane_phase,
  output logic signed [15:0]      lane_yi,
  output logic signed [15:0]      lane_yq,
  output logic signed [16:0]      lane_ysum
);

  logic [23:0]       single;
  logic [23:0]       triple_next;
  logic [23:0]       triple;
  logic [3:0][23:0]  start;
  logic [3:0][23:0]  theta;

  // element phases of lanes 1 and 3 at the first core cycle of a subcarrier
  assign triple_next = phi + {phi[22:0], 1'b0};

  always_ff @(posedge core_clk) begin
    if (div_phase == 2'd3) begin
      single <= phi;
      triple <= triple_next;
    end
  end

  assign start[0] = '0;
  assign start[1] = single;
  assign start[2] = {single[22:0], 1'b0};
  assign start[3] = triple;

  // lane l takes element 4c + l in core cycle c of the subcarrier
  for (genvar l = 0; l < 4; l++) begin : lane
    logic [23:0] advanced;

    assign advanced = theta[l] + {single[21:0], 2'b00};

    always_ff @(posedge core_clk) begin
      if (div_phase == 2'd0)
        theta[l] <= start[l];
      else
        theta[l] <= advanced;
    end

    assign lane_phase[l] = theta[l][23:14];
  end

  // subcarrier for the products, held over its four core cycles
  always_ff @(posedge core_clk) begin
    if (div_phase == 2'd2) begin
      lane_yi <= yi;
      lane_yq <= yq;
      lane_ysum <= ysum;
    end
  end

endmodule
