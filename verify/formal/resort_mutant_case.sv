// Re-sort against its repeat limit mutant
module resort_mutant_case (
  input logic clk
);

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Recorded case, then idle inputs with the merger ready
  `include "resort_repeat_room_case.svh"

  logic [8:0]  cycle = 9'd0;
  logic        rst;
  logic        in_valid;
  logic        out_ready;
  logic [31:0] in_data;

  always_ff @(posedge clk) begin
    if (cycle != 9'h1ff) begin
      cycle <= cycle + 9'd1;
    end
  end

  always_comb begin
    if (cycle < 9'(CASE_CYCLES)) begin
      {rst, in_valid, out_ready, in_data} = CASE_INPUTS[cycle];
    end
    else begin
      {rst, in_valid, out_ready, in_data} = {1'b0, 1'b0, 1'b1, 32'd0};
    end
    rst = rst | !started;
  end

  // Both designs on the same inputs
  logic [34:0] base;
  logic [34:0] mutant;

  resort u_base (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .in_valid(in_valid), .in_data(in_data), .in_ready(base[34]),
    .out_valid(base[33]), .out_data(base[31:0]), .out_ready(out_ready), .extra_pass(base[32])
  );

  resort_mutant u_mutant (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .in_valid(in_valid), .in_data(in_data), .in_ready(mutant[34]),
    .out_valid(mutant[33]), .out_data(mutant[31:0]), .out_ready(out_ready), .extra_pass(mutant[32])
  );

  // Every output in every cycle after the first reset
  always_ff @(posedge clk) begin
    if (started) begin
      assert (mutant == base);
    end
  end

endmodule
