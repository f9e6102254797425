// Tile width of the column bench's tiles
//
// A second top beside zeb_column_tb: it sets parameter W of every tile to
// TILE_W, so the column bench checks tiles of another legal width against
// the same model. The column has no width parameter, so the value is set by
// defparam, which the four-state simulator takes and Verilator does not.

module zeb_tile_width;

  localparam int TILE_W = 8;

  defparam zeb_column_tb.dut.u_tile0.W = TILE_W;
  defparam zeb_column_tb.dut.u_tile1.W = TILE_W;
  defparam zeb_column_tb.dut.u_tile2.W = TILE_W;
  defparam zeb_column_tb.dut.u_tile3.W = TILE_W;
  defparam zeb_column_tb.dut.u_tile4.W = TILE_W;
  defparam zeb_column_tb.dut.u_tile5.W = TILE_W;
  defparam zeb_column_tb.dut.u_tile6.W = TILE_W;
  defparam zeb_column_tb.dut.u_tile7.W = TILE_W;

  // Say which width each tile took, so a run names what it tested
  initial begin
    $display("- tile width: u_tile0 to u_tile7 W = %0d %0d %0d %0d %0d %0d %0d %0d",
             zeb_column_tb.dut.u_tile0.W, zeb_column_tb.dut.u_tile1.W, zeb_column_tb.dut.u_tile2.W,
             zeb_column_tb.dut.u_tile3.W, zeb_column_tb.dut.u_tile4.W, zeb_column_tb.dut.u_tile5.W,
             zeb_column_tb.dut.u_tile6.W, zeb_column_tb.dut.u_tile7.W);
  end

endmodule
