module txbf_sram_256x64 #(
  parameter bit WRITE_HOLD = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        write_slot,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_valid,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data,
  output logic        write_strobe
);

  logic        write_now;
  logic        read_now;
  logic [7:0]  macro_address;
  logic [63:0] macro_data;
  logic [63:0] macro_out;
  logic        read_done;

  // write scheduling
  if (WRITE_HOLD) begin : g_hold
    logic        hold_valid;
    logic [7:0]  hold_address;
    logic [63:0] hold_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid <= 1'b0;
      end else if (write_slot) begin
        hold_valid <= 1'b0;
      end else if (write_valid) begin
        hold_valid <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!write_slot && write_valid) begin
        hold_address <= write_address;
        hold_data <= write_data;
      end
    end

    assign write_now = write_slot && (hold_valid || write_valid);
    assign macro_data = hold_valid ? hold_data : write_data;
    assign macro_address = write_now ? (hold_valid ? hold_address : write_address) : read_address;

    // held write lost to a new one, in functional mode alone
    write_hold_single: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !(hold_valid && write_valid && write_slot));
  end else begin : g_direct
    assign write_now = write_valid;
    assign macro_data = write_data;
    assign macro_address = write_now ? write_address : read_address;
  end

  assign read_now = read_valid && !write_slot && !write_now;
  assign write_strobe = write_now;

  fakeram_256x64 u_macro (
    .rd_out  (macro_out),
    .addr_in (macro_address),
    .we_in   (write_now),
    .wd_in   (macro_data),
    .clk     (clk),
    .ce_in   (write_now || read_now)
  );

  // read capture, one cycle after the macro edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= macro_out;
    end
  end

endmodule
