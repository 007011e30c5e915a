// Router tile: mesh router, network interface and traffic generator
module router_tile #(
  parameter XW        = 2,
  parameter YW        = 2,
  parameter TAG_W     = 8,
  parameter ADDR_W    = 10,
  parameter DATA_W    = 32,
  parameter BUF_DEPTH = 3,
  parameter GEN_WORDS = 128,
  parameter PASSES    = 4,
  parameter FLIT_W    = 3 + 2 * (XW + YW) + TAG_W + ADDR_W + DATA_W
) (
  input               clk,
  input               rst_n,

  input  [XW-1:0]     coord_x,
  input  [YW-1:0]     coord_y,
  input               mirror_x,
  input               mirror_y,
  input  [XW-1:0]     last_spm_x,

  input               enable,
  output reg          done,
  output reg          error,

  input               n_rx_valid,
  input  [FLIT_W-1:0] n_rx_flit,
  output [1:0]        n_rx_credit,
  output              n_tx_valid,
  output [FLIT_W-1:0] n_tx_flit,
  input  [1:0]        n_tx_credit,

  input               e_rx_valid,
  input  [FLIT_W-1:0] e_rx_flit,
  output [1:0]        e_rx_credit,
  output              e_tx_valid,
  output [FLIT_W-1:0] e_tx_flit,
  input  [1:0]        e_tx_credit,

  input               s_rx_valid,
  input  [FLIT_W-1:0] s_rx_flit,
  output [1:0]        s_rx_credit,
  output              s_tx_valid,
  output [FLIT_W-1:0] s_tx_flit,
  input  [1:0]        s_tx_credit,

  input               w_rx_valid,
  input  [FLIT_W-1:0] w_rx_flit,
  output [1:0]        w_rx_credit,
  output              w_tx_valid,
  output [FLIT_W-1:0] w_tx_flit,
  input  [1:0]        w_tx_credit
);

  wire rst_local_n;

  reset_sync u_reset_sync (.clk(clk), .rst_in_n(rst_n), .rst_out_n(rst_local_n));

  // The enable synchronizer needs no reset. The tile leaves reset two edges
  // after rst_n rises, and by then it holds the pin's value.
  reg [1:0] enable_sync;

  always @(posedge clk)
    enable_sync <= {enable_sync[0], enable};

  // Router
  wire               local_rx_valid;
  wire [FLIT_W-1:0]  local_rx_flit;
  wire [1:0]         local_rx_credit;
  wire               local_tx_valid;
  wire [FLIT_W-1:0]  local_tx_flit;
  wire [1:0]         local_tx_credit;
  wire               overflow;

  router #(
    .XW(XW), .YW(YW), .TAG_W(TAG_W), .ADDR_W(ADDR_W), .DATA_W(DATA_W),
    .FLIT_W(FLIT_W), .DEPTH(BUF_DEPTH)
  ) u_router (
    .clk(clk), .rst_n(rst_local_n),
    .coord_x(coord_x), .coord_y(coord_y),
    .mirror_x(mirror_x), .mirror_y(mirror_y),
    .rx_valid({local_tx_valid, w_rx_valid, s_rx_valid, e_rx_valid, n_rx_valid}),
    .rx_flit({local_tx_flit, w_rx_flit, s_rx_flit, e_rx_flit, n_rx_flit}),
    .rx_credit({local_tx_credit, w_rx_credit, s_rx_credit, e_rx_credit, n_rx_credit}),
    .tx_valid({local_rx_valid, w_tx_valid, s_tx_valid, e_tx_valid, n_tx_valid}),
    .tx_flit({local_rx_flit, w_tx_flit, s_tx_flit, e_tx_flit, n_tx_flit}),
    .tx_credit({local_rx_credit, w_tx_credit, s_tx_credit, e_tx_credit, n_tx_credit}),
    .overflow(overflow)
  );

  // Network interface
  wire              req_valid;
  wire              req_ready;
  wire              req_write;
  wire [XW-1:0]     req_dst_x;
  wire [ADDR_W-1:0] req_addr;
  wire [DATA_W-1:0] req_data;
  wire              retire_valid;
  wire              retire_abort;
  wire              idle;
  wire              check_error;

  net_iface #(
    .XW(XW), .YW(YW), .TAG_W(TAG_W), .ADDR_W(ADDR_W), .DATA_W(DATA_W),
    .FLIT_W(FLIT_W), .BUF_DEPTH(BUF_DEPTH)
  ) u_iface (
    .clk(clk), .rst_n(rst_local_n),
    .coord_x(coord_x), .coord_y(coord_y),
    .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write),
    .req_dst_x(req_dst_x), .req_addr(req_addr), .req_data(req_data),
    .retire_valid(retire_valid), .retire_abort(retire_abort),
    .idle(idle), .error(check_error),
    .tx_valid(local_tx_valid), .tx_flit(local_tx_flit), .tx_credit(local_tx_credit),
    .rx_valid(local_rx_valid), .rx_flit(local_rx_flit), .rx_credit(local_rx_credit)
  );

  // Traffic generator
  wire gen_done;

  traffic_gen #(
    .XW(XW), .YW(YW), .ADDR_W(ADDR_W), .DATA_W(DATA_W),
    .GEN_WORDS(GEN_WORDS), .PASSES(PASSES)
  ) u_gen (
    .clk(clk), .rst_n(rst_local_n), .enable(enable_sync[1]),
    .coord_x(coord_x), .coord_y(coord_y), .last_spm_x(last_spm_x),
    .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write),
    .req_dst_x(req_dst_x), .req_addr(req_addr), .req_data(req_data),
    .retire_valid(retire_valid), .retire_abort(retire_abort), .idle(idle),
    .done(gen_done)
  );

  // Status
  always @(posedge clk or negedge rst_local_n)
    if (!rst_local_n) begin
      done  <= 1'b0;
      error <= 1'b0;
    end else begin
      done  <= gen_done;
      error <= error | check_error | overflow;
    end

endmodule
