// Repeat buffer limit of the re-sort
module resort_repeat_room (
  input logic       clk,
  input logic       rst,
  input logic       read_slot,
  input logic       repeat_busy,
  input logic       repeat_loaded,
  input logic [1:0] check_clear,
  input logic [1:0] repeat_reserved
);

  // Read slot in which only the limit holds the repeat reader back
  logic limit_acts;

  assign limit_acts = read_slot & repeat_busy & !repeat_loaded & check_clear[0] & (repeat_reserved == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!limit_acts);
    end
  end

endmodule

bind resort resort_repeat_room u_repeat_room (.*);
