// Up and down state of one side of the scratchpad's clock crossing. A side
// goes up once it is out of reset and has seen the other side acknowledge
// its reset (echo low), which the other side gives in the same cycle as it
// clears its own FIFO pointers. Traffic moves only while both sides are up, and a side
// keeps its pointers clear for as long as it sees the other side down.
module domain_link (
  input      clk,
  input      rst_n,
  input      peer_up,
  input      peer_echo,
  output reg up,
  output reg echo,
  output     run,
  output     flush
);

  wire peer_up_sync;
  wire peer_echo_sync;

  sync_bits #(.STAGES(2), .RESET_VALUE(0)) u_up_sync (
    .clk(clk), .rst_n(rst_n), .d(peer_up), .q(peer_up_sync)
  );

  // Four stages against three for the pointers, so that the acknowledge is
  // never seen before the other side's cleared pointers. It resets high, so
  // its own stages never pass an old low as an acknowledge. A low that the
  // other side still drives from an earlier reset would pass, which is why
  // resets must keep their minimum spacing.
  sync_bits #(.STAGES(4), .RESET_VALUE(1)) u_echo_sync (
    .clk(clk), .rst_n(rst_n), .d(peer_echo), .q(peer_echo_sync)
  );

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      up   <= 1'b0;
      echo <= 1'b0;
    end else begin
      echo <= peer_up_sync;
      if (!peer_echo_sync)
        up <= 1'b1;
    end

  assign run   = up && peer_up_sync;
  assign flush = !peer_up_sync;

endmodule
