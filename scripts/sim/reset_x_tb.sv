// Four-state reset bench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real RING_PERIOD = 10.0;
  localparam real TCK_PERIOD = 40.0;
  localparam int CONTROL_COUNT = 15;
  localparam logic [31:0] IDCODE = 32'h1B0D_5001;

  // Run the clocks asynchronously
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #1.7;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #3.3;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // Drive quiet inputs, with resets that fall from X at time 0
  logic rst_n;
  logic ring_rst_n;
  logic trst_n;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic        load_valid = 1'b0;
  logic [47:0] load_pc = '0;
  logic [1:0]  load_order = '0;
  logic        store_slot_valid = 1'b0;
  logic [1:0]  commit_count = '0;
  logic        pipe_valid = 1'b0;
  logic [7:0]  pipe_tag = '0;
  logic [47:0] pipe_address = '0;
  logic [63:0] pipe_data = '0;
  logic        train_valid = 1'b0;
  logic [47:0] train_pc = '0;
  logic [6:0]  train_distance = '0;
  logic [7:0]  tail = '0;

  // Collect the outputs
  logic        dispatch_ready;
  logic        dispatch_status_0_valid;
  logic [6:0]  dispatch_status_0_lq_index;
  logic        dispatch_status_0_held;
  logic        dispatch_status_1_valid;
  logic [6:0]  dispatch_status_1_lq_index;
  logic        dispatch_status_1_held;
  logic [1:0]  store_ready;
  logic        grant_0_valid;
  logic [6:0]  grant_0_lq_index;
  logic        grant_1_valid;
  logic [6:0]  grant_1_lq_index;
  logic        forward_0_valid;
  logic [6:0]  forward_0_lq_index;
  logic [63:0] forward_0_data;
  logic [7:0]  forward_0_sq_tag;
  logic        forward_1_valid;
  logic [6:0]  forward_1_lq_index;
  logic [63:0] forward_1_data;
  logic [7:0]  forward_1_sq_tag;
  logic        replay_0_valid;
  logic [6:0]  replay_0_lq_index;
  logic        replay_1_valid;
  logic [6:0]  replay_1_lq_index;
  logic        train_ready;
  logic        ring_out;
  logic        ring_busy;
  logic [15:0] scan_out;
  logic        tdo;

  bogor_mds dut (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .ring_clk                   (ring_clk),
    .ring_rst_n                 (ring_rst_n),
    .dispatch_load_0_valid      (load_valid),
    .dispatch_load_0_pc         (load_pc),
    .dispatch_load_0_lq_index   (7'd5),
    .dispatch_load_0_size       (2'd3),
    .dispatch_load_0_signed     (1'b0),
    .dispatch_load_0_order      (load_order),
    .dispatch_load_1_valid      (1'b0),
    .dispatch_load_1_pc         (48'd0),
    .dispatch_load_1_lq_index   (7'd0),
    .dispatch_load_1_size       (2'd0),
    .dispatch_load_1_signed     (1'b0),
    .dispatch_load_1_order      (2'd0),
    .dispatch_store_0_valid     (store_slot_valid),
    .dispatch_store_1_valid     (1'b0),
    .dispatch_ready             (dispatch_ready),
    .dispatch_status_0_valid    (dispatch_status_0_valid),
    .dispatch_status_0_lq_index (dispatch_status_0_lq_index),
    .dispatch_status_0_held     (dispatch_status_0_held),
    .dispatch_status_1_valid    (dispatch_status_1_valid),
    .dispatch_status_1_lq_index (dispatch_status_1_lq_index),
    .dispatch_status_1_held     (dispatch_status_1_held),
    .commit_store_count         (commit_count),
    .commit_flush               (1'b0),
    .store_0_valid              (pipe_valid),
    .store_0_tag                (pipe_tag),
    .store_0_address            (pipe_address),
    .store_0_mask               (8'hff),
    .store_0_data               (pipe_data),
    .store_1_valid              (1'b0),
    .store_1_tag                (8'd0),
    .store_1_address            (48'd0),
    .store_1_mask               (8'd0),
    .store_1_data               (64'd0),
    .store_ready                (store_ready),
    .grant_0_valid              (grant_0_valid),
    .grant_0_lq_index           (grant_0_lq_index),
    .grant_1_valid              (grant_1_valid),
    .grant_1_lq_index           (grant_1_lq_index),
    .cancel_0                   (1'b0),
    .cancel_1                   (1'b0),
    .forward_0_valid            (forward_0_valid),
    .forward_0_lq_index         (forward_0_lq_index),
    .forward_0_data             (forward_0_data),
    .forward_0_sq_tag           (forward_0_sq_tag),
    .forward_1_valid            (forward_1_valid),
    .forward_1_lq_index         (forward_1_lq_index),
    .forward_1_data             (forward_1_data),
    .forward_1_sq_tag           (forward_1_sq_tag),
    .verify_0_valid             (1'b0),
    .verify_0_address           (48'd0),
    .verify_1_valid             (1'b0),
    .verify_1_address           (48'd0),
    .replay_0_valid             (replay_0_valid),
    .replay_0_lq_index          (replay_0_lq_index),
    .replay_1_valid             (replay_1_valid),
    .replay_1_lq_index          (replay_1_lq_index),
    .train_valid                (train_valid),
    .train_pc                   (train_pc),
    .train_distance             (train_distance),
    .train_ready                (train_ready),
    .ring_in                    (ring_in),
    .ring_shift                 (ring_shift),
    .ring_capture               (ring_capture),
    .ring_update                (ring_update),
    .ring_out                   (ring_out),
    .ring_busy                  (ring_busy),
    .scan_in                    (16'd0),
    .scan_out                   (scan_out),
    .scan_enable                (1'b0),
    .test_mode                  (1'b0),
    .tck                        (tck),
    .trst_n                     (trst_n),
    .tms                        (tms),
    .tdi                        (tdi),
    .tdo                        (tdo)
  );

  // Judge the control outputs, one bit each
  logic [CONTROL_COUNT-1:0] control;
  string                    control_name [CONTROL_COUNT];

  assign control = {tdo, ring_busy, ring_out, train_ready,
                    replay_1_valid, replay_0_valid, forward_1_valid, forward_0_valid,
                    grant_1_valid, grant_0_valid, store_ready,
                    dispatch_status_1_valid, dispatch_status_0_valid, dispatch_ready};

  function automatic void name_controls();
    control_name[0] = "dispatch_ready";
    control_name[1] = "dispatch_status_0_valid";
    control_name[2] = "dispatch_status_1_valid";
    control_name[3] = "store_ready[0]";
    control_name[4] = "store_ready[1]";
    control_name[5] = "grant_0_valid";
    control_name[6] = "grant_1_valid";
    control_name[7] = "forward_0_valid";
    control_name[8] = "forward_1_valid";
    control_name[9] = "replay_0_valid";
    control_name[10] = "replay_1_valid";
    control_name[11] = "train_ready";
    control_name[12] = "ring_out";
    control_name[13] = "ring_busy";
    control_name[14] = "tdo";
  endfunction

  // Count unknown data outputs without judging them
  logic [217:0] data;

  assign data = {dispatch_status_0_lq_index, dispatch_status_0_held,
                 dispatch_status_1_lq_index, dispatch_status_1_held,
                 grant_0_lq_index, grant_1_lq_index,
                 forward_0_lq_index, forward_0_data, forward_0_sq_tag,
                 forward_1_lq_index, forward_1_data, forward_1_sq_tag,
                 replay_0_lq_index, replay_1_lq_index, scan_out};

  // Watch every control output from the end of the first reset sequence on
  bit    checking = 1'b0;
  int    errors = 0;
  int    unknown_events [CONTROL_COUNT];
  string sequence_name = "";

  function automatic void check_control(string where);
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      if ($isunknown(control[i])) begin
        unknown_events[i]++;
        errors++;
        if (errors <= 20) begin
          $display("ERROR [%0.3f ns] %s is %b %s", $realtime, control_name[i], control[i], where);
        end
      end
    end
  endfunction

  always @(control) begin
    if (checking) begin
      check_control($sformatf("during %s", sequence_name));
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      check_control($sformatf("during %s", sequence_name));
    end
  end

  function automatic int count_unknown_data();
    int count;
    count = 0;
    for (int i = 0; i < $bits(data); i++) begin
      count += $isunknown(data[i]);
    end
    return count;
  endfunction

  task automatic report_known(string point);
    int errors_before;
    errors_before = errors;
    check_control($sformatf("after %s", point));
    $display("[%0.3f ns] after %s: %0d of %0d control outputs known, %0d of %0d data bits unknown",
             $realtime, point, CONTROL_COUNT - (errors - errors_before), CONTROL_COUNT,
             count_unknown_data(), $bits(data));
  endtask

  // Move the TAP, driving tms and tdi on the falling edge of tck
  task automatic tap_step(logic tms_value, logic tdi_value, output logic sampled);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic read_idcode(output logic [31:0] value);
    logic sampled;
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, sampled);
      value[i] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
  endtask

  // Pulse the resets at their minimum lengths
  task automatic core_reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    tail = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Pulse trst_n for its minimum of 5.6 ns with tms high, as the TAP's reset rule asks
  task automatic tap_reset_pulse();
    @(negedge tck);
    tms = 1'b1;
    #2.0;
    trst_n = 1'b0;
    #5.6;
    trst_n = 1'b1;
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  // Shift the ring
  task automatic ring_shifts(int count);
    @(negedge ring_clk);
    ring_shift = 1'b1;
    repeat (count) @(negedge ring_clk);
    ring_shift = 1'b0;
  endtask

  // Run short traffic after each reset
  // A trained load waits on the store of its own group, is granted when the
  // store arrives and is replayed, since no verify address is given. A
  // retraining follows. The SQ tail restarts at 0 after each core reset.
  localparam logic [47:0] TRAINED_PC = 48'h0000_1234_5678;
  int         grants = 0;
  int         forwards = 0;
  int         replays = 0;

  always @(negedge clk) begin
    grants += grant_0_valid === 1'b1;
    forwards += forward_0_valid === 1'b1;
    replays += replay_0_valid === 1'b1;
  end

  typedef enum int {DISPATCH, STORE, TRAIN} port_t;

  function automatic logic ready_of(port_t port);
    case (port)
      DISPATCH: return dispatch_ready;
      STORE:    return store_ready[0];
      default:  return train_ready;
    endcase
  endfunction

  // Hold a request until the ready seen on a falling edge takes it on the next rising edge
  task automatic wait_ready(port_t port, int limit, string what);
    int waited;
    waited = 0;
    while (ready_of(port) !== 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (ready_of(port) !== 1'b1) begin
      errors++;
      $display("ERROR [%0.3f ns] %s not accepted in %0d clk cycles", $realtime, what, limit);
    end
    @(negedge clk);
  endtask

  task automatic exercise();
    logic [7:0] store_tag;
    int         grants_before;
    int         forwards_before;
    int         replays_before;
    grants_before = grants;
    forwards_before = forwards;
    replays_before = replays;

    // Train one PC with distance 1
    @(negedge clk);
    train_valid = 1'b1;
    train_pc = TRAINED_PC;
    train_distance = 7'd1;
    wait_ready(TRAIN, 50, "training");
    train_valid = 1'b0;
    wait_clk(30);

    // Dispatch one store and the load that depends on it
    load_valid = 1'b1;
    load_pc = TRAINED_PC;
    load_order = 2'd1;
    store_slot_valid = 1'b1;
    wait_ready(DISPATCH, 50, "dispatch group");
    load_valid = 1'b0;
    store_slot_valid = 1'b0;
    store_tag = tail;
    tail++;

    // Send the store, then commit it
    wait_clk(2);
    pipe_valid = 1'b1;
    pipe_tag = store_tag;
    pipe_address = 48'h0000_00ab_cd00;
    pipe_data = 64'h0123_4567_89ab_cdef;
    wait_ready(STORE, 50, "store");
    pipe_valid = 1'b0;
    wait_clk(12);
    commit_count = 2'd1;
    wait_clk(1);
    commit_count = 2'd0;
    wait_clk(40);
    $display("[%0.3f ns] traffic: store %0d sent, %0d grants, %0d forwards, %0d replays on bank 0",
             $realtime, store_tag, grants - grants_before, forwards - forwards_before, replays - replays_before);
  endtask

  // Check the block is alive after a sequence
  task automatic check_alive(string point);
    logic [31:0] idcode;
    int          waited;
    waited = 0;
    while (dispatch_ready !== 1'b1 && waited < 400) begin
      wait_clk(1);
      waited++;
    end
    if (dispatch_ready !== 1'b1) begin
      errors++;
      $display("ERROR [%0.3f ns] dispatch_ready not high 400 clk cycles after %s", $realtime, point);
    end
    read_idcode(idcode);
    if (idcode !== IDCODE) begin
      errors++;
      $display("ERROR [%0.3f ns] IDCODE read %h after %s, expected %h", $realtime, idcode, point, IDCODE);
    end
    exercise();
    ring_shifts(8);
    report_known($sformatf("%s, sweep, traffic, IDCODE and ring shifts", point));
  endtask

  initial begin
    foreach (unknown_events[i]) begin
      unknown_events[i] = 0;
    end

    // Reset everything from the all-X start
    name_controls();
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      $display("control output %0d: %s", i, control_name[i]);
    end
    sequence_name = "power-on";
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    $display("[%0.3f ns] %s: rst_n, ring_rst_n and trst_n low from the all-X start", $realtime, sequence_name);
    fork
      begin
        #5.6;
        trst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    report_known("power-on release");
    check_alive("power-on");

    // Reset the core alone
    sequence_name = "rst_n alone";
    $display("[%0.3f ns] %s: 4 clk cycles", $realtime, sequence_name);
    core_reset_pulse();
    report_known("rst_n release");
    check_alive("rst_n alone");

    // Reset the ring alone
    sequence_name = "ring_rst_n alone";
    $display("[%0.3f ns] %s: 4 ring_clk cycles", $realtime, sequence_name);
    ring_reset_pulse();
    report_known("ring_rst_n release");
    check_alive("ring_rst_n alone");

    // Reset the TAP alone
    sequence_name = "trst_n alone";
    $display("[%0.3f ns] %s: 5.6 ns", $realtime, sequence_name);
    tap_reset_pulse();
    report_known("trst_n release");
    check_alive("trst_n alone");

    // Reset everything again from a running block
    sequence_name = "all resets together";
    $display("[%0.3f ns] %s", $realtime, sequence_name);
    fork
      tap_reset_pulse();
      core_reset_pulse();
      ring_reset_pulse();
    join
    report_known("all resets release");
    check_alive("all resets together");

    // Report
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      if (unknown_events[i] > 0) begin
        $display("%s unknown at %0d checks", control_name[i], unknown_events[i]);
      end
    end
    $display("[%0.3f ns] %0d errors", $realtime, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000;
    $display("ERROR watchdog at %0.3f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
