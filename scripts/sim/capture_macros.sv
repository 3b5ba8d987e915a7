// Macro stand-ins for the capture bench

// The reference run never shifts, so macro read data that depended on what
// the shift cycles wrote would differ between the two runs. Each stand-in
// returns the word that the bench sets for the pattern instead.
package capture_macro_pkg;
  logic [63:0] read_word = '0;
endpackage

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  assign rd_out = capture_macro_pkg::read_word[63:32];

endmodule

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  assign rdata_out = capture_macro_pkg::read_word;

endmodule
