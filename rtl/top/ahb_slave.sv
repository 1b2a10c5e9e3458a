// AHB-Lite slave
module ahb_slave #(
  parameter int LANES = 8
) (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             scan_en,
  input  logic             hsel,
  input  logic [15:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic             hready,
  input  logic [31:0]      hwdata,
  output logic [31:0]      hrdata,
  output logic             hreadyout,
  output logic             hresp,
  output logic             irq,
  input  logic [LANES-1:0] miss_sticky,
  output logic             start,
  output logic             start_write,
  output logic [3:0]       start_window,
  output logic [9:0]       start_word,
  output logic [31:0]      start_wdata,
  input  logic             idle,
  input  logic             done,
  input  logic [31:0]      response_rdata,
  input  logic             core_in_reset,
  input  logic             core_block
);

  localparam logic [31:0] BLOCK_ID = 32'h45424531;
  localparam logic [3:0]  WINDOW_TOP = 4'd0;
  localparam logic [3:0]  WINDOW_ALL = 4'd15;
  localparam logic [9:0]  WORD_ID = 10'h000;
  localparam logic [9:0]  WORD_LANES = 10'h001;
  localparam logic [9:0]  WORD_IRQ_ENABLE = 10'h002;
  localparam logic [9:0]  WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0]  WORD_STICKY = 10'h010;
  localparam logic [9:0]  WORD_COUNT = 10'h020;
  localparam logic [9:0]  WORD_ABSENT = 10'h030;

  typedef enum logic [2:0] {
    IDLE,
    LOCAL,
    CORE_START,
    CORE_WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t           state;
  logic             transfer;
  logic [3:0]       window;
  logic [9:0]       word;
  logic             size_bad;
  logic             lane_window;
  logic             count_word;
  logic             core_word;
  logic             to_core;
  logic             to_local;
  logic             write_held;
  logic [3:0]       window_held;
  logic [9:0]       word_held;
  logic [LANES-1:0] irq_enable;
  logic [LANES-1:0] sticky_seen;
  logic [31:0]      local_rdata;
  logic             local_load;
  logic             core_load;
  logic             rdata_clk;

  // decode the address phase
  assign transfer = hsel && hready && htrans[1];
  assign window = haddr[15:12];
  assign word = haddr[11:2];
  assign size_bad = hsize != 3'b010 || haddr[1:0] != 2'b00;
  assign lane_window = window != WINDOW_TOP && 32'(window) <= LANES;
  assign count_word = word >= WORD_COUNT && 32'(word) < 32'(WORD_COUNT) + LANES;
  assign core_word = word == WORD_STICKY || word == WORD_ABSENT || count_word;
  assign to_core = lane_window || (window == WINDOW_ALL && hwrite) || (window == WINDOW_TOP && core_word);
  assign to_local = window == WINDOW_TOP && !core_word;

  // keep the address phase
  always_ff @(posedge hclk) begin
    if (transfer && (state == IDLE || state == ERROR_LAST)) begin
      write_held <= hwrite;
      window_held <= window;
      word_held <= word;
    end
  end

  // step the data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
    else begin
      case (state)
        IDLE, ERROR_LAST: begin
          if (transfer && (size_bad || !(to_core || to_local))) begin
            state <= ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end
          else if (transfer && to_local) begin
            state <= LOCAL;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end
          else if (transfer) begin
            state <= CORE_START;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end
          else begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end
        LOCAL: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end
        CORE_START: begin
          if (core_block) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end
          else if (idle) begin
            state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (core_block) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end
          else if (done) begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
          hreadyout <= 1'b1;
        end
        default: begin
          state <= IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
        end
      endcase
    end
  end

  // start a core access once the bridge is free
  // start comes from hclk registers alone. hresetn may fall between edges, and a term of it here could open the
  // request word's clock gate and set the request on different sides of its fall.
  assign start = state == CORE_START && idle && !core_block;
  assign start_write = write_held;
  assign start_window = window_held;
  assign start_word = word_held;
  assign start_wdata = hwdata;

  // write the hclk registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_enable <= '0;
    end
    else if (state == LOCAL && write_held && word_held == WORD_IRQ_ENABLE) begin
      irq_enable <= hwdata[LANES-1:0];
    end
  end

  // synchronize the sticky miss bits
  sync_2ff #(
    .WIDTH(LANES)
  ) u_sticky_sync (
    .clk(hclk),
    .d(miss_sticky),
    .q(sticky_seen)
  );

  // read the hclk registers
  always_comb begin
    local_rdata = '0;
    case (word_held)
      WORD_ID: begin
        local_rdata = BLOCK_ID;
      end
      WORD_LANES: begin
        local_rdata[3:0] = 4'(LANES);
      end
      WORD_IRQ_ENABLE: begin
        local_rdata[LANES-1:0] = irq_enable;
      end
      WORD_IRQ_STATUS: begin
        local_rdata[LANES-1:0] = sticky_seen;
        local_rdata[16] = core_in_reset;
      end
      default: begin
        local_rdata = '0;
      end
    endcase
  end

  // load read data from a register or from the bridge
  assign local_load = state == LOCAL;
  assign core_load = state == CORE_WAIT && done && !core_block;

  clock_gate u_rdata_gate (
    .clk(hclk),
    .enable(local_load || core_load || !hresetn),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!hresetn) begin
      hrdata <= '0;
    end
    else if (core_load) begin
      hrdata <= response_rdata;
    end
    else begin
      hrdata <= local_rdata;
    end
  end

  // raise irq for an enabled miss
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end
    else begin
      irq <= |(sticky_seen & irq_enable);
    end
  end

endmodule
