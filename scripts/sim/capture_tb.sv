// Scan capture bench

`timescale 1ns/1ps

module capture_tb;

  localparam int CHAINS = 16;
  localparam int INPUT_BITS = scan_harness_pkg::FUNCTIONAL_INPUT_BITS;

  // Tester times in ns
  localparam real SHIFT_PERIOD = 10.0;
  localparam real CAPTURE_PERIOD = 1.111;
  localparam real PULSE_WIDTH = 0.556;
  localparam real ENABLE_DELAY = 4.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic trst_n = 1'b1;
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

  // Read the flop table: chain, position, inversions from scan_in to QN and
  // from QN to scan_out, capturing clock
  int    rows;
  int    row_chain [$];
  int    row_position [$];
  bit    row_in_parity [$];
  bit    row_out_parity [$];
  bit    row_ring [$];
  string row_name [$];
  int    length [CHAINS];
  int    longest;
  int    row_of [CHAINS][$];
  int    ring_rows;

  // Stop the run, and suspend so that the caller goes no further
  task automatic stop(string text);
    $display("ERROR %0s", text);
    $display("BENCH FAIL");
    $finish;
    #1.0;
  endtask

  task automatic read_flop_table(string file_name);
    int    file;
    int    chain;
    int    position;
    int    in_parity;
    int    out_parity;
    string clock;
    string name;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      stop($sformatf("cannot open the flop table %s", file_name));
    end
    while ($fscanf(file, "%d %d %d %d %s %s", chain, position, in_parity, out_parity, clock, name) == 6) begin
      if (chain < 0 || chain >= CHAINS || position != row_of[chain].size()) begin
        stop($sformatf("flop table line for chain %0d position %0d is out of order", chain, position));
      end
      if (clock != "clk" && clock != "ring_clk") begin
        stop($sformatf("%0s is clocked from '%0s', which neither procedure captures", name, clock));
      end
      row_of[chain].push_back(row_chain.size());
      row_chain.push_back(chain);
      row_position.push_back(position);
      row_in_parity.push_back(in_parity[0]);
      row_out_parity.push_back(out_parity[0]);
      row_ring.push_back(clock == "ring_clk");
      row_name.push_back(name);
    end
    $fclose(file);
    rows = row_chain.size();
    ring_rows = 0;
    foreach (row_ring[row]) begin
      ring_rows += int'(row_ring[row]);
    end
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

  int procedure_patterns;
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

  // Alternate the procedures: even patterns pulse clk twice, odd ones ring_clk once
  function automatic bit ring_pattern(int pattern);
    return pattern % 2 == 1;
  endfunction

  function automatic string procedure_name(int pattern);
    string name;
    name = ring_pattern(pattern) ? "ring" : "clk";
    return name;
  endfunction

  // The last pattern of each procedure captures with its domain's reset low,
  // through the reset bypass of test_mode
  function automatic bit resets(int pattern);
    return procedure_patterns > 1 && pattern >= patterns - 2;
  endfunction

  function automatic string pattern_note(int pattern);
    string note;
    note = ring_pattern(pattern) ? "ring_clk procedure" : "clk procedure";
    if (resets(pattern)) begin
      note = {note, ring_pattern(pattern) ? " with ring_rst_n low" : " with rst_n low"};
    end
    return note;
  endfunction

  // Count the clock edges at the ports while scan_enable is low
  int  clk_edges;
  int  ring_edges;
  real first_clk_edge;
  real last_clk_edge;
  int  procedure_errors;

  always @(posedge clk) begin
    if (!scan_enable) begin
      if (clk_edges == 0) begin
        first_clk_edge = $realtime;
      end
      last_clk_edge = $realtime;
      clk_edges++;
    end
  end

  always @(posedge ring_clk) begin
    if (!scan_enable) begin
      ring_edges++;
    end
  end

  // Hold each capture to the tester's procedure, whatever the netlist does
  task automatic check_edges(int pattern);
    bit  wrong;
    real spacing;
    spacing = last_clk_edge - first_clk_edge;
    if (ring_pattern(pattern)) begin
      wrong = clk_edges != 0 || ring_edges != 1;
    end else begin
      wrong = clk_edges != 2 || ring_edges != 0;
      wrong |= spacing < CAPTURE_PERIOD - 0.0005 || spacing > CAPTURE_PERIOD + 0.0005;
    end
    if (wrong && clk_edges == 2) begin
      $display("ERROR pattern %0d, %0s: clk edges %0.3f ns apart, not %0.3f ns", pattern, pattern_note(pattern),
               spacing, CAPTURE_PERIOD);
    end else if (wrong) begin
      $display("ERROR pattern %0d, %0s: %0d clk and %0d ring_clk edges with scan_enable low", pattern,
               pattern_note(pattern), clk_edges, ring_edges);
    end
    procedure_errors += int'(wrong);
  endtask

  task automatic pulse_clk();
    clk = 1'b1;
    #PULSE_WIDTH;
    clk = 1'b0;
  endtask

  // State after the launch pulse, which only the reference reads
  bit record_launch;
  bit launch_state [];

  // Capture one pattern, from the end of the last shift cycle to 4 ns after the capture edge
  // scan_enable is already low. The launch edge comes one shift period after
  // the last shift edge, so no clock pulses while scan_enable settles.
  task automatic capture(int pattern);
    functional_inputs = pattern_inputs[pattern];
    capture_macro_pkg::read_word = pattern_read_word[pattern];
    clk_edges = 0;
    ring_edges = 0;
    if (ring_pattern(pattern)) begin
      ring_rst_n = !resets(pattern);
    end else begin
      rst_n = !resets(pattern);
    end
    #(SHIFT_PERIOD / 2);

    // Capture the ring_clk flops with one ring_clk pulse, clk low
    if (ring_pattern(pattern)) begin
      ring_clk = 1'b1;
      #PULSE_WIDTH;
      ring_clk = 1'b0;
    end

    // Launch and capture with two clk pulses, ring_clk low
    if (!ring_pattern(pattern)) begin
      pulse_clk();
      #(CAPTURE_PERIOD - PULSE_WIDTH);
      if (record_launch) begin
        flops.sample();
        foreach (launch_state[row]) begin
          launch_state[row] = flops.state[row];
        end
      end
      pulse_clk();
    end

    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(ENABLE_DELAY - PULSE_WIDTH);
    check_edges(pattern);
  endtask

  // One shift cycle at 10 ns, clk and ring_clk in phase
  // Before a capture, scan_enable falls 4 ns after the last shift edge.
  task automatic shift_cycle(bit last_before_capture);
    #(SHIFT_PERIOD / 2);
    clk = 1'b1;
    ring_clk = 1'b1;
    if (last_before_capture) begin
      #ENABLE_DELAY;
      scan_enable = 1'b0;
      #(SHIFT_PERIOD / 2 - ENABLE_DELAY);
    end else begin
      #(SHIFT_PERIOD / 2);
    end
    clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  // Reset the TAP and hold it there with tck low
  // trst_n starts high, so that its fall reaches the asynchronous resets of
  // the TAP's flops. The TAP feeds the BIST start synchronizer, whose flops
  // are compared.
  task automatic reset_tap();
    #10.0;
    trst_n = 1'b0;
    #20.0;
    trst_n = 1'b1;
    #20.0;
  endtask

  // Reference: deposit each pattern into the flops, hold scan off and run its procedure
  // The reference also checks that each procedure tells apart what the test
  // must: the second clk pulse has to change some flops, a ring_clk pulse
  // some ring_clk flops, and the clock left low must hold its flops.
  task automatic run_reference(string file_name);
    int file;
    int held_errors;
    int launch_changed;
    int changed;
    int second_pulse;
    int second_pulse_total;
    int ring_changed_total;
    file = $fopen(file_name, "w");
    if (file == 0) begin
      stop($sformatf("cannot write %s", file_name));
    end
    reset_tap();
    scan_enable = 1'b0;
    record_launch = 1'b1;
    launch_state = new[rows];
    held_errors = 0;
    second_pulse_total = 0;
    ring_changed_total = 0;
    for (int pattern = 0; pattern < patterns; pattern++) begin
      bit ring;
      ring = ring_pattern(pattern);
      for (int row = 0; row < rows; row++) begin
        flops.state[row] = loaded[pattern * rows + row];
      end
      flops.deposit();
      capture(pattern);
      flops.sample();

      // Count the flops of the captured clock that change, and check the held ones
      launch_changed = 0;
      changed = 0;
      second_pulse = 0;
      for (int row = 0; row < rows; row++) begin
        bit value;
        value = flops.state[row];
        if (row_ring[row] != ring) begin
          if (value != loaded[pattern * rows + row]) begin
            held_errors++;
            if (held_errors <= 5) begin
              $display("ERROR pattern %0d, %0s: %0s changed, but its clock stayed low", pattern,
                       pattern_note(pattern), row_name[row]);
            end
          end
          continue;
        end
        changed += int'(value != loaded[pattern * rows + row]);
        if (!ring) begin
          launch_changed += int'(launch_state[row] != loaded[pattern * rows + row]);
          second_pulse += int'(value != launch_state[row]);
        end
      end
      $fwrite(file, "pattern %0d %0s ", pattern, procedure_name(pattern));
      for (int row = 0; row < rows; row++) begin
        $fwrite(file, "%0d", flops.state[row]);
      end
      $fwrite(file, "\n");
      if (ring) begin
        ring_changed_total += changed;
        $display("[%0.3f ns] reference pattern %0d, %0s: %0d of %0d ring_clk flops take a new value", $realtime,
                 pattern, pattern_note(pattern), changed, ring_rows);
      end else begin
        second_pulse_total += second_pulse;
        $display("[%0.3f ns] reference pattern %0d, %0s: of %0d clk flops, %0d change at launch, %0d at capture, %0d end with a new value",
                 $realtime, pattern, pattern_note(pattern), rows - ring_rows, launch_changed, second_pulse, changed);
      end
      #SHIFT_PERIOD;
    end
    $fclose(file);

    // Judge the reference
    if (ring_rows == 0) begin
      $display("ERROR the flop table holds no ring_clk flop");
    end
    if (second_pulse_total == 0) begin
      $display("ERROR the capture pulse changed no flop that the launch pulse set, so one pulse would pass as two");
    end
    if (ring_changed_total == 0) begin
      $display("ERROR no ring_clk flop took a new value, so an uncaptured ring_clk flop would pass");
    end
    $display("FIGURE capture_reference_second_pulse_changes %0d", second_pulse_total);
    $display("FIGURE capture_reference_ring_changes %0d", ring_changed_total);
    if (held_errors == 0 && procedure_errors == 0 && ring_rows > 0 && second_pulse_total > 0 &&
        ring_changed_total > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  endtask

  task automatic read_expected(string file_name);
    int    file;
    int    pattern;
    string procedure;
    string bits;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      stop($sformatf("cannot open the reference %s", file_name));
    end
    for (int line = 0; line < patterns; line++) begin
      if ($fscanf(file, "pattern %d %s %s\n", pattern, procedure, bits) != 3 || pattern != line ||
          procedure != procedure_name(line) || bits.len() != rows) begin
        stop($sformatf("the reference %s has no usable line for pattern %0d", file_name, line));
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
    int reported;
    int position;
    int row;
    int compared [2][2];
    int mismatched [2];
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
        shift_cycle(pattern < patterns && cycle == longest - 1);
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
      $display("[%0.3f ns] pattern %0d loaded in %0d shift cycles, capturing with the %0s", $realtime, pattern,
               longest, pattern_note(pattern));
      capture(pattern);

      // Give the first shift edge one shift period after the capture edge
      scan_enable = 1'b1;
      #(SHIFT_PERIOD - ENABLE_DELAY - SHIFT_PERIOD / 2);
    end

    // Compare every unloaded flop with the reference
    mismatches = 0;
    reported = 0;
    for (int procedure = 0; procedure < 2; procedure++) begin
      mismatched[procedure] = 0;
      for (int clock = 0; clock < 2; clock++) begin
        compared[procedure][clock] = 0;
      end
    end
    for (int pattern = 0; pattern < patterns; pattern++) begin
      int pattern_mismatches;
      int changed;
      int ring;
      ring = int'(ring_pattern(pattern));
      pattern_mismatches = 0;
      changed = 0;
      for (row = 0; row < rows; row++) begin
        compared[ring][int'(row_ring[row])]++;
        changed += int'(expected[pattern * rows + row] != loaded[pattern * rows + row]);
        if (unloaded[pattern * rows + row] != expected[pattern * rows + row]) begin
          pattern_mismatches++;
          if (reported < 10) begin
            reported++;
            $display("ERROR pattern %0d, %0s: chain %0d position %0d (%0s, %0s) captured %0d, the reference %0d (loaded %0d)",
                     pattern, pattern_note(pattern), row_chain[row], row_position[row], row_name[row],
                     row_ring[row] ? "ring_clk" : "clk", unloaded[pattern * rows + row],
                     expected[pattern * rows + row], loaded[pattern * rows + row]);
          end
        end
      end
      mismatches += pattern_mismatches;
      mismatched[ring] += pattern_mismatches;
      $display("pattern %0d, %0s: %0d clk and %0d ring_clk flops compared, %0d took a new value, %0d mismatches",
               pattern, pattern_note(pattern), rows - ring_rows, ring_rows, changed, pattern_mismatches);
    end
    $display("clk procedure: %0d patterns, %0d clk and %0d ring_clk flop comparisons, %0d mismatches",
             (patterns + 1) / 2, compared[0][0], compared[0][1], mismatched[0]);
    $display("ring_clk procedure: %0d patterns, %0d clk and %0d ring_clk flop comparisons, %0d mismatches",
             patterns / 2, compared[1][0], compared[1][1], mismatched[1]);
    $display("FIGURE capture_patterns %0d", patterns);
    $display("FIGURE capture_flops_compared %0d", patterns * rows);
    $display("FIGURE capture_mismatches %0d", mismatches);
    $display("FIGURE capture_load_errors %0d", load_errors);
    $display("FIGURE capture_procedure_errors %0d", procedure_errors);
    if (mismatches == 0 && load_errors == 0 && procedure_errors == 0) begin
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
    if (!$value$plusargs("patterns=%d", procedure_patterns)) begin
      procedure_patterns = 4;
    end
    if (procedure_patterns < 1) begin
      stop($sformatf("%0d patterns for each procedure, at least 1 expected", procedure_patterns));
    end
    patterns = 2 * procedure_patterns;
    read_flop_table(flop_table);
    if (rows != flops.COUNT) begin
      stop($sformatf("the flop table lists %0d flops, the access module %0d", rows, flops.COUNT));
    end
    draw_patterns();
    $display("[%0.3f ns] %0s run: %0d patterns, %0d with two clk pulses and %0d with one ring_clk pulse, test_mode 1",
             $realtime, phase, patterns, procedure_patterns, procedure_patterns);
    $display("[%0.3f ns] %0d flops (%0d clk, %0d ring_clk) in %0d chains of up to %0d, cells without delays",
             $realtime, rows, rows - ring_rows, ring_rows, CHAINS, longest);
    if (phase == "reference") begin
      run_reference(reference);
    end else begin
      read_expected(reference);
      run_test();
    end
    $finish;
  end

endmodule
