// Scan capture bench

`timescale 1ns/1ps

module capture_tb;

  localparam int CHAINS = 16;
  localparam int INPUT_BITS = scan_harness_pkg::FUNCTIONAL_INPUT_BITS;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic trst_n = 1'b0;
  logic scan_enable = 1'b0;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [INPUT_BITS-1:0] functional_inputs = '0;

  // tck stays low, so the TAP keeps the state that trst_n gives it
  scan_harness harness (
    .clk               (clk),
    .ring_clk          (ring_clk),
    .tck               (tck),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .trst_n            (trst_n),
    .tms               (1'b1),
    .tdi               (1'b0),
    .scan_enable       (scan_enable),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .functional_inputs (functional_inputs)
  );

  capture_flops flops ();

  // Read the flop table: chain, position, inversions from scan_in to QN and from QN to scan_out
  int    rows;
  int    row_chain [$];
  int    row_position [$];
  bit    row_in_parity [$];
  bit    row_out_parity [$];
  string row_name [$];
  int    length [CHAINS];
  int    longest;
  int    row_of [CHAINS][$];

  task automatic read_flop_table(string file_name);
    int    file;
    int    chain;
    int    position;
    int    in_parity;
    int    out_parity;
    string name;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("ERROR cannot open the flop table %s", file_name);
      $display("BENCH FAIL");
      $finish;
    end
    while ($fscanf(file, "%d %d %d %d %s", chain, position, in_parity, out_parity, name) == 5) begin
      if (chain < 0 || chain >= CHAINS || position != row_of[chain].size()) begin
        $display("ERROR flop table line for chain %0d position %0d is out of order", chain, position);
        $display("BENCH FAIL");
        $finish;
      end
      row_of[chain].push_back(row_chain.size());
      row_chain.push_back(chain);
      row_position.push_back(position);
      row_in_parity.push_back(in_parity[0]);
      row_out_parity.push_back(out_parity[0]);
      row_name.push_back(name);
    end
    $fclose(file);
    rows = row_chain.size();
    longest = 0;
    for (int chain_index = 0; chain_index < CHAINS; chain_index++) begin
      length[chain_index] = row_of[chain_index].size();
      longest = length[chain_index] > longest ? length[chain_index] : longest;
    end
  endtask

  // Draw the patterns from one generator, so both runs draw the same
  longint unsigned random_state;

  function automatic bit [63:0] next_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  int patterns;
  bit loaded [];
  bit expected [];
  bit unloaded [];
  logic [INPUT_BITS-1:0] pattern_inputs [];
  logic [63:0] pattern_read_word [];

  task automatic draw_patterns();
    loaded = new[patterns * rows];
    expected = new[patterns * rows];
    unloaded = new[patterns * rows];
    pattern_inputs = new[patterns];
    pattern_read_word = new[patterns];
    random_state = 64'h2545_f491_4f6c_dd1d;
    for (int pattern = 0; pattern < patterns; pattern++) begin
      for (int row = 0; row < rows; row++) begin
        loaded[pattern * rows + row] = next_word() >> 31;
      end
      for (int bit_index = 0; bit_index < INPUT_BITS; bit_index += 64) begin
        pattern_inputs[pattern][bit_index +: 64] = next_word();
      end
      pattern_read_word[pattern] = next_word();
    end
  endtask

  // The last pattern captures with rst_n low, through the reset bypass of test_mode
  function automatic bit resets(int pattern);
    return patterns > 1 && pattern == patterns - 1;
  endfunction

  function automatic string reset_note(int pattern);
    string note;
    note = resets(pattern) ? " with rst_n low" : "";
    return note;
  endfunction

  // Pulse clk once at the capture-mode period of 1.111 ns
  task automatic capture(int pattern);
    functional_inputs = pattern_inputs[pattern];
    capture_macro_pkg::read_word = pattern_read_word[pattern];
    rst_n = !resets(pattern);
    #3.0;
    clk = 1'b1;
    #0.556;
    clk = 1'b0;
    #0.555;
    rst_n = 1'b1;
  endtask

  // One shift cycle at 10 ns, clk and ring_clk in phase
  task automatic shift_cycle();
    #5.0;
    clk = 1'b1;
    ring_clk = 1'b1;
    #5.0;
    clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  // Reset the TAP and hold it there with tck low
  task automatic reset_tap();
    trst_n = 1'b0;
    #20.0;
    trst_n = 1'b1;
    #20.0;
  endtask

  // Reference: deposit each pattern into the flops, hold scan off and clock once
  task automatic run_reference(string file_name);
    int file;
    int changed;
    file = $fopen(file_name, "w");
    if (file == 0) begin
      $display("ERROR cannot write %s", file_name);
      $display("BENCH FAIL");
      $finish;
    end
    reset_tap();
    scan_enable = 1'b0;
    for (int pattern = 0; pattern < patterns; pattern++) begin
      for (int row = 0; row < rows; row++) begin
        flops.state[row] = loaded[pattern * rows + row];
      end
      flops.deposit();
      capture(pattern);
      #2.0;
      flops.sample();
      changed = 0;
      $fwrite(file, "pattern %0d ", pattern);
      for (int row = 0; row < rows; row++) begin
        $fwrite(file, "%0d", flops.state[row]);
        changed += int'(flops.state[row] != loaded[pattern * rows + row]);
      end
      $fwrite(file, "\n");
      $display("[%0.3f ns] reference pattern %0d%0s: %0d of %0d flops take a new value", $realtime, pattern,
               reset_note(pattern), changed, rows);
    end
    $fclose(file);
    $display("BENCH PASS");
  endtask

  task automatic read_expected(string file_name);
    int    file;
    int    pattern;
    string bits;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("ERROR cannot open the reference %s", file_name);
      $display("BENCH FAIL");
      $finish;
    end
    for (int line = 0; line < patterns; line++) begin
      if ($fscanf(file, "pattern %d %s\n", pattern, bits) != 2 || pattern != line || bits.len() != rows) begin
        $display("ERROR the reference %s has no usable line for pattern %0d", file_name, line);
        $display("BENCH FAIL");
        $finish;
      end
      for (int row = 0; row < rows; row++) begin
        expected[line * rows + row] = bits[row] == "1";
      end
    end
    $fclose(file);
  endtask

  // Test: load through scan_in, capture, unload through scan_out
  // Each unload shifts the next pattern in. Before a shift edge, scan_out of
  // a chain shows the flop at position length - 1 - cycle, and the bit on
  // scan_in reaches position longest - 1 - cycle by the end of the load.
  task automatic run_test();
    int load_errors;
    int mismatches;
    int changed;
    int reported;
    int position;
    int row;
    reset_tap();
    scan_enable = 1'b1;
    load_errors = 0;
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      for (int cycle = 0; cycle < longest; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (pattern > 0 && cycle < length[chain]) begin
            row = row_of[chain][length[chain] - 1 - cycle];
            unloaded[(pattern - 1) * rows + row] = scan_out[chain] ^ row_out_parity[row];
          end
          position = longest - 1 - cycle;
          if (pattern < patterns && position < length[chain]) begin
            row = row_of[chain][position];
            scan_in[chain] = loaded[pattern * rows + row] ^ row_in_parity[row];
          end else begin
            scan_in[chain] = next_word() >> 40;
          end
        end
        shift_cycle();
      end
      if (pattern == patterns) begin
        break;
      end

      // Check the load in the flops themselves, to tell a bad load from a bad capture
      flops.sample();
      for (row = 0; row < rows; row++) begin
        if (flops.state[row] != loaded[pattern * rows + row]) begin
          load_errors++;
          if (load_errors <= 5) begin
            $display("ERROR pattern %0d: chain %0d position %0d (%0s) holds %0d after the load, not %0d", pattern,
                     row_chain[row], row_position[row], row_name[row], flops.state[row], loaded[pattern * rows + row]);
          end
        end
      end
      $display("[%0.3f ns] pattern %0d loaded in %0d shift cycles, capturing%0s", $realtime, pattern, longest,
               reset_note(pattern));
      #2.0;
      scan_enable = 1'b0;
      capture(pattern);
      #2.0;
      scan_enable = 1'b1;
      #0.334;
    end

    // Compare every unloaded flop with the reference
    mismatches = 0;
    reported = 0;
    for (int pattern = 0; pattern < patterns; pattern++) begin
      int pattern_mismatches;
      pattern_mismatches = 0;
      changed = 0;
      for (row = 0; row < rows; row++) begin
        changed += int'(expected[pattern * rows + row] != loaded[pattern * rows + row]);
        if (unloaded[pattern * rows + row] != expected[pattern * rows + row]) begin
          pattern_mismatches++;
          if (reported < 10) begin
            reported++;
            $display("ERROR pattern %0d: chain %0d position %0d (%0s) captured %0d, the reference %0d (loaded %0d)", pattern,
                     row_chain[row], row_position[row], row_name[row], unloaded[pattern * rows + row],
                     expected[pattern * rows + row], loaded[pattern * rows + row]);
          end
        end
      end
      mismatches += pattern_mismatches;
      $display("pattern %0d: %0d flops compared, %0d took a new value in the capture, %0d mismatches", pattern, rows,
               changed, pattern_mismatches);
    end
    $display("FIGURE capture_flops_compared %0d", patterns * rows);
    $display("FIGURE capture_mismatches %0d", mismatches);
    $display("FIGURE capture_load_errors %0d", load_errors);
    if (mismatches == 0 && load_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  endtask

  initial begin
    string flop_table;
    string reference;
    string phase;
    if (!$value$plusargs("flops=%s", flop_table)) begin
      flop_table = "flops.txt";
    end
    if (!$value$plusargs("reference=%s", reference)) begin
      reference = "reference.txt";
    end
    if (!$value$plusargs("phase=%s", phase)) begin
      phase = "test";
    end
    if (!$value$plusargs("patterns=%d", patterns)) begin
      patterns = 4;
    end
    read_flop_table(flop_table);
    if (rows != flops.COUNT) begin
      $display("ERROR the flop table lists %0d flops, the access module %0d", rows, flops.COUNT);
      $display("BENCH FAIL");
      $finish;
    end
    draw_patterns();
    $display("[%0.3f ns] %0s run: %0d patterns, %0d flops in %0d chains of up to %0d, test_mode 1", $realtime, phase,
             patterns, rows, CHAINS, longest);
    if (phase == "reference") begin
      run_reference(reference);
    end else begin
      read_expected(reference);
      run_test();
    end
    $finish;
  end

endmodule
