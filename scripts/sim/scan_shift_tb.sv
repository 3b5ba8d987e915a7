// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  // Run clk and ring_clk in phase, as the tester does
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  always begin
    #5.0;
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  initial begin
    #3.3;
    forever #20.0 tck = ~tck;
  end

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  scan_harness harness (
    .clk               (clk),
    .ring_clk          (ring_clk),
    .tck               (tck),
    .rst_n             (1'b1),
    .ring_rst_n        (1'b1),
    .trst_n            (1'b1),
    .tms               (1'b1),
    .tdi               (1'b0),
    .scan_enable       (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .functional_inputs ('0)
  );

  // Read the chain table
  int  length [CHAINS];
  bit  inverted [CHAINS];
  bit  listed [CHAINS];
  int  longest;

  task automatic read_table(string file_name);
    int    file;
    int    chain;
    int    count;
    int    invert;
    string in_port;
    string out_port;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("ERROR cannot open the chain table %s", file_name);
      $display("BENCH FAIL");
      $finish;
    end
    while ($fscanf(file, "%d %d %d %s %s", chain, count, invert, in_port, out_port) == 5) begin
      if (chain < 0 || chain >= CHAINS || in_port != $sformatf("scan_in[%0d]", chain)
          || out_port != $sformatf("scan_out[%0d]", chain)) begin
        $display("ERROR chain table line for chain %0d on %s and %s is not usable", chain, in_port, out_port);
        continue;
      end
      length[chain] = count;
      inverted[chain] = invert != 0;
      listed[chain] = 1'b1;
    end
    $fclose(file);
  endtask

  // Give every chain its own pattern generator
  longint unsigned state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 7;
    state[chain] ^= state[chain] << 17;
    return state[chain][40];
  endfunction

  function automatic string polarity(bit invert);
    string text;
    text = invert ? ", inverted" : "";
    return text;
  endfunction

  // Find the delay and polarity that the output does show
  function automatic string explain(bit sent [], bit seen [], int total);
    for (int delay = 1; delay <= longest + 16; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit agrees;
        agrees = 1'b1;
        for (int cycle = delay; cycle < total && agrees; cycle++) begin
          agrees = seen[cycle] == (sent[cycle - delay] ^ flip[0]);
        end
        if (agrees) begin
          return $sformatf("the output is the input %0d cycles later%0s", delay, polarity(flip[0]));
        end
      end
    end
    return "the output follows no delayed copy of the input";
  endfunction

  bit sent [CHAINS][];
  bit seen [CHAINS][];

  initial begin
    string table_file;
    int    compare_bits;
    int    total;
    int    failures;
    int    mismatches;
    int    first_mismatch;

    if (!$value$plusargs("chains=%s", table_file)) begin
      table_file = "chains.txt";
    end
    if (!$value$plusargs("compare_bits=%d", compare_bits)) begin
      compare_bits = 256;
    end
    foreach (listed[chain]) begin
      listed[chain] = 1'b0;
      state[chain] = 64'h9e37_79b9_7f4a_7c15 + 64'(chain) * 64'h1000_0000_01b3;
    end
    read_table(table_file);
    longest = 0;
    failures = 0;
    foreach (listed[chain]) begin
      if (!listed[chain]) begin
        $display("ERROR chain %0d is missing from %s", chain, table_file);
        failures++;
      end else if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Shift every chain at once
    total = longest + compare_bits;
    foreach (sent[chain]) begin
      sent[chain] = new[total];
      seen[chain] = new[total];
    end
    $display("[%0.1f ns] shifting %0d cycles at 10 ns, test_mode 1, scan_enable 1", $realtime, total);
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle > 0 && cycle % 200 == 0) begin
        $display("[%0.1f ns] %0d of %0d cycles shifted", $realtime, cycle, total);
      end
    end

    // Compare each output with its input, delayed by the chain length
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        continue;
      end
      mismatches = 0;
      first_mismatch = -1;
      for (int cycle = length[chain]; cycle < total; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ inverted[chain])) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = cycle;
          end
        end
      end
      if (mismatches == 0) begin
        $display("chain %2d: %0d flops, %0d bits returned %0s after %0d cycles", chain, length[chain],
                 total - length[chain], inverted[chain] ? "inverted" : "true", length[chain]);
      end else begin
        failures++;
        $display("ERROR chain %2d: %0d of %0d bits differ, first in cycle %0d; expected the input %0d cycles later%0s, but %0s",
                 chain, mismatches, total - length[chain], first_mismatch, length[chain],
                 polarity(inverted[chain]), explain(sent[chain], seen[chain], total));
      end
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d chains)", failures);
    end
    $finish;
  end

endmodule
