// CONTROL writes aimed at a tensor's first beat, through probes of the core

  // Probes
  // Samples count clk edges from the arming of a trial, and each probe keeps
  // the first sample at which it was seen. The core's signals are read at
  // the edge before its registers update, so a sample shows what the core
  // acts on at that edge.
  bit window_armed = 1'b0;
  int window_sample = 0;
  int window_beat = -1;
  int window_busy = -1;
  bit window_early_busy = 1'b0;
  int window_write = -1;
  bit window_write_busy = 1'b0;
  int window_setup = -1;
  real window_setup_lead = 0.0;
  int window_sight = -1;
  int window_sight_setup = -1;
  realtime window_clk_edge = 0;
  realtime window_apb_edge = 0;

  always @(posedge apb_pclk) window_apb_edge = $realtime;

  always @(posedge clk) begin
    window_clk_edge = $realtime;
    if (window_armed) begin
      window_sample++;

      // First beat, and busy as the core sees it
      if (window_beat < 0) begin
        if (dut.u_apb.status[0]) window_early_busy = 1'b1;
        if (dut.u_ingress.accept) window_beat = window_sample;
      end else if (window_busy < 0 && dut.u_apb.status[0]) begin
        window_busy = window_sample;
      end

      // Writes served by the core
      if (dut.u_apb.serve && dut.u_apb.request_write) begin
        if (dut.u_apb.request_address == RegControl[5:2] && window_write < 0) begin
          window_write = window_sample;
          window_write_busy = dut.u_apb.status[0];
        end
        if (dut.u_apb.request_address == RegScratch[5:2] && window_sight < 0) window_sight = window_sample;
      end

      // Setup phases at the pins
      if (apb_psel && apb_pwrite && apb_paddr == RegControl && window_setup < 0) begin
        window_setup = window_sample;
        window_setup_lead = $realtime - window_apb_edge;
      end
      if (apb_psel && apb_pwrite && apb_paddr == RegScratch && window_sight_setup < 0)
        window_sight_setup = window_sample;
    end
  end

  task automatic window_arm();
    window_sample = 0;
    window_beat = -1;
    window_busy = -1;
    window_early_busy = 1'b0;
    window_write = -1;
    window_setup = -1;
    window_sight = -1;
    window_sight_setup = -1;
    window_armed = 1'b1;
  endtask

  // CONTROL write beside the test, which queues the stream meanwhile
  bit window_write_go = 1'b0;
  logic [31:0] window_write_value = '0;

  always begin
    wait (window_write_go);
    write_ok(RegControl, window_write_value, "control_window: CONTROL write");
    window_write_go = 1'b0;
  end

  // One trial: a SCRATCH write at the trial's phase measures how many clk
  // edges a core write takes from its setup phase to the core. The CONTROL
  // write follows a few APB cycles later, at nearly the same phase, and
  // eco_gap_16 is queued so that its first beat is taken target cycles
  // before that write reaches the core.
  task automatic window_trial(input int trial, input int trials, input int target, ref int hits);
    string what;
    string verdict;
    real lead;
    real ahead;
    int latency;
    int delay;
    int offset;
    int waited;
    bit setting;
    bit expected;
    bit hit;
    logic [31:0] value;
    int gap;
    real rate;
    what = $sformatf("control_window, trial %0d", trial);
    setting = serial_load;
    read_expect(RegControl, {31'h0, setting}, {what, ": CONTROL before"});

    // APB edge at the trial's lead on the next clk edge. The lead grows by
    // 2 ps an APB cycle, so the band of 4 ps each way is met within 625 cycles.
    lead = (real'(trial) + 0.5) * clk_period / real'(trials);
    wait_apb_cycles(4);
    waited = 0;
    while (waited < 700) begin
      @(posedge apb_pclk);
      ahead = window_clk_edge + clk_period - $realtime;
      if (ahead > lead - 0.004 && ahead < lead + 0.004) break;
      waited++;
    end
    if (waited >= 700) fail_now($sformatf("%s: no APB edge %0.0f ps ahead of clk", what, lead * 1000.0));
    #0.1;
    window_arm();

    // Sighting write
    write_ok(RegScratch, 32'hC0DE_0000 | 32'(trial), what);
    if (window_sight < 0 || window_sight_setup < 0) fail_now({what, ": SCRATCH write not seen at the core"});
    latency = window_sight - window_sight_setup;
    wait_apb_cycles(6);
    #0.1;

    // CONTROL write, and the stream timed against it. The source drives a
    // queued beat at the next edge, and the ingress takes it at the one after.
    delay = latency - 2 - target;
    if (delay < 0) delay = 0;
    timing_arm();
    window_write_value = {31'h0, !setting};
    window_write_go = 1'b1;
    wait (window_setup >= 0);
    #(clk_period / 4.0);
    repeat (delay) @(posedge clk);
    #(clk_period / 4.0);
    queue("eco_gap_16");
    wait (!window_write_go);
    waited = 0;
    while ((window_beat < 0 || window_busy < 0) && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (window_beat < 0 || window_busy < 0) fail_now({what, ": first beat or busy not seen at the core"});
    window_armed = 1'b0;
    if (window_write < 0) fail_now({what, ": CONTROL write not seen at the core"});

    // Window as the core saw it
    offset = window_write - window_beat;
    if (window_early_busy) report_error({what, ": busy before the tensor's first beat"});
    if (window_busy - window_beat < 2 || window_busy - window_beat > 3)
      report_error($sformatf("%s: busy first seen %0d clk edges after the first beat, expected 2 or 3", what,
                             window_busy - window_beat));
    hit = offset >= 0 && offset <= 2 && !window_write_busy;
    if (hit) hits++;

    // Setting in force: read back, and the gap of the stream
    expected = window_write_busy ? setting : !setting;
    read_value(RegControl, value, what);
    if (value != {31'h0, expected})
      report_error($sformatf("%s: CONTROL reads %08h after the write, expected %08h", what, value, {31'h0, expected}));
    serial_load = expected;
    timing_finish(what);
    gap_check(what, 1024, 1, gap, rate);
    read_expect(RegControl, {31'h0, expected}, {what, ": CONTROL once idle"});
    verdict = "miss";
    if (hit) verdict = "hit";
    $display("%s: setup %0.0f ps ahead of clk, %0d edges to the core, aimed at %0d, reached it at %0d, busy at %0d, wrote %0d, reads %0d, gap %0d, %s",
             what, window_setup_lead * 1000.0, latency, target, offset, window_busy - window_beat, !setting,
             value[0], gap, verdict);
  endtask

  // Aims cycle through the first-beat cycle and the two after it, and the
  // cycle before it. +window_offset moves every aim, and +window_floor sets
  // the least number of hits.
  task automatic test_control_window();
    int aims[6];
    int trials;
    int offset;
    int floor;
    int hits;
    metal_only("control_window");
    stream_defaults();
    if (!$value$plusargs("window_floor=%d", floor)) fail_now("control_window: no +window_floor");
    if (!$value$plusargs("window_offset=%d", offset)) offset = 0;
    set_serial_load(1'b0, "control_window");
    aims = '{0, 1, 2, 0, 1, -1};
    trials = 12;
    hits = 0;
    for (int trial = 0; trial < trials; trial++) window_trial(trial, trials, aims[trial % 6] + offset, hits);
    $display("FIGURE control_window_hits %0d", hits);
    if (hits < floor) report_error($sformatf("control_window: %0d hits, below the floor of %0d", hits, floor));
    set_serial_load(1'b0, "control_window");
  endtask

  always begin
    wait (test_id == 41);
    test_control_window();
    test_id = 0;
  end
