// Two-entry skid buffer that registers valid, data and ready of a stream port
module fpe_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_open_next,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] main_data_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             accept;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             main_valid_next;
  logic             skid_valid_next;
  logic             main_clock;
  logic             skid_clock;

  // Occupancy
  assign accept = in_valid & in_ready;
  assign main_free = out_ready | ~main_valid_q;
  assign main_load = main_free & (skid_valid_q | accept);
  assign skid_load = ~main_free & accept;
  assign main_valid_next = main_free ? (skid_valid_q | accept) : 1'b1;
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid_q | accept);

  // in_open_next closes the port for the next cycle, so ready stays a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      main_valid_q <= main_valid_next;
      skid_valid_q <= skid_valid_next;
      in_ready <= ~skid_valid_next & in_open_next;
    end
  end

  // Data registers, reset so that the port's flags are never unknown
  fpe_clock_gate u_main_gate (
    .clk_in  (clk),
    .enable  (main_load),
    .scan_en (scan_en),
    .clk_out (main_clock)
  );

  always_ff @(posedge main_clock or negedge rst_n) begin
    if (!rst_n) begin
      main_data_q <= '0;
    end else begin
      main_data_q <= skid_valid_q ? skid_data_q : in_data;
    end
  end

  fpe_clock_gate u_skid_gate (
    .clk_in  (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .clk_out (skid_clock)
  );

  always_ff @(posedge skid_clock or negedge rst_n) begin
    if (!rst_n) begin
      skid_data_q <= '0;
    end else begin
      skid_data_q <= in_data;
    end
  end

  assign out_valid = main_valid_q;
  assign out_data = main_data_q;

endmodule
