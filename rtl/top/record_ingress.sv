// Record ingress
module record_ingress #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sync_rst_n,
  input  logic               core_busy,
  input  logic               scan_en,
  input  logic               rec_valid,
  output logic               rec_ready,
  input  logic [127:0]       rec_data,
  input  logic [LANES-1:0]   credit_return,
  output logic [1:0]         record_valid,
  output logic [2*LANES-1:0] record_hit,
  output logic [121:0]       record_data,
  input  logic               absent_clear,
  output logic [15:0]        absent_drops
);

  localparam logic [1:0] KIND_EMPTY = 2'd3;
  localparam logic [4:0] FIFO_DEPTH = 5'd16;

  logic                       ready;
  logic                       take;
  logic                       move;
  logic                       pop;
  logic [1:0][LANES-1:0]      port_hit;
  logic [1:0]                 port_absent;
  logic [121:0]               port_data;
  logic                       main_valid;
  logic [121:0]               main_data;
  logic [1:0][LANES-1:0]      main_hit;
  logic [1:0]                 main_absent;
  logic                       main_clk;
  logic                       spare_valid;
  logic [121:0]               spare_data;
  logic [1:0][LANES-1:0]      spare_hit;
  logic [1:0]                 spare_absent;
  logic                       spare_clk;
  logic [LANES-1:0]           needs_one;
  logic [LANES-1:0]           needs_two;
  logic [LANES-1:0]           credit_low;
  logic [LANES-1:0]           credit_empty;
  logic [LANES-1:0]           credit_short;
  logic [LANES-1:0][1:0]      spend;
  logic [LANES-1:0][4:0]      credit_count;
  logic [1:0]                 absent_event;
  logic [16:0]                absent_sum;

  // decode the lanes of both records at the port
  // The decode is stored with the beat so that the credit check starts from flops.
  for (genvar slot = 0; slot < 2; slot++) begin : g_decode
    logic [1:0] kind;
    logic [2:0] lane;

    assign kind = rec_data[64*slot+60 -: 2];
    assign lane = rec_data[64*slot+63 -: 3];
    assign port_absent[slot] = kind != KIND_EMPTY && 32'(lane) >= LANES;

    for (genvar index = 0; index < LANES; index++) begin : g_lane
      assign port_hit[slot][index] = kind != KIND_EMPTY && lane == 3'(index);
    end
  end

  // keep both records without their lane fields
  assign port_data = {rec_data[124:64], rec_data[60:0]};

  // take beats into a two-entry skid
  assign take = rec_valid && rec_ready;
  assign move = !main_valid || pop;

  clock_gate u_main_gate (
    .clk(clk),
    .enable((move && (spare_valid || take)) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (spare_valid) begin
      main_data <= spare_data;
      main_hit <= spare_hit;
      main_absent <= spare_absent;
    end
    else begin
      main_data <= port_data;
      main_hit <= port_hit;
      main_absent <= port_absent;
    end
  end

  clock_gate u_spare_gate (
    .clk(clk),
    .enable((take && !move) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= port_data;
    spare_hit <= port_hit;
    spare_absent <= port_absent;
  end

  // track the skid, ready only once every lane is up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b0;
    end
    else begin
      if (move) begin
        main_valid <= spare_valid || take;
      end
      spare_valid <= !move && (spare_valid || take);
      ready <= !core_busy && (move || !(spare_valid || take));
    end
  end

  // close the port with the synchronized reset
  // The skid clears only when the stretched reset acts, a cycle later, so a beat taken in between would be lost.
  assign rec_ready = ready && sync_rst_n;

  // hold the beat while a lane lacks the credits it needs
  assign needs_two = main_hit[0] & main_hit[1];
  assign needs_one = main_hit[0] ^ main_hit[1];

  for (genvar index = 0; index < LANES; index++) begin : g_credit
    assign credit_low[index] = credit_count[index] < 5'd2;
    assign credit_empty[index] = credit_count[index] == 5'd0;
    assign credit_short[index] = (needs_two[index] && credit_low[index]) || (needs_one[index] && credit_empty[index]);

    assign spend[index] = {needs_two[index], needs_one[index]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[index] <= FIFO_DEPTH;
      end
      else if (pop) begin
        credit_count[index] <= credit_count[index] + 5'(credit_return[index]) - 5'(spend[index]);
      end
      else begin
        credit_count[index] <= credit_count[index] + 5'(credit_return[index]);
      end
    end
  end

  assign pop = main_valid && !(|credit_short);

  // send both records east, with the lane each one is for
  assign record_valid[0] = pop && (|main_hit[0]);
  assign record_valid[1] = pop && (|main_hit[1]);
  assign record_hit = {LANES'(main_hit[1] & {LANES{pop}}), LANES'(main_hit[0] & {LANES{pop}})};
  assign record_data = main_data;

  // count records for absent lanes a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      absent_event <= 2'd0;
    end
    else if (pop) begin
      absent_event <= {main_absent[1] && main_absent[0], main_absent[1] ^ main_absent[0]};
    end
    else begin
      absent_event <= 2'd0;
    end
  end

  assign absent_sum = {1'b0, absent_drops} + {15'd0, absent_event};

  always_ff @(posedge clk) begin
    if (!rst_n || absent_clear) begin
      absent_drops <= '0;
    end
    else if (absent_sum[16]) begin
      absent_drops <= '1;
    end
    else begin
      absent_drops <= absent_sum[15:0];
    end
  end

endmodule
