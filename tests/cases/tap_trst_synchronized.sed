# TAP whose reset is synchronized into tck
# Every TAP flop leaves reset two tck edges after trst_n rises, the failing
# case of design review R6, so test=resets must fail on the rewritten tap.sv.
s/negedge trst_n)/negedge trst_sync)/
s/(!trst_n)/(!trst_sync)/
/^  \/\/ Controller transitions$/i\
  logic trst_meta;\
  logic trst_sync;\
\
  always_ff @(posedge tck or negedge trst_n) begin\
    if (!trst_n) begin\
      trst_meta <= 1'b0;\
      trst_sync <= 1'b0;\
    end else begin\
      trst_meta <= 1'b1;\
      trst_sync <= trst_meta;\
    end\
  end\

