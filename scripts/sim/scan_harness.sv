// Scan bench harness

package scan_harness_pkg;
  localparam int FUNCTIONAL_INPUT_BITS = 545;
endpackage

module scan_harness (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        tck,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  input  logic        scan_enable,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic [scan_harness_pkg::FUNCTIONAL_INPUT_BITS-1:0] functional_inputs
);

  // Functional inputs
  logic dispatch_load_0_valid;
  logic [47:0] dispatch_load_0_pc;
  logic [6:0] dispatch_load_0_lq_index;
  logic [1:0] dispatch_load_0_size;
  logic dispatch_load_0_signed;
  logic [1:0] dispatch_load_0_order;
  logic dispatch_load_1_valid;
  logic [47:0] dispatch_load_1_pc;
  logic [6:0] dispatch_load_1_lq_index;
  logic [1:0] dispatch_load_1_size;
  logic dispatch_load_1_signed;
  logic [1:0] dispatch_load_1_order;
  logic dispatch_store_0_valid;
  logic dispatch_store_1_valid;
  logic [1:0] commit_store_count;
  logic commit_flush;
  logic store_0_valid;
  logic [7:0] store_0_tag;
  logic [47:0] store_0_address;
  logic [7:0] store_0_mask;
  logic [63:0] store_0_data;
  logic store_1_valid;
  logic [7:0] store_1_tag;
  logic [47:0] store_1_address;
  logic [7:0] store_1_mask;
  logic [63:0] store_1_data;
  logic cancel_0;
  logic cancel_1;
  logic verify_0_valid;
  logic [47:0] verify_0_address;
  logic verify_1_valid;
  logic [47:0] verify_1_address;
  logic train_valid;
  logic [47:0] train_pc;
  logic [6:0] train_distance;
  logic ring_in;
  logic ring_shift;
  logic ring_capture;
  logic ring_update;

  assign {
    dispatch_load_0_valid,
    dispatch_load_0_pc,
    dispatch_load_0_lq_index,
    dispatch_load_0_size,
    dispatch_load_0_signed,
    dispatch_load_0_order,
    dispatch_load_1_valid,
    dispatch_load_1_pc,
    dispatch_load_1_lq_index,
    dispatch_load_1_size,
    dispatch_load_1_signed,
    dispatch_load_1_order,
    dispatch_store_0_valid,
    dispatch_store_1_valid,
    commit_store_count,
    commit_flush,
    store_0_valid,
    store_0_tag,
    store_0_address,
    store_0_mask,
    store_0_data,
    store_1_valid,
    store_1_tag,
    store_1_address,
    store_1_mask,
    store_1_data,
    cancel_0,
    cancel_1,
    verify_0_valid,
    verify_0_address,
    verify_1_valid,
    verify_1_address,
    train_valid,
    train_pc,
    train_distance,
    ring_in,
    ring_shift,
    ring_capture,
    ring_update
  } = functional_inputs;

  // Functional outputs, left unread
  logic dispatch_ready;
  logic dispatch_status_0_valid;
  logic [6:0] dispatch_status_0_lq_index;
  logic dispatch_status_0_held;
  logic dispatch_status_1_valid;
  logic [6:0] dispatch_status_1_lq_index;
  logic dispatch_status_1_held;
  logic [1:0] store_ready;
  logic grant_0_valid;
  logic [6:0] grant_0_lq_index;
  logic grant_1_valid;
  logic [6:0] grant_1_lq_index;
  logic forward_0_valid;
  logic [6:0] forward_0_lq_index;
  logic [63:0] forward_0_data;
  logic [7:0] forward_0_sq_tag;
  logic forward_1_valid;
  logic [6:0] forward_1_lq_index;
  logic [63:0] forward_1_data;
  logic [7:0] forward_1_sq_tag;
  logic replay_0_valid;
  logic [6:0] replay_0_lq_index;
  logic replay_1_valid;
  logic [6:0] replay_1_lq_index;
  logic train_ready;
  logic ring_out;
  logic ring_busy;
  logic tdo;

  bogor_mds dut (.*);

endmodule
