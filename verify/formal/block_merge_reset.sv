// Block merge against its reset mutant
module block_merge_reset (
  input  logic             clk,
  input  logic             rst_in,
  input  logic             in_valid,
  input  logic [7:0][20:0] in_word,
  input  logic             in_end,
  input  logic             in_first,
  input  logic [2:0]       in_line,
  input  logic [3:0]       in_count
);

  // Reset in the first cycle, free after it
  logic started = 1'b0;
  logic rst;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst = !started | rst_in;

  // Both designs on the same inputs
  typedef struct packed {
    logic             group_valid;
    logic [7:0][20:0] group_word;
    logic [3:0]       group_count;
    logic             group_last;
    logic             group_fail;
    logic [2:0]       group_line;
    logic             pass_first;
    logic [2:0]       next_line;
  } outputs_t;

  outputs_t base;
  outputs_t mutant;

  block_merge u_base (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .in_valid(in_valid), .in_word(in_word), .in_end(in_end), .in_first(in_first),
    .in_line(in_line), .in_count(in_count),
    .group_valid(base.group_valid), .group_word(base.group_word), .group_count(base.group_count),
    .group_last(base.group_last), .group_fail(base.group_fail), .group_line(base.group_line),
    .pass_first(base.pass_first), .next_line(base.next_line)
  );

  block_merge_mutant u_mutant (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .in_valid(in_valid), .in_word(in_word), .in_end(in_end), .in_first(in_first),
    .in_line(in_line), .in_count(in_count),
    .group_valid(mutant.group_valid), .group_word(mutant.group_word), .group_count(mutant.group_count),
    .group_last(mutant.group_last), .group_fail(mutant.group_fail), .group_line(mutant.group_line),
    .pass_first(mutant.pass_first), .next_line(mutant.next_line)
  );

  // Every output in every cycle after the first reset
  always_ff @(posedge clk) begin
    if (started) begin
      assert (mutant == base);
    end
  end

  // Show that the mutant's extra valid occurs
  always_ff @(posedge clk) begin
    if (started) begin
      cover (u_mutant.merge_valid & !u_base.merge_valid);
    end
  end

endmodule
