// Behavioural model of fakeram7_256x32

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [0:255];
  string       path;

  initial begin
    path = $sformatf("%m");
  end

  // Apply an injected stuck-at-0 bit
  function automatic logic [31:0] faulted(logic [31:0] word, logic [7:0] word_address);
    logic [31:0] result;
    result = word;
    if (macro_fault_pkg::hits(path, int'(word_address)) && macro_fault_pkg::bit_index < 32) begin
      result[macro_fault_pkg::bit_index] = 1'b0;
    end
    return result;
  endfunction

  // Write, with the coupling fault, or read into the output register
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && we_in && macro_fault_pkg::aggresses(path, int'(addr_in)) && macro_fault_pkg::coupling_bit < 32) begin
      if (memory[addr_in][macro_fault_pkg::coupling_bit] && !wd_in[macro_fault_pkg::coupling_bit]) begin
        memory[8'(macro_fault_pkg::victim)][macro_fault_pkg::coupling_bit] <= 1'b1;
      end
    end
    if (ce_in && !we_in) begin
      rd_out <= faulted(memory[addr_in], addr_in);
    end
  end

endmodule
