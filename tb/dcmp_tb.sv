// Self-checking top-level testbench of dcmp
`timescale 1ns/1ps

module dcmp_tb;

  // Limits
  localparam int MaxBeats = 4096;
  localparam int StallCycles = 5000;
  localparam int ApbTimeout = 64;
  localparam int CoreAccessLimit = 12;
  localparam real ApbPeriod = 9.998;
  localparam real ApbPhase = 3.7;
  localparam real MinResetNs = 80.0;

  // Revision under test: the ECO revision writes tables into decoding lanes
`ifdef DCMP_ECO
  localparam bit EcoRevision = 1'b1;
`else
  localparam bit EcoRevision = 1'b0;
`endif

  // The metal revision adds CONTROL and reads its own ID. Its build also
  // defines DCMP_ECO, since with SERIAL_LOAD clear it is the ECO revision.
`ifdef DCMP_M1
  localparam bit MetalRevision = 1'b1;
`else
  localparam bit MetalRevision = 1'b0;
`endif
  localparam logic [23:0] IdRevision = MetalRevision ? 24'hDC0D02 : 24'hDC0D01;

  // SERIAL_LOAD as last written while idle, cleared by a core reset
  bit serial_load = 1'b0;

  function automatic bit overlapped_load();
    return EcoRevision && !serial_load;
  endfunction

  // Register map
  localparam logic [11:0] RegId = 12'h000;
  localparam logic [11:0] RegIrqEnable = 12'h004;
  localparam logic [11:0] RegIrqStatus = 12'h008;
  localparam logic [11:0] RegErrorStatus = 12'h010;
  localparam logic [11:0] RegStatus = 12'h014;
  localparam logic [11:0] RegTensors = 12'h018;
  localparam logic [11:0] RegDropped = 12'h01C;
  localparam logic [11:0] RegPerfSymbols = 12'h020;
  localparam logic [11:0] RegPerfCycles = 12'h024;
  localparam logic [11:0] RegPerfLoad = 12'h028;
  localparam logic [11:0] RegPerfClear = 12'h02C;
  localparam logic [11:0] RegScratch = 12'h030;
  localparam logic [11:0] RegControl = 12'h034;

  // Unmapped address of the back-to-back group, and an alias of CONTROL
  // for the list of unmapped addresses in the metal revision
  localparam logic [11:0] UnmappedProbe = MetalRevision ? 12'h038 : 12'h034;
  localparam logic [11:0] UnmappedAlias = MetalRevision ? 12'h434 : 12'h034;

  // Egress ready patterns
  localparam int ReadyHigh = 0;
  localparam int ReadyToggle = 1;
  localparam int ReadyRandom = 2;
  localparam int ReadyBursts = 3;
  localparam int ReadyLow = 4;
  localparam int ReadyPeriodic = 5;

  // Core reset cut points
  localparam int CutInput = 0;
  localparam int CutOutput = 1;
  localparam int CutStalled = 2;
  localparam int CutIdle = 3;
  localparam int CutBeat = 4;

  // Reset kinds
  localparam int ResetCore = 0;
  localparam int ResetApb = 1;
  localparam int ResetBoth = 2;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic s_axis_tlast = 1'b0;
  wire [255:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  wire m_axis_tlast;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  dcmp dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  // apb_pclk runs 2 ps short of 10 ns, so its phase against clk drifts
  // through every position instead of repeating one.
  real clk_period = 1.25;
  real reset_hold = MinResetNs;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.25;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(ApbPhase);
    forever begin
      apb_pclk = ~apb_pclk;
      #(ApbPeriod / 2.0);
    end
  end

  // Random numbers
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] word;
    word = random_word();
    return int'(word % 32'(limit));
  endfunction

  // Reporting
  string test_name = "formats";
  int error_count = 0;
  int lanes = 4;

  task automatic fail_now(input string message);
    $display("[%0.3f ns] BENCH FAIL: %s", $realtime, message);
    $finish(0);
  endtask

  function automatic void report_error(input string message);
    error_count++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish(0);
    end
  endfunction

  // Stream source
  // Bit 257 of a queued beat marks a table beat (counts or symbol list) of a
  // tensor that follows another in its case, before which the source can hold
  // tvalid low for exactly pace_idle cycles. The first tensor's tables load
  // with nothing decoding, so they are not paced.
  logic [257:0] input_queue[$];
  int gap_percent = 0;
  int pace_idle = 0;
  int idle_cycles = 0;
  longint input_beats = 0;
  longint cycle = 0;
  longint progress_cycle = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        if (input_queue.size() != 0) void'(input_queue.pop_front());
        input_beats++;
        progress_cycle = cycle;
      end
      if (!s_axis_tvalid || s_axis_tready) begin
        if (input_queue.size() != 0 && (!input_queue[0][257] || idle_cycles >= pace_idle)
            && random_below(100) >= gap_percent) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= input_queue[0][255:0];
          s_axis_tlast <= input_queue[0][256];
          idle_cycles = 0;
        end else begin
          logic [31:0] noise;
          noise = random_word();
          idle_cycles++;
          s_axis_tvalid <= 1'b0;
          s_axis_tdata <= {8{noise}};
          s_axis_tlast <= noise[7];
        end
      end
    end
  end

  // Header divide watch. While armed, the cycles in which a beat is offered and not taken are
  // counted from each header beat to the third beat after it. The first two go to the skid
  // buffer, and the third waits for the divide by three.
  bit divide_armed = 1'b0;
  bit divide_header_next = 1'b1;
  int divide_beats = -1;
  int divide_low = 0;
  int divide_counts[$];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_header_next = 1'b1;
      divide_beats = -1;
    end else if (s_axis_tvalid && s_axis_tready) begin
      if (divide_header_next && divide_armed) begin
        divide_beats = 0;
        divide_low = 0;
      end else if (divide_beats >= 0) begin
        divide_beats++;
        if (divide_beats == 3) begin
          divide_counts.push_back(divide_low);
          divide_beats = -1;
        end
      end
      divide_header_next = s_axis_tlast;
    end else if (divide_beats >= 0) begin
      if (s_axis_tvalid) divide_low++;
      else divide_beats = -1;
    end
  end

  // Egress ready
  int ready_mode = ReadyHigh;
  int ready_percent = 50;
  int ready_period = 4;
  int ready_low = 1;
  int ready_phase = 0;
  int burst_left = 0;

  always @(posedge clk) begin
    case (ready_mode)
      ReadyHigh: m_axis_tready <= 1'b1;
      ReadyToggle: m_axis_tready <= ~m_axis_tready;
      ReadyRandom: m_axis_tready <= (random_below(100) < ready_percent);
      ReadyBursts: begin
        if (burst_left == 0) begin
          m_axis_tready <= ~m_axis_tready;
          burst_left = 1 + random_below(24);
        end else begin
          burst_left--;
        end
      end
      ReadyPeriodic: begin
        m_axis_tready <= ready_phase >= ready_low;
        ready_phase = (ready_phase + 1) % ready_period;
      end
      default: m_axis_tready <= 1'b0;
    endcase
  end

  // Egress monitor
  logic [256:0] expected_queue[$];
  string expected_case[$];
  int expected_index[$];
  longint output_beats = 0;
  int core_release_edges = 0;
  bit egress_waiting = 1'b0;
  logic [256:0] egress_held;
  bit measure_armed = 1'b0;
  bit measure_done = 1'b0;
  longint measure_first = 0;
  longint measure_last = 0;
  longint measure_count = 0;

  // Egress timing of each tensor while timing_armed is set
  bit timing_armed = 1'b0;
  bit timing_open = 1'b0;
  longint tensor_first[$];
  longint tensor_last[$];
  int tensor_beats[$];

  function automatic void check_egress_beat(input logic [256:0] beat);
    logic [256:0] expected;
    string name;
    int index;
    int word;
    if (expected_queue.size() == 0) begin
      report_error($sformatf("unexpected egress beat, tlast %0b, word 0 %016h", beat[256], beat[63:0]));
      return;
    end
    expected = expected_queue.pop_front();
    name = expected_case.pop_front();
    index = expected_index.pop_front();
    if (beat == expected) return;
    word = 0;
    while (word < 3 && beat[64*word +: 64] == expected[64*word +: 64]) word++;
    report_error($sformatf("%s egress beat %0d: tlast %0b (expected %0b), word %0d %016h (expected %016h)",
                           name, index, beat[256], expected[256], word,
                           beat[64*word +: 64], expected[64*word +: 64]));
  endfunction

  always @(posedge clk) begin
    logic [256:0] beat;
    cycle++;
    beat = {m_axis_tlast, m_axis_tdata};
    if (!rst_n || core_release_edges < 2) begin
      if (s_axis_tready) report_error("s_axis_tready high during core reset");
      if (m_axis_tvalid) report_error("m_axis_tvalid high during core reset");
      if (rst_n) core_release_edges++;
      egress_waiting = 1'b0;
    end else begin
      if (egress_waiting && !m_axis_tvalid) report_error("m_axis_tvalid fell before its beat moved");
      else if (egress_waiting && beat != egress_held) report_error("egress beat changed before it moved");
      if (m_axis_tvalid && input_beats == 0) report_error("egress not idle after core reset: tvalid before any input beat");
      if (m_axis_tvalid && m_axis_tready) begin
        output_beats++;
        progress_cycle = cycle;
        check_egress_beat(beat);
        if (timing_armed) begin
          if (!timing_open) begin
            tensor_first.push_back(cycle);
            tensor_beats.push_back(0);
            timing_open = 1'b1;
          end
          tensor_beats[tensor_beats.size() - 1]++;
          if (m_axis_tlast) begin
            tensor_last.push_back(cycle);
            timing_open = 1'b0;
          end
        end
        if (measure_armed) begin
          if (measure_count == 0) measure_first = cycle;
          measure_count++;
          if (m_axis_tlast) begin
            measure_last = cycle;
            measure_armed = 1'b0;
            measure_done = 1'b1;
          end
        end
      end
      egress_waiting = m_axis_tvalid && !m_axis_tready;
      egress_held = beat;
    end
  end

  // Outputs at reset assertion
  always @(negedge rst_n) begin
    #0.001;
    if (!rst_n && s_axis_tready) report_error("s_axis_tready did not fall with rst_n");
    if (!rst_n && m_axis_tvalid) report_error("m_axis_tvalid did not fall with rst_n");
  end

  always @(negedge apb_presetn) begin
    #0.001;
    if (!apb_presetn && apb_pready) report_error("apb_pready did not fall with apb_presetn");
  end

  // APB reset monitor
  int apb_release_edges = 0;

  always @(posedge apb_pclk) begin
    if (!apb_presetn || apb_release_edges < 2) begin
      if (apb_pready) report_error("apb_pready high during APB reset");
      if (apb_presetn) apb_release_edges++;
    end
  end

  always @(posedge apb_presetn) begin
    if (irq) report_error("irq still high at the end of an APB reset");
  end

  // APB master
  // Pins are driven from this block with non-blocking assignments, since
  // the simulator turns them into blocking ones inside tasks, which would
  // race the design at the clock edge. The block also checks each answer,
  // which keeps the tasks below small. It runs a queue of transfers, and in
  // a back-to-back group it starts the next setup phase in the cycle after
  // an access phase ends, with psel held high.
  localparam int CheckNone = 0;
  localparam int CheckValue = 1;
  localparam int CheckError = 2;
  localparam int CheckOk = 3;

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0]  check;
    logic [31:0] expected;
  } apb_step_t;

  typedef struct packed {
    logic [31:0] data;
    logic        error;
    logic        aborted;
    logic        fresh;
    logic [7:0]  cycles;
  } apb_result_t;

  bit apb_busy = 1'b0;
  bit apb_latency_checks = 1'b1;
  apb_step_t apb_steps[$];
  apb_result_t apb_results[$];
  bit apb_back_to_back = 1'b0;
  string apb_group = "";
  int apb_group_size = 0;
  int apb_step_index = 0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  int apb_check = CheckNone;
  logic [31:0] apb_expected = '0;
  string apb_what = "";
  bit apb_done = 1'b0;
  bit apb_done_error = 1'b0;
  bit apb_done_aborted = 1'b0;
  logic [31:0] apb_done_data = '0;
  int apb_state = 0;
  int apb_cycles = 0;
  bit apb_fresh = 1'b0;
  realtime apb_release_time = 0;
  int apb_edges_after_reset = 0;
  bit apb_first_cycle = 1'b0;

  function automatic bit apb_domain(input logic [11:0] address);
    return address[11:2] == 10'h000 || address[11:2] == 10'h001 || address[11:2] == 10'h002;
  endfunction

  function automatic void apb_check_answer();
    string access;
    string kind;
    kind = "read";
    if (apb_request_write) kind = "write";
    access = $sformatf("%s: %s of %03h", apb_what, kind, apb_request_address);
    apb_results.push_back('{apb_done_data, apb_done_error, apb_done_aborted, apb_fresh, 8'(apb_cycles)});
    if (apb_done_aborted) begin
      if (apb_check != CheckNone) report_error({access, " abandoned by APB reset"});
      return;
    end
    // The APB logic leaves reset on the second edge, so an access set up in
    // the first cycle after apb_presetn rises must wait at least once.
    if (apb_first_cycle && apb_cycles < 3)
      report_error($sformatf("%s started in the first cycle after the APB reset and did not wait", access));
    if (apb_latency_checks) begin
      if (apb_domain(apb_request_address) && apb_cycles != 2)
        report_error($sformatf("%s answered after %0d cycles, not at once", access, apb_cycles));
      else if (apb_cycles > CoreAccessLimit)
        report_error($sformatf("%s took %0d apb_pclk cycles, more than %0d", access, apb_cycles, CoreAccessLimit));
    end
    if (apb_done_error && apb_done_data != 0)
      report_error($sformatf("%s ended with apb_pslverr and read %08h, not 0", access, apb_done_data));
    case (apb_check)
      CheckValue: begin
        if (apb_done_error) report_error({access, " ended with apb_pslverr"});
        else if (apb_done_data != apb_expected)
          report_error($sformatf("%s reads %08h, expected %08h", access, apb_done_data, apb_expected));
      end
      CheckError: if (!apb_done_error) report_error({access, " ended without apb_pslverr"});
      CheckOk: if (apb_done_error) report_error({access, " ended with apb_pslverr"});
      default: ;
    endcase
  endfunction

  always @(posedge apb_pclk or negedge apb_presetn) begin
    apb_step_t step;
    bit start;
    start = 1'b0;
    if (!apb_presetn) begin
      // The reset abandons the transfer in flight and the rest of its group.
      if (apb_state != 0) begin
        apb_done_aborted = 1'b1;
        apb_check_answer();
        apb_steps.delete();
        apb_done = 1'b1;
      end
      apb_state = 0;
      apb_edges_after_reset = 0;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end else begin
      if (apb_edges_after_reset < 2) apb_edges_after_reset++;
      case (apb_state)
        0: start = apb_steps.size() != 0;
        1: begin
          apb_penable <= 1'b1;
          apb_cycles++;
          apb_state = 2;
        end
        default: begin
          if (apb_pready) begin
            apb_done_data = apb_prdata;
            apb_done_error = apb_pslverr;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_state = 0;
            apb_check_answer();
            if (apb_steps.size() == 0) apb_done = 1'b1;
            else start = apb_back_to_back;
          end else begin
            apb_cycles++;
            if (apb_cycles > ApbTimeout) begin
              report_error($sformatf("%s: APB transfer to %03h did not complete in %0d cycles, abandoned",
                                     apb_what, apb_paddr, ApbTimeout));
              apb_psel <= 1'b0;
              apb_penable <= 1'b0;
              apb_state = 0;
              apb_done_error = 1'b1;
              apb_results.push_back('{32'h0, 1'b1, 1'b0, apb_fresh, 8'hFF});
              apb_steps.delete();
              apb_done = 1'b1;
            end
          end
        end
      endcase

      // Setup phase of the next transfer
      if (start) begin
        step = apb_steps.pop_front();
        apb_request_write = step.write;
        apb_request_address = step.address;
        apb_check = int'(step.check);
        apb_expected = step.expected;
        apb_what = (apb_group_size > 1) ? $sformatf("%s, transfer %0d", apb_group, apb_step_index) : apb_group;
        apb_step_index++;
        apb_done_aborted = 1'b0;
        apb_done_error = 1'b0;
        apb_done_data = '0;
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= step.write;
        apb_paddr <= step.address;
        apb_pwdata <= step.write ? step.data : random_word();
        apb_cycles = 1;
        apb_state = 1;
        apb_fresh = $realtime - apb_release_time < 4.0 * ApbPeriod;
        apb_first_cycle = apb_edges_after_reset == 1;
      end
    end
  end

  // Runs a group of transfers, back to back or with an idle cycle between
  // them, and returns one result for each transfer that started.
  task automatic apb_run(ref apb_step_t steps[$], input bit back_to_back, input string what,
                         ref apb_result_t results[$]);
    while (apb_busy) @(posedge apb_pclk);
    apb_busy = 1'b1;
    while (!apb_presetn) @(posedge apb_presetn);
    apb_group = what;
    apb_group_size = steps.size();
    apb_step_index = 0;
    apb_back_to_back = back_to_back;
    apb_results.delete();
    apb_done = 1'b0;
    apb_done_aborted = 1'b0;
    apb_done_error = 1'b0;
    apb_done_data = '0;
    foreach (steps[i]) apb_steps.push_back(steps[i]);
    wait (apb_done);
    results = apb_results;
    apb_busy = 1'b0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input int check, input logic [31:0] expected, input string what);
    apb_step_t steps[$];
    apb_result_t results[$];
    steps.push_back('{write, address, data, 2'(check), expected});
    apb_run(steps, 1'b0, what, results);
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] value, input string what);
    apb_transfer(1'b0, address, '0, CheckOk, '0, what);
    value = apb_done_data;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    apb_transfer(1'b0, address, '0, CheckValue, expected, what);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] value, input string what);
    apb_transfer(1'b1, address, value, CheckOk, '0, what);
  endtask

  task automatic apb_raw(input bit write, input logic [11:0] address, input logic [31:0] data, input string what,
                         output logic [31:0] value, output bit error, output bit aborted);
    apb_transfer(write, address, data, CheckNone, '0, what);
    value = apb_done_data;
    error = apb_done_error;
    aborted = apb_done_aborted;
  endtask

  task automatic access_error(input bit write, input logic [11:0] address, input string what);
    apb_transfer(write, address, random_word(), CheckError, '0, what);
  endtask

  // Reference vectors
  logic [256:0] beat_memory[0:MaxBeats];
  logic [31:0] expect_memory[0:3];
  logic [31:0] expected_status = '0;
  logic [31:0] expected_tensors = '0;
  logic [31:0] expected_dropped = '0;
  logic [31:0] expected_symbols = '0;
  string good_cases[$];
  string error_cases[$];
  int case_headers[$];
  string small_case = "int8_basic";
  string long_case = "back_to_back";

  // Each case has a three-lane variant of the same name and aim.
  function automatic string case_folder();
    return (lanes == 3) ? "tests/cases/three_lanes/" : "tests/cases/";
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Number of table beats behind a header beat, 0 if the header is not valid
  function automatic int header_table_beats(input logic [255:0] header);
    int beats;
    int symbols;
    if (header[15:0] != 16'hDC5A || header[23:16] > 8'd2 || int'(header[31:24]) != lanes) return 0;
    beats = 0;
    for (int l = 0; l < lanes; l++) begin
      symbols = int'(header[64 + 16 * l +: 16]);
      if (symbols < 1 || symbols > 320) return 0;
      beats += 1 + (symbols + 15) / 16;
    end
    return beats;
  endfunction

  // Case loader, run from this block so that its body is compiled once
  bit load_request = 1'b0;
  string load_name = "";
  int load_inputs = 0;
  int load_outputs = 0;

  always begin
    string directory;
    string path;
    wait (load_request);
    directory = {case_folder(), load_name, "/"};

    path = {directory, "in.hex"};
    if (!file_exists(path)) fail_now($sformatf("cannot read %s", path));
    for (int i = 0; i <= MaxBeats; i++) beat_memory[i] = '0;
    $readmemh(path, beat_memory);
    load_inputs = int'(beat_memory[0][31:0]);
    if (beat_memory[0][256:32] != 0 || load_inputs >= MaxBeats || load_inputs == 0) fail_now($sformatf("%s: bad beat count", path));
    if (!beat_memory[load_inputs][256]) fail_now($sformatf("%s: the last beat has no tlast", path));
    // Table beats of each valid header, read as the specification lays them out
    case_headers.delete();
    begin
      int table_left;
      bit tensor_start;
      table_left = 0;
      tensor_start = 1'b1;
      for (int i = 1; i <= load_inputs; i++) begin
        bit table_beat;
        table_beat = 1'b0;
        if (tensor_start) begin
          case_headers.push_back(i - 1);
          table_left = (i == 1) ? 0 : header_table_beats(beat_memory[i][255:0]);
        end else if (table_left != 0) begin
          table_beat = 1'b1;
          table_left--;
        end
        tensor_start = beat_memory[i][256];
        if (tensor_start) table_left = 0;
        input_queue.push_back({table_beat, beat_memory[i]});
      end
    end

    path = {directory, "out.hex"};
    if (!file_exists(path)) fail_now($sformatf("cannot read %s", path));
    for (int i = 0; i <= MaxBeats; i++) beat_memory[i] = '0;
    $readmemh(path, beat_memory);
    load_outputs = int'(beat_memory[0][31:0]);
    if (beat_memory[0][256:32] != 0 || load_outputs >= MaxBeats) fail_now($sformatf("%s: bad beat count", path));
    for (int i = 1; i <= load_outputs; i++) begin
      expected_queue.push_back(beat_memory[i]);
      expected_case.push_back(load_name);
      expected_index.push_back(i - 1);
    end

    path = {directory, "expect.hex"};
    if (!file_exists(path)) fail_now($sformatf("cannot read %s", path));
    for (int i = 0; i < 4; i++) expect_memory[i] = '0;
    $readmemh(path, expect_memory);
    expected_status = expected_status | expect_memory[0];
    expected_tensors = expected_tensors + expect_memory[1];
    expected_dropped = expected_dropped + expect_memory[2];
    expected_symbols = expected_symbols + expect_memory[3];
    load_request = 1'b0;
  end

  task automatic queue_case(input string name, output int input_count, output int output_count);
    load_name = name;
    load_request = 1'b1;
    wait (!load_request);
    input_count = load_inputs;
    output_count = load_outputs;
  endtask

  task automatic queue(input string name);
    int input_count;
    int output_count;
    queue_case(name, input_count, output_count);
  endtask

  // A header beat with a wrong magic is dropped with its own tlast.
  task automatic queue_bad_header(input int count);
    logic [255:0] data;
    for (int i = 0; i < count; i++) begin
      for (int j = 0; j < 8; j++) data[32*j +: 32] = random_word();
      data[15:0] = 16'h0BAD;
      input_queue.push_back({2'b01, data});
    end
    expected_status = expected_status | 32'h1;
    expected_dropped = expected_dropped + 32'(count);
  endtask

  function automatic void set_case_lists();
    good_cases.delete();
    error_cases.delete();
    good_cases.push_back("int8_basic");
    good_cases.push_back("bf16");
    good_cases.push_back("fp8");
    good_cases.push_back("back_to_back");
    good_cases.push_back("worst_case");
    good_cases.push_back("zero_runs");
    good_cases.push_back("complete_codes");
    error_cases.push_back("err_header");
    error_cases.push_back("err_table_oversubscribed");
    error_cases.push_back("err_table_count");
    error_cases.push_back("err_table_sum");
    error_cases.push_back("err_table_entry");
    error_cases.push_back("err_code");
    error_cases.push_back("err_overrun");
    error_cases.push_back("err_short");
    error_cases.push_back("err_chunk_empty");
    error_cases.push_back("err_chunk_length");
    error_cases.push_back("err_chunk_granules");
    error_cases.push_back("err_chunk_tokens");
    error_cases.push_back("err_words");
    error_cases.push_back("err_words_second");
    error_cases.push_back("err_code_limit");
    error_cases.push_back("err_chunk_all_empty");
    error_cases.push_back("err_overrun_then_chunk");
    error_cases.push_back("early_header");
    error_cases.push_back("early_list");
    error_cases.push_back("early_chunk_header");
    error_cases.push_back("early_segment");
    error_cases.push_back("early_tlast_zero_code");
    error_cases.push_back("late_tlast");
  endfunction

  // Completion and register checks
  function automatic logic [31:0] id_value();
    return {IdRevision, 8'(lanes)};
  endfunction

  function automatic logic [31:0] status_mask();
    return 32'h1FF | (((32'h1 << lanes) - 1) << 16);
  endfunction

  task automatic wait_stream_done_body(input string what);
    progress_cycle = cycle;
    while (input_queue.size() != 0 || s_axis_tvalid || expected_queue.size() != 0) begin
      @(posedge clk);
      if (cycle - progress_cycle > StallCycles)
        fail_now($sformatf("%s: no stream progress for %0d cycles, %0d input and %0d egress beats left",
                           what, StallCycles, input_queue.size(), expected_queue.size()));
    end
  endtask

  task automatic wait_status_idle(input string what);
    logic [31:0] value;
    for (int i = 0; i < 16; i++) begin
      read_value(RegStatus, value, what);
      if (value == 0) return;
    end
    report_error($sformatf("%s: STATUS reads %08h after the stream ended", what, value));
  endtask

  task automatic check_registers_body(input string what);
    logic [31:0] cycles;
    logic [31:0] load;
    wait_status_idle(what);
    read_expect(RegErrorStatus, expected_status, {what, ": ERROR_STATUS"});
    read_expect(RegTensors, expected_tensors, {what, ": TENSORS"});
    read_expect(RegDropped, expected_dropped, {what, ": DROPPED"});
    read_expect(RegPerfSymbols, expected_symbols, {what, ": PERF_SYMBOLS"});

    // Each lane keeps at most two tokens a cycle
    read_value(RegPerfCycles, cycles, what);
    read_value(RegPerfLoad, load, what);
    if (64'(cycles) * 64'(2 * lanes) < 64'(expected_symbols))
      report_error($sformatf("%s: PERF_CYCLES %0d too low for %0d symbols", what, cycles, expected_symbols));
    if (expected_symbols != 0 && load == 0)
      report_error($sformatf("%s: PERF_LOAD is 0 after tables were loaded", what));
  endtask

  task automatic clear_error_status_body(input string what);
    write_ok(RegErrorStatus, 32'hFFFF_FFFF, what);
    expected_status = '0;
    read_expect(RegErrorStatus, 32'h0, {what, ": ERROR_STATUS after clearing"});
  endtask

  task automatic run_alone_body(input string name);
    queue(name);
    wait_stream_done_body(name);
    check_registers_body(name);
    clear_error_status_body(name);
  endtask

  task automatic run_group(ref string names[$], input string what);
    foreach (names[i]) queue(names[i]);
    wait_stream_done(what);
    check_registers(what);
    clear_error_status(what);
  endtask

  task automatic wait_apb_cycles(input int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  task automatic check_irq_body(input logic [31:0] enable, input string what);
    logic [31:0] expected;
    expected = expected_status & enable;
    wait_apb_cycles(12);
    read_expect(RegIrqStatus, expected, {what, ": IRQ_STATUS"});
    if (irq != (expected != 0)) report_error($sformatf("%s: irq is %0b with IRQ_STATUS %08h", what, irq, expected));
  endtask

  // Reset pins never move within 20 ps of a clock edge, so that the
  // monitors and the design agree on the edge that first sees them.
  task automatic clear_of_edges();
    real now;
    real clk_phase;
    real apb_phase;
    for (int i = 0; i < 8; i++) begin
      now = $realtime;
      clk_phase = now - clk_period / 2.0 * $floor(now / (clk_period / 2.0));
      apb_phase = now - ApbPhase - ApbPeriod / 2.0 * $floor((now - ApbPhase) / (ApbPeriod / 2.0));
      if (clk_phase > 0.02 && clk_phase < clk_period / 2.0 - 0.02 && apb_phase > 0.02 && apb_phase < ApbPeriod / 2.0 - 0.02) return;
      #0.025;
    end
  endtask

  // Resets
  task automatic core_reset_assert();
    clear_of_edges();
    rst_n = 1'b0;
    core_release_edges = 0;
    egress_waiting = 1'b0;
    input_beats = 0;
    output_beats = 0;
    input_queue.delete();
    expected_queue.delete();
    expected_case.delete();
    expected_index.delete();
    expected_status = '0;
    expected_tensors = '0;
    expected_dropped = '0;
    expected_symbols = '0;
    serial_load = 1'b0;
  endtask

  task automatic apb_reset_assert();
    clear_of_edges();
    apb_presetn = 1'b0;
    apb_release_edges = 0;
  endtask

  task automatic assert_resets(input int kind);
    if (kind != ResetApb) core_reset_assert();
    if (kind != ResetCore) apb_reset_assert();
  endtask

  task automatic release_resets(input int kind);
    clear_of_edges();
    if (kind != ResetApb) rst_n = 1'b1;
    if (kind != ResetCore) begin
      apb_presetn = 1'b1;
      apb_release_time = $realtime;
    end
  endtask

  task automatic core_reset_release();
    clear_of_edges();
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_release();
    clear_of_edges();
    apb_presetn = 1'b1;
    apb_release_time = $realtime;
  endtask

  task automatic check_reset_values_body(input string what);
    read_expect(RegId, id_value(), {what, ": ID"});
    read_expect(RegIrqEnable, 32'h0, {what, ": IRQ_ENABLE"});
    read_expect(RegIrqStatus, 32'h0, {what, ": IRQ_STATUS"});
    read_expect(RegErrorStatus, 32'h0, {what, ": ERROR_STATUS"});
    read_expect(RegStatus, 32'h0, {what, ": STATUS"});
    read_expect(RegTensors, 32'h0, {what, ": TENSORS"});
    read_expect(RegDropped, 32'h0, {what, ": DROPPED"});
    read_expect(RegPerfSymbols, 32'h0, {what, ": PERF_SYMBOLS"});
    read_expect(RegPerfCycles, 32'h0, {what, ": PERF_CYCLES"});
    read_expect(RegPerfLoad, 32'h0, {what, ": PERF_LOAD"});
    read_expect(RegScratch, 32'h0, {what, ": SCRATCH"});
    if (MetalRevision) read_expect(RegControl, 32'h0, {what, ": CONTROL"});
    if (irq) report_error($sformatf("%s: irq high after reset", what));
  endtask

  // Check services
  // Each composite check runs in this one process, so that its body is
  // compiled once rather than at every place that calls it.
  int service_request = 0;
  string service_what = "";
  logic [31:0] service_value = '0;

  always begin
    wait (service_request != 0);
    case (service_request)
      1: wait_stream_done_body(service_what);
      2: check_registers_body(service_what);
      3: clear_error_status_body(service_what);
      4: check_irq_body(service_value, service_what);
      5: check_reset_values_body(service_what);
      6: check_reset_values_core_body(service_what);
      default: run_alone_body(service_what);
    endcase
    service_request = 0;
  end

  task automatic call_service(input int id, input string what, input logic [31:0] value);
    service_what = what;
    service_value = value;
    service_request = id;
    wait (service_request == 0);
  endtask

  task automatic wait_stream_done(input string what);
    call_service(1, what, '0);
  endtask

  task automatic check_registers(input string what);
    call_service(2, what, '0);
  endtask

  task automatic clear_error_status(input string what);
    call_service(3, what, '0);
  endtask

  task automatic check_irq(input logic [31:0] enable, input string what);
    call_service(4, what, enable);
  endtask

  task automatic check_reset_values(input string what);
    call_service(5, what, '0);
  endtask

  task automatic check_reset_values_core(input string what);
    call_service(6, what, '0);
  endtask

  task automatic run_alone(input string name);
    call_service(7, name, '0);
  endtask

  // Formats, tables and back-to-back streams
  task automatic test_formats();
    logic [31:0] value;
    ready_mode = ReadyHigh;
    gap_percent = 0;
    foreach (good_cases[i]) run_alone(good_cases[i]);

    // Every case in one stream, no gap between tensors
    foreach (good_cases[i]) queue(good_cases[i]);
    while (input_beats == 0) @(posedge clk);
    read_value(RegStatus, value, "formats stream");
    if (expected_queue.size() != 0 && !value[0]) report_error("STATUS busy low while a tensor is in flight");
    wait_stream_done("formats stream");
    check_registers("formats stream");
    clear_error_status("formats stream");
    test_formats_corners();
  endtask

  // Egress back-pressure and ingress gaps
  task automatic test_backpressure();
    ready_mode = ReadyToggle;
    gap_percent = 0;
    run_group(good_cases, "tready toggling");

    ready_mode = ReadyRandom;
    ready_percent = 50;
    gap_percent = 30;
    run_group(good_cases, "tready random");

    ready_mode = ReadyBursts;
    gap_percent = 10;
    run_group(good_cases, "tready bursts");

    ready_mode = ReadyRandom;
    ready_percent = 85;
    gap_percent = 60;
    run_group(good_cases, "ingress gaps");
  endtask

  // Error cases, each followed by a good tensor inside its file
  task automatic test_errors();
    logic [31:0] enable;
    logic [31:0] bit_value;
    ready_mode = ReadyHigh;
    gap_percent = 0;
    foreach (error_cases[i]) begin
      case (i % 4)
        0: enable = status_mask();
        1: enable = 32'h1FF;
        2: enable = status_mask() & ~32'h1FF;
        default: enable = 32'h0;
      endcase
      write_ok(RegIrqEnable, enable, error_cases[i]);
      read_expect(RegIrqEnable, enable, {error_cases[i], ": IRQ_ENABLE"});
      queue(error_cases[i]);
      wait_stream_done(error_cases[i]);
      check_registers(error_cases[i]);
      if (expected_status == 0) $display("note: %s sets no error bit", error_cases[i]);
      check_irq(enable, error_cases[i]);

      // Writing 0 clears nothing, then one bit at a time
      write_ok(RegErrorStatus, 32'h0, error_cases[i]);
      read_expect(RegErrorStatus, expected_status, {error_cases[i], ": ERROR_STATUS after writing 0"});
      for (int b = 0; b < 32; b++) begin
        if (expected_status[b]) begin
          bit_value = 32'h1 << b;
          write_ok(RegErrorStatus, bit_value, error_cases[i]);
          expected_status = expected_status & ~bit_value;
          read_expect(RegErrorStatus, expected_status, $sformatf("%s: ERROR_STATUS after clearing bit %0d", error_cases[i], b));
        end
      end
      check_irq(enable, {error_cases[i], " cleared"});
    end
    write_ok(RegIrqEnable, 32'h0, "errors");

    // All error cases in one stream under back-pressure
    ready_mode = ReadyRandom;
    ready_percent = 60;
    gap_percent = 20;
    run_group(error_cases, "error stream");
    test_errors_corners();
  endtask

  // Throughput figures
  task automatic test_workload();
    logic [31:0] symbols;
    logic [31:0] cycles;
    real symbols_per_cycle;
    real bytes_per_cycle;
    real symbols_bound;
    real bytes_bound;
    ready_mode = ReadyHigh;
    gap_percent = 0;

    write_ok(RegPerfClear, 32'h1, "workload");
    expected_symbols = '0;
    divide_counts.delete();
    divide_armed = lanes == 3;
    queue("workload_literal");
    wait_stream_done("workload_literal");
    check_registers("workload_literal");
    read_value(RegPerfSymbols, symbols, "workload_literal");
    read_value(RegPerfCycles, cycles, "workload_literal");
    if (cycles == 0) fail_now("workload_literal: PERF_CYCLES is 0");
    symbols_per_cycle = real'(symbols) / real'(cycles);
    $display("FIGURE symbols_per_cycle %0.3f", symbols_per_cycle);

    measure_count = 0;
    measure_done = 1'b0;
    measure_armed = 1'b1;
    queue("workload_runs");
    wait_stream_done("workload_runs");
    check_registers("workload_runs");
    if (!measure_done) fail_now("workload_runs: no tlast seen on the egress");
    bytes_per_cycle = 32.0 * real'(measure_count) / real'(measure_last - measure_first + 1);
    $display("FIGURE output_bytes_per_cycle %0.3f", bytes_per_cycle);

    // At three lanes s_axis_tready stays low for 26 cycles behind each header beat while
    // the ingress divides N by three.
    divide_armed = 1'b0;
    if (lanes == 3) begin
      if (divide_counts.size() != 2) report_error($sformatf("header divide seen for %0d of 2 tensors", divide_counts.size()));
      foreach (divide_counts[i]) begin
        $display("header %0d: s_axis_tready low for %0d cycles behind the header beat", i, divide_counts[i]);
        if (divide_counts[i] != 26) report_error($sformatf("header %0d: s_axis_tready low for %0d cycles, expected 26", i, divide_counts[i]));
      end
    end

    // Bounds of 98.75% and 96.875% of two symbols and 8 bytes a lane per cycle
    symbols_bound = (lanes == 3) ? 5.925 : 7.9;
    bytes_bound = (lanes == 3) ? 23.25 : 31.0;
    if (symbols_per_cycle < symbols_bound)
      report_error($sformatf("symbols_per_cycle %0.3f below %0.3f", symbols_per_cycle, symbols_bound));
    if (bytes_per_cycle < bytes_bound)
      report_error($sformatf("output_bytes_per_cycle %0.3f below %0.3f", bytes_per_cycle, bytes_bound));
  endtask

  // APB registers
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [11:0] unmapped[$];
    bit seen_set;
    bit error;
    bit aborted;
    int base;

    check_reset_values("after reset");

    // Byte address bits 1 and 0 are ignored
    read_expect(12'h001, id_value(), "ID at 001");
    read_expect(12'h002, id_value(), "ID at 002");
    read_expect(12'h003, id_value(), "ID at 003");
    write_ok(12'h033, 32'h1357_9BDF, "SCRATCH at 033");
    read_expect(12'h031, 32'h1357_9BDF, "SCRATCH at 031");

    // Read-write registers
    write_ok(RegIrqEnable, 32'hFFFF_FFFF, "IRQ_ENABLE");
    read_expect(RegIrqEnable, status_mask(), "IRQ_ENABLE all ones");
    write_ok(RegIrqEnable, 32'h0000_0155, "IRQ_ENABLE");
    read_expect(RegIrqEnable, 32'h0000_0155 & status_mask(), "IRQ_ENABLE pattern");
    write_ok(RegIrqEnable, 32'h0, "IRQ_ENABLE");
    read_expect(RegIrqEnable, 32'h0, "IRQ_ENABLE zero");
    for (int b = 0; b < 32; b++) begin
      write_ok(RegScratch, 32'h1 << b, "SCRATCH");
      read_expect(RegScratch, 32'h1 << b, $sformatf("SCRATCH walking one %0d", b));
    end
    pattern = 32'hFFFF_FFFF;
    write_ok(RegScratch, pattern, "SCRATCH");
    read_expect(RegScratch, pattern, "SCRATCH ones");
    pattern = 32'hA5C3_5A3C;
    write_ok(RegScratch, pattern, "SCRATCH");
    read_expect(RegScratch, pattern, "SCRATCH pattern");

    // Read-only registers ignore writes
    write_ok(RegId, 32'hFFFF_FFFF, "write ID");
    write_ok(RegIrqStatus, 32'hFFFF_FFFF, "write IRQ_STATUS");
    write_ok(RegStatus, 32'hFFFF_FFFF, "write STATUS");
    write_ok(RegTensors, 32'hFFFF_FFFF, "write TENSORS");
    write_ok(RegDropped, 32'hFFFF_FFFF, "write DROPPED");
    write_ok(RegPerfSymbols, 32'hFFFF_FFFF, "write PERF_SYMBOLS");
    write_ok(RegPerfCycles, 32'hFFFF_FFFF, "write PERF_CYCLES");
    write_ok(RegPerfLoad, 32'hFFFF_FFFF, "write PERF_LOAD");
    write_ok(RegErrorStatus, 32'hFFFF_FFFF, "write ERROR_STATUS");
    read_expect(RegId, id_value(), "ID after write");
    read_expect(RegIrqStatus, 32'h0, "IRQ_STATUS after write");
    read_expect(RegStatus, 32'h0, "STATUS after write");
    read_expect(RegTensors, 32'h0, "TENSORS after write");
    read_expect(RegDropped, 32'h0, "DROPPED after write");
    read_expect(RegPerfSymbols, 32'h0, "PERF_SYMBOLS after write");
    read_expect(RegPerfCycles, 32'h0, "PERF_CYCLES after write");
    read_expect(RegPerfLoad, 32'h0, "PERF_LOAD after write");
    read_expect(RegErrorStatus, 32'h0, "ERROR_STATUS after writing ones");
    if (irq) report_error("irq high with nothing enabled");

    // Unmapped addresses
    unmapped.push_back(12'h00C);
    unmapped.push_back(UnmappedAlias);
    unmapped.push_back(12'h038);
    unmapped.push_back(12'h03C);
    unmapped.push_back(12'h040);
    unmapped.push_back(12'h0FC);
    unmapped.push_back(12'h100);
    unmapped.push_back(12'h404);
    unmapped.push_back(12'h430);
    unmapped.push_back(12'h810);
    unmapped.push_back(12'hFFC);
    foreach (unmapped[i]) begin
      access_error(1'b0, unmapped[i], "unmapped read");
      access_error(1'b1, unmapped[i], "unmapped write");
    end
    read_expect(RegScratch, pattern, "SCRATCH after unmapped writes");
    read_expect(RegIrqEnable, 32'h0, "IRQ_ENABLE after unmapped writes");
    read_expect(RegErrorStatus, 32'h0, "ERROR_STATUS after unmapped writes");

    // PERF_CLEAR clears the three counters only
    queue(small_case);
    queue_bad_header(3);
    wait_stream_done("counters");
    check_registers("counters");
    write_ok(RegPerfClear, 32'hFFFF_FFFE, "PERF_CLEAR bit 0 low");
    read_expect(RegPerfSymbols, expected_symbols, "PERF_SYMBOLS after PERF_CLEAR with bit 0 low");
    write_ok(RegPerfClear, 32'h1, "PERF_CLEAR");
    expected_symbols = '0;
    read_expect(RegPerfSymbols, 32'h0, "PERF_SYMBOLS after PERF_CLEAR");
    read_expect(RegPerfCycles, 32'h0, "PERF_CYCLES after PERF_CLEAR");
    read_expect(RegPerfLoad, 32'h0, "PERF_LOAD after PERF_CLEAR");
    read_expect(RegTensors, expected_tensors, "TENSORS after PERF_CLEAR");
    read_expect(RegDropped, expected_dropped, "DROPPED after PERF_CLEAR");

    // Interrupt from a dropped header
    write_ok(RegIrqEnable, 32'h1, "IRQ_ENABLE");
    check_irq(32'h1, "HEADER enabled");
    write_ok(RegIrqEnable, 32'h2, "IRQ_ENABLE");
    check_irq(32'h2, "HEADER masked");
    write_ok(RegIrqEnable, 32'h1, "IRQ_ENABLE");
    check_irq(32'h1, "HEADER enabled again");
    write_ok(RegErrorStatus, 32'hFFFF_FFFE, "ERROR_STATUS other bits");
    read_expect(RegErrorStatus, 32'h1, "ERROR_STATUS after clearing other bits");
    clear_error_status("HEADER");
    check_irq(32'h1, "HEADER cleared");

    // Busy bits and TENSORS while the egress is held and input waits in every lane
    ready_mode = ReadyLow;
    queue("workload_literal");
    repeat (600) @(posedge clk);
    read_expect(RegStatus, 32'h1 | (((32'h1 << lanes) - 1) << 4), "STATUS with the egress held");
    read_expect(RegTensors, expected_tensors - 32'h1, "TENSORS before the tlast beat moved");
    if (input_queue.size() == 0) report_error("the ingress took a whole tensor with the egress held");
    ready_mode = ReadyHigh;
    wait_stream_done("STATUS");
    check_registers("STATUS");

    // Events stay counted while clears arrive in a dense stream of drops
    base = int'(input_beats);
    queue_bad_header(400);
    while (input_beats < base + 40) @(posedge clk);
    write_ok(RegErrorStatus, 32'h1, "clear during drops");
    apb_raw(1'b0, RegErrorStatus, '0, "ERROR_STATUS during drops", value, error, aborted);
    if (error || aborted) report_error("ERROR_STATUS read during drops failed");
    else if (input_queue.size() != 0 && !value[0]) report_error("HEADER bit lost while drops continued after the clear");
    wait_stream_done("dense drops");
    check_registers("dense drops");
    clear_error_status("dense drops");

    // A drop swept across the clearing write: once a later drop survives
    // the clear, every later one must too. The first drop must be seen in
    // ERROR_STATUS before the clear starts, because the time from a header
    // beat to its drop is not bounded (at three lanes the length check takes
    // a 25-cycle divide).
    seen_set = 1'b0;
    value = '0;
    for (int delay = 0; delay <= 120; delay += 3) begin
      queue_bad_header(1);
      wait_stream_done("sweep");
      for (int i = 0; i < 16 && !value[0]; i++) read_value(RegErrorStatus, value, "sweep, first drop");
      if (!value[0]) report_error("sweep: HEADER not set by the first drop");
      fork
        write_ok(RegErrorStatus, 32'h1, "sweep clear");
        begin
          @(posedge apb_psel);
          repeat (delay) @(posedge clk);
          queue_bad_header(1);
        end
      join
      wait_stream_done("sweep");
      wait_status_idle("sweep");
      wait_apb_cycles(4);
      read_value(RegErrorStatus, value, "sweep");
      if (seen_set && !value[0]) report_error($sformatf("HEADER lost for a drop %0d cycles into the clear", delay));
      if (value[0]) seen_set = 1'b1;
      clear_error_status("sweep");
      value = '0;
    end
    if (!seen_set) report_error("no drop after the clearing write left HEADER set");

    // A clear that meets no drop leaves HEADER low
    queue_bad_header(1);
    wait_stream_done("clear after a drop");
    wait_status_idle("clear after a drop");
    read_expect(RegErrorStatus, 32'h1, "ERROR_STATUS after a drop");
    clear_error_status("clear after a drop");
    expected_status = '0;
    read_expect(RegDropped, expected_dropped, "DROPPED after the sweep");

    // Core registers fail while the core is in reset
    write_ok(RegScratch, 32'h600D_F00D, "SCRATCH before core reset");
    write_ok(RegIrqEnable, 32'h3, "IRQ_ENABLE before core reset");
    @(posedge clk);
    #(0.3);
    core_reset_assert();
    wait_apb_cycles(4);
    access_error(1'b0, RegScratch, "SCRATCH read in core reset");
    access_error(1'b1, RegScratch, "SCRATCH write in core reset");
    access_error(1'b0, RegErrorStatus, "ERROR_STATUS read in core reset");
    access_error(1'b1, RegPerfClear, "PERF_CLEAR write in core reset");
    access_error(1'b0, RegTensors, "TENSORS read in core reset");
    read_expect(RegId, id_value(), "ID in core reset");
    read_expect(RegIrqEnable, 32'h3, "IRQ_ENABLE in core reset");
    write_ok(RegIrqEnable, 32'h5, "IRQ_ENABLE in core reset");
    read_expect(RegIrqEnable, 32'h5, "IRQ_ENABLE written in core reset");
    read_expect(RegIrqStatus, 32'h0, "IRQ_STATUS in core reset");
    core_reset_release();
    repeat (2) @(posedge clk);
    read_expect(RegScratch, 32'h0, "SCRATCH right after core reset");
    check_reset_values_core("after core reset");
    write_ok(RegIrqEnable, 32'h0, "IRQ_ENABLE");
    run_alone(small_case);

    // APB reset clears IRQ_ENABLE only, and the next access waits for it
    write_ok(RegIrqEnable, 32'h7, "IRQ_ENABLE before APB reset");
    write_ok(RegScratch, 32'h0BAD_CAFE, "SCRATCH before APB reset");
    @(posedge apb_pclk);
    #(1.3);
    apb_reset_assert();
    #(reset_hold);
    apb_reset_release();
    apb_latency_checks = 1'b0;
    read_expect(RegIrqEnable, 32'h0, "IRQ_ENABLE in the first cycle after APB reset");
    apb_latency_checks = 1'b1;
    read_expect(RegScratch, 32'h0BAD_CAFE, "SCRATCH after APB reset");
    read_expect(RegId, id_value(), "ID after APB reset");

    back_to_back_registers();
  endtask

  task automatic check_reset_values_core_body(input string what);
    read_expect(RegErrorStatus, 32'h0, {what, ": ERROR_STATUS"});
    read_expect(RegStatus, 32'h0, {what, ": STATUS"});
    read_expect(RegTensors, 32'h0, {what, ": TENSORS"});
    read_expect(RegDropped, 32'h0, {what, ": DROPPED"});
    read_expect(RegPerfSymbols, 32'h0, {what, ": PERF_SYMBOLS"});
    read_expect(RegPerfCycles, 32'h0, {what, ": PERF_CYCLES"});
    read_expect(RegPerfLoad, 32'h0, {what, ": PERF_LOAD"});
    read_expect(RegScratch, 32'h0, {what, ": SCRATCH"});
    if (MetalRevision) read_expect(RegControl, 32'h0, {what, ": CONTROL"});
  endtask

  // Back-to-back APB transfers
  function automatic void add_read(ref apb_step_t steps[$], input logic [11:0] address, input int check,
                                   input logic [31:0] expected);
    steps.push_back('{1'b0, address, 32'h0, 2'(check), expected});
  endfunction

  function automatic void add_write(ref apb_step_t steps[$], input logic [11:0] address, input logic [31:0] data,
                                    input int check);
    steps.push_back('{1'b1, address, data, 2'(check), 32'h0});
  endfunction

  task automatic back_to_back(ref apb_step_t steps[$], input string what, ref apb_result_t results[$]);
    apb_run(steps, 1'b1, what, results);
  endtask

  // Setup phases that follow an access phase with psel held high
  longint back_to_back_setups = 0;
  bit apb_access_before = 1'b0;

  always @(posedge apb_pclk) begin
    if (apb_presetn && apb_psel && !apb_penable && apb_access_before) back_to_back_setups++;
    apb_access_before = apb_presetn && apb_psel && apb_penable && apb_pready;
  end

  // Local and core registers mixed, with writes whose data would show a
  // transfer that was lost, repeated or given its neighbour's data
  task automatic back_to_back_mixed(input string what);
    apb_step_t steps[$];
    apb_result_t results[$];
    logic [31:0] enable;
    enable = 32'h0000_0155 & status_mask();
    add_write(steps, RegIrqEnable, 32'hFFFF_FFFF, CheckOk);
    add_write(steps, RegIrqEnable, 32'h0000_0155, CheckOk);
    add_read(steps, RegIrqEnable, CheckValue, enable);
    add_read(steps, RegId, CheckValue, id_value());
    add_write(steps, RegScratch, 32'h1111_1111, CheckOk);
    add_write(steps, RegScratch, 32'h2222_2222, CheckOk);
    add_read(steps, RegScratch, CheckValue, 32'h2222_2222);
    add_write(steps, RegIrqEnable, 32'h0, CheckOk);
    add_read(steps, RegScratch, CheckValue, 32'h2222_2222);
    add_write(steps, RegScratch, 32'hFFFF_FFFF, CheckOk);
    add_read(steps, RegIrqEnable, CheckValue, 32'h0);
    add_write(steps, RegIrqEnable, 32'h2, CheckOk);
    add_write(steps, RegScratch, 32'h3333_3333, CheckOk);
    add_read(steps, RegIrqEnable, CheckValue, 32'h2);
    add_read(steps, RegScratch, CheckValue, 32'h3333_3333);
    add_read(steps, UnmappedProbe, CheckError, 32'h0);
    add_write(steps, 12'h100, 32'h4444_4444, CheckError);
    add_read(steps, RegScratch, CheckValue, 32'h3333_3333);
    add_write(steps, RegId, 32'hFFFF_FFFF, CheckOk);
    add_write(steps, RegErrorStatus, 32'h0, CheckOk);
    add_read(steps, RegId, CheckValue, id_value());
    add_read(steps, RegIrqStatus, CheckValue, 32'h0);
    add_read(steps, RegErrorStatus, CheckValue, 32'h0);
    add_write(steps, RegScratch, 32'h5555_5555, CheckOk);
    add_write(steps, RegScratch, 32'h6666_6666, CheckOk);
    add_write(steps, RegScratch, 32'h7777_7777, CheckOk);
    add_read(steps, RegScratch, CheckValue, 32'h7777_7777);
    add_read(steps, RegScratch, CheckValue, 32'h7777_7777);
    add_write(steps, RegIrqEnable, 32'h0, CheckOk);
    add_read(steps, RegIrqEnable, CheckValue, 32'h0);
    back_to_back(steps, what, results);
    if (results.size() != steps.size())
      report_error($sformatf("%s: %0d of %0d transfers completed", what, results.size(), steps.size()));
  endtask

  // W1C clears one bit at a time, each followed by an all-ones write to
  // SCRATCH, and PERF_CLEAR with bit 0 low and then high
  task automatic back_to_back_clears(input string what);
    apb_step_t steps[$];
    apb_result_t results[$];
    logic [31:0] remaining;
    logic [31:0] cycles;
    logic [31:0] load;

    queue(small_case);
    queue_bad_header(1);
    if (error_cases.size() != 0) queue(error_cases[error_cases.size() > 1 ? error_cases.size() - 2 : 0]);
    queue(small_case);
    wait_stream_done(what);
    check_registers(what);
    if ($countones(expected_status) < 2) report_error($sformatf("%s: only %08h in ERROR_STATUS", what, expected_status));

    remaining = expected_status;
    add_write(steps, RegErrorStatus, 32'h0, CheckOk);
    add_write(steps, RegScratch, 32'hFFFF_FFFF, CheckOk);
    add_read(steps, RegErrorStatus, CheckValue, remaining);
    for (int b = 0; b < 32; b++) begin
      if (expected_status[b]) begin
        remaining[b] = 1'b0;
        add_write(steps, RegErrorStatus, 32'h1 << b, CheckOk);
        add_write(steps, RegScratch, 32'hFFFF_FFFF, CheckOk);
        add_read(steps, RegErrorStatus, CheckValue, remaining);
      end
    end
    add_read(steps, RegIrqStatus, CheckOk, 32'h0);
    back_to_back(steps, {what, ", W1C"}, results);
    if (results.size() != steps.size())
      report_error($sformatf("%s: %0d of %0d W1C transfers completed", what, results.size(), steps.size()));
    expected_status = '0;

    read_value(RegPerfCycles, cycles, what);
    read_value(RegPerfLoad, load, what);
    steps.delete();
    add_write(steps, RegPerfClear, 32'hFFFF_FFFE, CheckOk);
    add_write(steps, RegScratch, 32'h0000_0001, CheckOk);
    add_read(steps, RegPerfSymbols, CheckValue, expected_symbols);
    add_read(steps, RegPerfCycles, CheckValue, cycles);
    add_read(steps, RegPerfLoad, CheckValue, load);
    add_write(steps, RegPerfClear, 32'h0000_0001, CheckOk);
    add_read(steps, RegPerfSymbols, CheckValue, 32'h0);
    add_read(steps, RegPerfCycles, CheckValue, 32'h0);
    add_read(steps, RegPerfLoad, CheckValue, 32'h0);
    add_read(steps, RegTensors, CheckValue, expected_tensors);
    add_read(steps, RegDropped, CheckValue, expected_dropped);
    add_read(steps, RegScratch, CheckValue, 32'h0000_0001);
    back_to_back(steps, {what, ", PERF_CLEAR"}, results);
    if (results.size() != steps.size())
      report_error($sformatf("%s: %0d of %0d PERF_CLEAR transfers completed", what, results.size(), steps.size()));
    expected_symbols = '0;
  endtask

  // A long group with a core reset in its middle. Core registers may fail
  // while the reset is seen, local ones must answer at once throughout, and
  // after the last failure every SCRATCH read returns the last write.
  task automatic back_to_back_core_reset(input string what, input int start_cycles, input real phase);
    apb_step_t steps[$];
    apb_result_t results[$];
    logic [31:0] values[$];
    logic [31:0] written;
    logic [31:0] enable;
    int last_failure;
    int failures;
    bit known;

    read_value(RegIrqEnable, enable, what);
    for (int i = 0; i < 16; i++) begin
      values.push_back(random_word() | 32'h1);
      add_write(steps, RegScratch, values[i], CheckNone);
      add_read(steps, RegScratch, CheckNone, values[i]);
      add_read(steps, (i % 2 == 0) ? RegId : RegIrqEnable, CheckValue, (i % 2 == 0) ? id_value() : enable);
      add_read(steps, RegTensors, CheckNone, 32'h0);
    end
    apb_latency_checks = 1'b0;
    fork
      back_to_back(steps, what, results);
      begin
        wait_apb_cycles(start_cycles);
        #(phase);
        core_reset_assert();
        #(reset_hold);
        core_reset_release();
      end
    join
    apb_latency_checks = 1'b1;

    if (results.size() != steps.size())
      report_error($sformatf("%s: %0d of %0d transfers completed", what, results.size(), steps.size()));
    last_failure = -1;
    failures = 0;
    foreach (results[i]) begin
      if (results[i].error) begin
        last_failure = i;
        failures++;
      end
      if (apb_domain(steps[i].address) && results[i].cycles != 2)
        report_error($sformatf("%s, transfer %0d: local register answered after %0d cycles", what, i, results[i].cycles));
    end
    if (failures == 0) report_error({what, ": no core access failed, so the reset missed the group"});
    known = 1'b0;
    written = '0;
    for (int i = last_failure + 1; i < results.size(); i++) begin
      if (steps[i].write) begin
        known = 1'b1;
        written = steps[i].data;
      end else if (steps[i].address == RegScratch && known && results[i].data != written) begin
        report_error($sformatf("%s, transfer %0d: SCRATCH reads %08h after the reset, expected %08h",
                               what, i, results[i].data, written));
      end
    end
    $display("%s: %0d core accesses failed, the last at transfer %0d", what, failures, last_failure);
    read_expect(RegErrorStatus, 32'h0, {what, ": ERROR_STATUS afterwards"});
    read_expect(RegTensors, 32'h0, {what, ": TENSORS afterwards"});
    read_expect(RegPerfSymbols, 32'h0, {what, ": PERF_SYMBOLS afterwards"});
  endtask

  // A long group cut by an APB reset, and a new group that starts in the
  // first cycle after it. Transfers before the cut must be exact.
  task automatic back_to_back_apb_reset(input string what, input int start_cycles, input real phase);
    apb_step_t steps[$];
    apb_step_t after[$];
    apb_result_t results[$];
    apb_result_t after_results[$];
    logic [31:0] scratch;
    logic [31:0] value;

    scratch = random_word();
    write_ok(RegScratch, scratch, what);
    for (int i = 0; i < 12; i++) begin
      value = random_word();
      add_write(steps, RegIrqEnable, value, CheckNone);
      add_read(steps, RegIrqEnable, CheckNone, value & status_mask());
      add_write(steps, RegScratch, value, CheckNone);
      add_read(steps, RegScratch, CheckNone, value);
      add_read(steps, RegId, CheckNone, id_value());
    end
    value = random_word();
    add_read(after, RegIrqEnable, CheckValue, 32'h0);
    add_write(after, RegScratch, value, CheckOk);
    add_read(after, RegScratch, CheckValue, value);
    add_write(after, RegIrqEnable, 32'h3, CheckOk);
    add_read(after, RegIrqEnable, CheckValue, 32'h3 & status_mask());
    add_read(after, RegId, CheckValue, id_value());

    fork
      back_to_back(steps, what, results);
      begin
        wait_apb_cycles(start_cycles);
        #(phase);
        apb_reset_assert();
        #(reset_hold);
        apb_reset_release();
        apb_latency_checks = 1'b0;
        back_to_back(after, {what, ", first cycle after the reset"}, after_results);
        apb_latency_checks = 1'b1;
      end
    join

    if (results.size() == 0 || !results[results.size() - 1].aborted)
      report_error({what, ": the APB reset did not cut the group"});
    for (int i = 0; i + 1 < results.size(); i++) begin
      if (results[i].error || results[i].aborted)
        report_error($sformatf("%s, transfer %0d: failed before the reset", what, i));
      else if (!steps[i].write && results[i].data != steps[i].expected)
        report_error($sformatf("%s, transfer %0d: read %08h from %03h, expected %08h", what, i,
                               results[i].data, steps[i].address, steps[i].expected));
    end
    if (after_results.size() != after.size())
      report_error($sformatf("%s: %0d of %0d transfers after the reset completed", what, after_results.size(), after.size()));
    $display("%s: cut at transfer %0d of %0d", what, results.size() - 1, steps.size());
    write_ok(RegIrqEnable, 32'h0, what);
  endtask

  task automatic back_to_back_registers();
    longint setups;
    setups = back_to_back_setups;
    back_to_back_mixed("back to back, mixed");
    back_to_back_clears("back to back, clears");
    back_to_back_core_reset("back to back across a core reset", 61, 3.3);
    run_alone(small_case);
    back_to_back_apb_reset("back to back across an APB reset", 87, 6.1);
    back_to_back_mixed("back to back after both resets");
    $display("back to back: %0d setup phases right after an access phase", back_to_back_setups - setups);
    if (back_to_back_setups - setups < 150) report_error("too few back-to-back transfers seen on the bus");
  endtask

  // Core reset alone in mid-traffic
  task automatic core_cut(input string what, input int cut, input int cut_value, input real phase,
                          input string first_case, input string next_case, input int quiet_cycles,
                          input int extra_cycles = 0);
    int input_count;
    int output_count;
    int stalled;
    int target;
    longint base;
    longint last_input;
    logic [31:0] enable;
    $display("core reset: %s", what);
    enable = random_word() & status_mask();
    write_ok(RegScratch, random_word() | 32'h1, what);
    write_ok(RegIrqEnable, enable, what);
    ready_mode = ReadyRandom;
    ready_percent = 70;
    gap_percent = 20;
    base = input_beats;
    queue_case(first_case, input_count, output_count);

    case (cut)
      CutInput: begin
        target = (input_count * cut_value) / 100;
        if (target < 2) target = 2;
        while (input_beats < target) @(posedge clk);
      end
      CutOutput: begin
        target = (output_count * cut_value) / 100;
        if (target < 1) target = 1;
        while (output_beats < target) @(posedge clk);
      end
      CutBeat: begin
        // cut_value counts beats from the header of the case's second tensor
        if (case_headers.size() < 2) fail_now($sformatf("%s: %s has one tensor", what, first_case));
        while (input_beats < base + case_headers[1] + cut_value) @(posedge clk);
        repeat (extra_cycles) @(posedge clk);
      end
      CutStalled: begin
        ready_mode = ReadyLow;
        stalled = 0;
        last_input = input_beats;
        while (stalled < 200) begin
          @(posedge clk);
          if (input_beats == last_input) stalled++;
          else stalled = 0;
          last_input = input_beats;
        end
      end
      default: begin
        wait_stream_done(what);
        check_registers(what);
      end
    endcase
    @(posedge clk);
    #(phase);

    fork
      begin
        core_reset_assert();
        #(reset_hold);
        if (quiet_cycles == 0) queue(next_case);
        core_reset_release();
      end
      begin
        #(2.0);
        read_expect(RegId, id_value(), {what, ": ID in core reset"});
        read_expect(RegIrqEnable, enable, {what, ": IRQ_ENABLE in core reset"});
      end
    join
    ready_mode = ReadyRandom;
    repeat (2) @(posedge clk);
    read_expect(RegScratch, 32'h0, {what, ": SCRATCH in the first APB cycle after core reset"});
    if (quiet_cycles != 0) begin
      read_expect(RegTensors, 32'h0, {what, ": TENSORS after core reset"});
      repeat (quiet_cycles) @(posedge clk);
      queue(next_case);
    end
    wait_stream_done({what, ", next case"});
    check_registers({what, ", next case"});
    clear_error_status(what);
    write_ok(RegIrqEnable, 32'h0, what);
  endtask

  task automatic test_reset_core();
    string names[6];
    int cuts[6];
    int values[6];
    real phases[6];
    string firsts[6];
    string nexts[6];
    int quiet[6];
    string other;
    other = good_cases[1 % good_cases.size()];
    names = '{"table load", "mid tensor", "egress held, lanes stalled", "egress tail",
              "idle, quiet afterwards", "mid tensor, quiet afterwards"};
    cuts = '{CutInput, CutInput, CutStalled, CutOutput, CutIdle, CutInput};
    values = '{0, 50, 0, 60, 0, 30};
    phases = '{0.3, 0.9, 0.55, 0.05, 1.1, 0.7};
    firsts = '{other, long_case, long_case, other, small_case, long_case};
    nexts = '{long_case, other, small_case, small_case, other, other};
    quiet = '{0, 0, 0, 0, 300, 300};
    for (int i = 0; i < 6; i++) core_cut(names[i], cuts[i], values[i], phases[i], firsts[i], nexts[i], quiet[i]);

    // During the second tensor's load in eco_load (320-symbol tables, 21
    // beats a lane), which the ECO revision writes while the lanes still
    // decode the first tensor: just after its header, in lane 0's list
    // beats, once every table beat has been taken and lane 0's flag is set,
    // and in lane 2's stall.
    core_cut("load, before the first counts beat", CutBeat, 1, 0.35, "eco_load", "eco_load", 0);
    core_cut("load, lane 0 list beats", CutBeat, 10, 0.8, "eco_load", "eco_load", 0, 1);
    core_cut("load, tables taken, lanes not started", CutBeat, 1 + 21 * lanes, 0.15, "eco_load", "eco_load", 0, 24);
    core_cut("load, lane 2 stalled", CutBeat, 44, 0.6, "eco_load", "eco_load", 0, 2);
  endtask

  // APB reset alone in mid-traffic
  task automatic test_reset_apb();
    logic [31:0] value;
    logic [31:0] scratch;
    logic [31:0] written;
    longint base;
    bit error;
    bit aborted;

    // Error bit and interrupt in place before the reset
    write_ok(RegIrqEnable, status_mask(), "before APB reset");
    queue_bad_header(1);
    wait_stream_done("drop");
    check_irq(status_mask(), "before APB reset");
    scratch = random_word();
    write_ok(RegScratch, scratch, "before APB reset");

    // Reset during a core-register read while the streams run
    ready_mode = ReadyRandom;
    ready_percent = 60;
    gap_percent = 20;
    queue(long_case);
    while (input_beats < 30) @(posedge clk);
    fork
      apb_raw(1'b0, RegTensors, '0, "TENSORS across APB reset", value, error, aborted);
      begin
        wait_apb_cycles(2);
        #(3.3);
        apb_reset_assert();
        #(reset_hold);
        apb_reset_release();
        apb_latency_checks = 1'b0;
        read_expect(RegIrqEnable, 32'h0, "IRQ_ENABLE in the first cycle after APB reset");
        apb_latency_checks = 1'b1;
      end
    join
    if (!aborted) $display("note: the read completed before the APB reset");
    if (irq) report_error("irq high after APB reset");
    read_expect(RegId, id_value(), "ID after APB reset");
    read_expect(RegScratch, scratch, "SCRATCH after APB reset");
    read_expect(RegErrorStatus, expected_status, "ERROR_STATUS after APB reset");
    read_expect(RegIrqStatus, 32'h0, "IRQ_STATUS after APB reset");
    wait_apb_cycles(12);
    if (irq) report_error("irq high after APB reset with nothing enabled");
    write_ok(RegIrqEnable, 32'h1, "after APB reset");
    check_irq(32'h1, "interrupt after APB reset");
    wait_stream_done("stream across APB reset");
    check_registers("stream across APB reset");

    // Reset during a SCRATCH write: the write may or may not take effect
    base = input_beats;
    queue(good_cases[0]);
    while (input_beats < base + 3) @(posedge clk);
    written = ~scratch;
    fork
      apb_raw(1'b1, RegScratch, written, "SCRATCH across APB reset", value, error, aborted);
      begin
        wait_apb_cycles(3);
        #(7.1);
        apb_reset_assert();
        #(reset_hold);
        apb_reset_release();
      end
    join
    read_value(RegScratch, value, "SCRATCH after APB reset in a write");
    if (value != scratch && value != written)
      report_error($sformatf("SCRATCH reads %08h after APB reset in a write, expected %08h or %08h", value, scratch, written));
    write_ok(RegScratch, scratch, "SCRATCH");
    read_expect(RegScratch, scratch, "SCRATCH written after APB reset");
    wait_stream_done("second stream across APB reset");
    check_registers("second stream across APB reset");

    // Idle reset, then a core-register write in the first cycle
    @(posedge apb_pclk);
    #(8.8);
    apb_reset_assert();
    #(reset_hold);
    apb_reset_release();
    apb_latency_checks = 1'b0;
    write_ok(RegScratch, 32'h2468_ACE0, "SCRATCH write in the first cycle after APB reset");
    apb_latency_checks = 1'b1;
    read_expect(RegScratch, 32'h2468_ACE0, "SCRATCH after first-cycle write");
    clear_error_status("APB reset");
    read_expect(RegIrqStatus, 32'h0, "IRQ_STATUS at the end");
  endtask

  // Both resets, together and overlapping in either order
  task automatic reset_pair(input string what, input real core_start, input real core_length,
                            input real apb_start, input real apb_length, input string first_case,
                            input int cut_input, input string next_case);
    logic [31:0] scratch;
    $display("both resets: %s", what);
    scratch = random_word();
    write_ok(RegScratch, scratch, what);
    write_ok(RegIrqEnable, status_mask(), what);
    ready_mode = ReadyBursts;
    gap_percent = 10;
    queue(first_case);
    while (input_beats < cut_input) @(posedge clk);
    @(posedge clk);
    fork
      begin
        #(core_start);
        core_reset_assert();
        #(core_length);
        queue(next_case);
        core_reset_release();
      end
      begin
        #(apb_start);
        apb_reset_assert();
        #(apb_length);
        apb_reset_release();
      end
    join
    apb_latency_checks = 1'b0;
    read_expect(RegIrqEnable, 32'h0, {what, ": IRQ_ENABLE in the first cycle after the resets"});
    apb_latency_checks = 1'b1;
    read_expect(RegScratch, 32'h0, {what, ": SCRATCH after the resets"});
    read_expect(RegId, id_value(), {what, ": ID after the resets"});
    wait_stream_done({what, ", next case"});
    check_registers({what, ", next case"});
    clear_error_status(what);
  endtask

  task automatic test_reset_both();
    string names[5];
    real core_starts[5];
    real apb_starts[5];
    string firsts[5];
    int cuts[5];
    string nexts[5];
    string other;
    other = good_cases[2 % good_cases.size()];
    names = '{"together", "core first, overlapping", "APB first, overlapping", "APB then core, apart",
              "core then APB, apart"};
    core_starts = '{0.4, 0.8, 17.9, reset_hold + 41.7, 0.6};
    apb_starts = '{0.4, 23.3, 0.2, 1.1, reset_hold + 13.1};
    firsts = '{long_case, other, long_case, other, long_case};
    cuts = '{20, 10, 50, 5, 60};
    nexts = '{other, long_case, small_case, long_case, other};
    for (int i = 0; i < 5; i++)
      reset_pair(names[i], core_starts[i], reset_hold, apb_starts[i], reset_hold, firsts[i], cuts[i], nexts[i]);

    // Both released at once with the egress held
    ready_mode = ReadyLow;
    queue(long_case);
    repeat (500) @(posedge clk);
    #(0.45);
    assert_resets(ResetBoth);
    #(reset_hold);
    release_resets(ResetBoth);
    ready_mode = ReadyToggle;
    apb_latency_checks = 1'b0;
    read_expect(RegId, id_value(), "ID in the first cycle after both resets");
    apb_latency_checks = 1'b1;
    check_reset_values("after both resets");
    queue(small_case);
    wait_stream_done("after both resets with the egress held");
    check_registers("after both resets with the egress held");
    clear_error_status("both resets");
  endtask

  // Resets asserted in each cycle of an APB transfer to a core register
  task automatic sweep_transfer(input int kind);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_data;
    logic [31:0] value;
    longint start_cycle;
    int length;
    bit write;
    bit error;
    bit aborted;
    realtime assert_time;
    realtime end_time;
    string what;

    start_cycle = cycle;
    write_ok(RegScratch, 32'h0, "length");
    length = int'(cycle - start_cycle);

    for (int offset = 0; offset <= length + 16; offset++) begin
      what = $sformatf("reset kind %0d at cycle %0d of a transfer", kind, offset);
      old_value = random_word() | 32'h1;
      new_value = ~old_value;
      write = (offset % 2) == 0;
      write_ok(RegScratch, old_value, what);
      end_time = 0;
      apb_latency_checks = 1'b0;
      fork
        begin
          apb_raw(write, RegScratch, new_value, what, read_data, error, aborted);
          end_time = $realtime;
        end
        begin
          @(posedge apb_psel);
          repeat (offset) @(posedge clk);
          #(0.05 + 0.137 * real'(offset % 9));
          assert_time = $realtime;
          assert_resets(kind);
          #(reset_hold);
          release_resets(kind);
          if (kind != ResetCore) read_expect(RegId, id_value(), {what, ": ID in the first cycle after APB reset"});
        end
      join
      apb_latency_checks = 1'b1;
      repeat (2) @(posedge clk);
      read_value(RegScratch, value, what);

      if (kind == ResetCore && aborted) report_error({what, ": core reset abandoned an APB transfer"});
      if (end_time != 0 && end_time < assert_time) begin
        // Finished before the reset
        if (kind == ResetApb && value != (write ? new_value : old_value))
          report_error($sformatf("%s: SCRATCH %08h after a finished access", what, value));
        if (kind != ResetApb && value != 0)
          report_error($sformatf("%s: SCRATCH %08h after core reset", what, value));
        if (!write && read_data != old_value && !error)
          report_error($sformatf("%s: read %08h, expected %08h", what, read_data, old_value));
      end else if (kind == ResetApb) begin
        if (value != old_value && !(write && value == new_value))
          report_error($sformatf("%s: SCRATCH %08h, expected %08h%s", what, value, old_value,
                                 write ? $sformatf(" or %08h", new_value) : ""));
      end else begin
        if (value != 0 && !(write && value == new_value && !error))
          report_error($sformatf("%s: SCRATCH %08h after core reset", what, value));
        if (!write && !error && !aborted && read_data != old_value && read_data != 0)
          report_error($sformatf("%s: read %08h, expected %08h or 0", what, read_data, old_value));
      end

      // No stale answer is left behind
      write_ok(RegScratch, new_value ^ 32'h5555_0000, what);
      read_expect(RegScratch, new_value ^ 32'h5555_0000, {what, ": SCRATCH afterwards"});
      read_expect(RegId, id_value(), {what, ": ID afterwards"});
      read_expect(RegErrorStatus, 32'h0, {what, ": ERROR_STATUS afterwards"});
    end
    run_alone(small_case);
  endtask

  task automatic test_reset_transfer();
    for (int kind = ResetCore; kind <= ResetBoth; kind++) sweep_transfer(kind);
  endtask

  // Random back-to-back group during a round of the random run. Where a
  // reset may cut it, every transfer is judged after the group: core
  // registers only for their error answer under a core reset, nothing after
  // the transfer that an APB reset abandoned, and no latency for a transfer
  // that started within four cycles of the APB reset's end.
  task automatic random_back_to_back(input string what, input int reset_kind);
    apb_step_t steps[$];
    apb_result_t results[$];
    int checks[$];
    logic [31:0] scratch;
    logic [31:0] enable;
    logic [31:0] value;
    logic [11:0] address;
    logic [11:0] core_reads[7];
    bit core;
    int pick;

    core_reads = '{RegErrorStatus, RegStatus, RegTensors, RegDropped, RegPerfSymbols, RegPerfCycles, RegPerfLoad};
    enable = random_word() & status_mask();
    scratch = random_word();
    add_write(steps, RegIrqEnable, enable, CheckOk);
    add_write(steps, RegScratch, scratch, CheckOk);
    for (int k = 3 + random_below(14); k > 0; k--) begin
      pick = random_below(9);
      case (pick)
        0: add_read(steps, RegId, CheckValue, id_value());
        1: add_read(steps, RegIrqEnable, CheckValue, enable);
        2: begin
          value = random_word();
          enable = value & status_mask();
          add_write(steps, RegIrqEnable, value, CheckOk);
        end
        3: add_read(steps, RegIrqStatus, CheckOk, 32'h0);
        4: add_read(steps, RegScratch, CheckValue, scratch);
        5: begin
          scratch = random_word() | 32'h1;
          add_write(steps, RegScratch, scratch, CheckOk);
        end
        6: add_read(steps, core_reads[random_below(7)], CheckOk, 32'h0);
        7: begin
          // Writes that change nothing, unless they take a neighbour's data
          if (random_below(2) == 0) add_write(steps, RegErrorStatus, 32'h0, CheckOk);
          else add_write(steps, RegPerfClear, 32'hFFFF_FFFE, CheckOk);
        end
        default: begin
          address = (random_below(2) == 0) ? 12'h038 : 12'h404;
          if (random_below(2) == 0) add_read(steps, address, CheckError, 32'h0);
          else add_write(steps, address, random_word(), CheckError);
        end
      endcase
    end

    foreach (steps[i]) begin
      checks.push_back(int'(steps[i].check));
      if (reset_kind == ResetCore || reset_kind == ResetApb) steps[i].check = 2'(CheckNone);
    end
    if (reset_kind == ResetCore || reset_kind == ResetApb) apb_latency_checks = 1'b0;
    back_to_back(steps, what, results);
    apb_latency_checks = 1'b1;
    if (reset_kind != ResetCore && reset_kind != ResetApb) return;

    foreach (results[i]) begin
      core = !apb_domain(steps[i].address) && checks[i] != CheckError;
      if (results[i].aborted || (reset_kind == ResetCore && core)) continue;
      case (checks[i])
        CheckValue: if (results[i].error || results[i].data != steps[i].expected)
          report_error($sformatf("%s, transfer %0d: %03h reads %08h (error %0b), expected %08h", what, i,
                                 steps[i].address, results[i].data, results[i].error, steps[i].expected));
        CheckError: if (!results[i].error)
          report_error($sformatf("%s, transfer %0d: %03h ended without apb_pslverr", what, i, steps[i].address));
        default: if (results[i].error)
          report_error($sformatf("%s, transfer %0d: %03h ended with apb_pslverr", what, i, steps[i].address));
      endcase
      if (reset_kind == ResetApb && apb_domain(steps[i].address) && !results[i].fresh && results[i].cycles != 2)
        report_error($sformatf("%s, transfer %0d: local register answered after %0d cycles", what, i, results[i].cycles));
    end
    if (results.size() != steps.size() && !(reset_kind == ResetApb && results.size() != 0 && results[results.size() - 1].aborted))
      report_error($sformatf("%s: %0d of %0d transfers completed", what, results.size(), steps.size()));
    foreach (results[i]) begin
      if (results[i].aborted) $display("%s: cut by the APB reset at transfer %0d of %0d", what, i, steps.size());
      else if (results[i].error && checks[i] != CheckError) $display("%s: transfer %0d failed in the core reset", what, i);
    end
  endtask

  // Random mix of cases, stream patterns and resets
  int random_seed = 1;

  task automatic test_random();
    string pool[$];
    string what;
    int count;
    int target;
    int choice;
    longint start_beats;
    longint setups;
    foreach (good_cases[i]) pool.push_back(good_cases[i]);
    foreach (error_cases[i]) pool.push_back(error_cases[i]);
    setups = back_to_back_setups;
    for (int round = 0; round < 24; round++) begin
      // Three seeds of eight rounds each
      if (round % 8 == 0) begin
        random_state = 32'h2545_F491 ^ (32'(random_seed + round / 8) * 32'h9E37_79B9);
        if (random_state == 0) random_state = 32'h1;
        setups = back_to_back_setups;
      end
      what = $sformatf("random seed %0d round %0d", random_seed + round / 8, round % 8);
      choice = random_below(4);
      ready_mode = (choice == 0) ? ReadyToggle : (choice == 1) ? ReadyBursts : ReadyRandom;
      ready_percent = 25 + random_below(75);
      gap_percent = random_below(60);
      count = 2 + random_below(5);
      start_beats = input_beats;
      for (int k = 0; k < count; k++) queue(pool[random_below(pool.size())]);

      // A back-to-back group runs beside the stream and any reset
      choice = random_below(4);
      fork
        random_back_to_back($sformatf("%s, back to back", what), (choice == 0) ? ResetCore : (choice == 1) ? ResetApb : -1);
        begin
          if (choice == 0) begin
            // Core reset with the neighbours, somewhere in the stream
            target = 2 + random_below(input_queue.size() / 2 + 1);
            while (input_beats < start_beats + target && input_queue.size() != 0) @(posedge clk);
            #(0.05 + 0.01 * real'(random_below(110)));
            core_reset_assert();
            #(reset_hold);
            queue(pool[random_below(pool.size())]);
            core_reset_release();
            $display("%s: core reset after %0d input beats", what, target);
          end else if (choice == 1) begin
            // APB reset, which the streams must not notice
            target = 2 + random_below(input_queue.size() / 2 + 1);
            while (input_beats < start_beats + target && input_queue.size() != 0) @(posedge clk);
            #(0.05 + 0.01 * real'(random_below(990)));
            apb_reset_assert();
            #(reset_hold);
            apb_reset_release();
            wait_apb_cycles(4);
            $display("%s: APB reset after %0d input beats", what, target);
          end
        end
      join
      wait_stream_done(what);
      check_registers(what);
      clear_error_status(what);
      if (round % 8 == 7) begin
        $display("seed %0d back to back: %0d setup phases right after an access phase", random_seed + round / 8,
                 back_to_back_setups - setups);
        if (back_to_back_setups - setups < 40) report_error("too few back-to-back transfers seen on the bus");
      end
    end
  endtask

  // Tables loaded while lanes decode
  task automatic run_case(input string name, input string what);
    queue(name);
    wait_stream_done(what);
    check_registers(what);
    clear_error_status(what);
    $display("%s: done at cycle %0d", what, cycle);
  endtask

  // CODE in lane 1 near the end of the first tensor, and a bad table for
  // lane 1 in the second. The ECO revision writes that table while lane 1
  // still decodes, so TABLE shows first there and CODE first in the base.
  task automatic event_order(input string what);
    logic [31:0] first;
    logic [31:0] expected_first;
    logic [31:0] expected_rest;
    longint start;
    expected_first = overlapped_load() ? 32'h0002_0002 : 32'h0002_0008;
    expected_rest = overlapped_load() ? 32'h0002_0008 : 32'h0002_0002;
    ready_mode = ReadyHigh;
    gap_percent = 0;
    write_ok(RegIrqEnable, 32'hA, what);
    queue("eco_event_order");
    start = cycle;
    while (!irq && cycle - start < 20000) @(posedge apb_pclk);
    if (!irq) fail_now({what, ": no irq"});
    read_value(RegErrorStatus, first, what);
    $display("%s: ERROR_STATUS %08h at the first irq, %0d cycles after the stream started", what, first, cycle - start);
    if (first != expected_first)
      report_error($sformatf("%s: ERROR_STATUS %08h at the first irq, expected %08h", what, first, expected_first));
    write_ok(RegErrorStatus, first, what);
    wait_stream_done(what);
    expected_status = expected_rest;
    check_registers(what);
    check_irq(32'hA, {what, ", second event"});
    clear_error_status(what);
    write_ok(RegIrqEnable, 32'h0, what);
  endtask

  task automatic test_eco_overlap();
    longint base;

    // Every lane, two lanes and one lane decoding as the next tables load
    ready_mode = ReadyHigh;
    gap_percent = 0;
    run_case("eco_overlap", "eco_overlap, ready high");
    ready_mode = ReadyRandom;
    ready_percent = 50;
    gap_percent = 30;
    run_case("eco_overlap", "eco_overlap, ready random");

    // Egress credits returning around the table writes: ready low 1 cycle
    // in 4 while the second tensor's tables load, then 5 in 16 from the
    // third tensor's header on
    gap_percent = 0;
    ready_mode = ReadyPeriodic;
    ready_period = 4;
    ready_low = 1;
    base = input_beats;
    queue("eco_credit");
    while (input_beats < base + case_headers[2]) @(posedge clk);
    ready_period = 16;
    ready_low = 5;
    wait_stream_done("eco_credit");
    check_registers("eco_credit");
    clear_error_status("eco_credit");

    // Table beats paced at one every 5 to 9 cycles. Where a stop meets a
    // lookup depends on the phase, so the idle count is swept.
    ready_mode = ReadyHigh;
    for (int idle = 4; idle <= 8; idle++) begin
      pace_idle = idle;
      run_case("eco_paced", $sformatf("eco_paced, %0d idle cycles before each table beat", idle));
    end
    pace_idle = 0;

    // A short tensor between two long ones
    run_case("eco_short_after_long", "eco_short_after_long, ready high");
    ready_mode = ReadyRandom;
    ready_percent = 60;
    gap_percent = 20;
    run_case("eco_short_after_long", "eco_short_after_long, ready random");

    // Early tlast in the next header while some lanes are idle
    ready_mode = ReadyHigh;
    gap_percent = 0;
    run_case("eco_early_idle", "eco_early_idle");

    event_order("eco_event_order");
  endtask

  // Gap between tensors and throughput while the next table loads, from the
  // tlast beats of three literal tensors of S granules a lane, sent with
  // s_axis_tvalid and m_axis_tready high. The egress drains each output buffer
  // in a burst, so only the tlast beats keep a fixed distance from the lanes'
  // last token pairs. The last tensor decodes in 4 S cycles, since no table
  // loads during it, so the tlast spacing before it less 4 S is the gap. The
  // middle tensor, during which the last one's tables load, then takes its
  // own tlast spacing less that gap.
  task automatic timing_arm();
    ready_mode = ReadyHigh;
    gap_percent = 0;
    tensor_first.delete();
    tensor_last.delete();
    tensor_beats.delete();
    timing_open = 1'b0;
    timing_armed = 1'b1;
  endtask

  task automatic timing_run(input string name);
    timing_arm();
    queue(name);
    timing_finish(name);
  endtask

  task automatic timing_finish(input string name);
    wait_stream_done(name);
    timing_armed = 1'b0;
    check_registers(name);
    clear_error_status(name);
    if (tensor_last.size() != case_headers.size()) fail_now($sformatf("%s: %0d tensors timed", name, tensor_last.size()));
  endtask

  // The serial load writes the lanes' tables one after the other, 4 (1 + L) + 1 cycles each.
  // The metal revision sees the lane idle a cycle later than the base revision.
  function automatic int expected_gap(input int list_beats);
    return overlapped_load() ? 6 : lanes * (4 * (1 + list_beats) + 1) + (MetalRevision ? 8 : 7);
  endfunction

  function automatic real expected_rate(input int share, input int list_beats);
    return overlapped_load() ? 8.0 * real'(lanes * share) / real'(4 * share + 4 * (1 + list_beats) + 2) : 2.0 * real'(lanes);
  endfunction

  task automatic gap_figures(input string name, input int share, input int list_beats, input string suffix);
    int gap;
    real rate;
    timing_run(name);
    gap_check(name, share, list_beats, gap, rate);
    $display("FIGURE tensor_gap_cycles%s %0d", suffix, gap);
    $display("FIGURE symbols_per_cycle_loading%s %0.4f", suffix, rate);
    if (lanes == 3) stream_check(name, share, list_beats, suffix);
  endtask

  // Over a stream with the overlapped load, a tensor also costs each lane its table stop and
  // the gap, and with the serial load the gap alone. The middle tensor's tlast spacing is one
  // tensor's period.
  task automatic stream_check(input string name, input int share, input int list_beats, input string suffix);
    int period;
    int expected;
    real rate;
    period = int'(tensor_last[1] - tensor_last[0]);
    expected = 4 * share + expected_gap(list_beats) + (overlapped_load() ? 4 * (1 + list_beats) + 2 : 0);
    rate = 8.0 * real'(lanes * share) / real'(period);
    $display("FIGURE symbols_per_cycle_stream%s %0.4f", suffix, rate);
    if (period < expected - 1 || period > expected + 1)
      report_error($sformatf("%s: %0d cycles a tensor over the stream, expected %0d", name, period, expected));
  endtask

  task automatic gap_check(input string name, input int share, input int list_beats, output int gap, output real rate);
    int middle;
    if (tensor_last.size() != 3) fail_now($sformatf("%s: expected three tensors", name));
    gap = int'(tensor_last[2] - tensor_last[1]) - 4 * share;
    middle = int'(tensor_last[1] - tensor_last[0]) - gap;
    rate = 8.0 * real'(lanes * share) / real'(middle);
    $display("%s: tlast beats at cycles %0d, %0d, %0d; gap %0d cycles, middle tensor %0d cycles", name,
             tensor_last[0], tensor_last[1], tensor_last[2], gap, middle);
    if (gap < expected_gap(list_beats) - 1 || gap > expected_gap(list_beats) + 1)
      report_error($sformatf("%s: gap of %0d cycles, expected %0d", name, gap, expected_gap(list_beats)));
    if (rate < expected_rate(share, list_beats) - 0.005 || rate > expected_rate(share, list_beats) + 0.005)
      report_error($sformatf("%s: %0.4f symbols a cycle while the next table loads, expected %0.4f", name, rate,
                             expected_rate(share, list_beats)));
  endtask

  task automatic test_eco_throughput();
    gap_figures("eco_gap_320", 1024, 20, "");
    gap_figures("eco_gap_16", 1024, 1, "_16_symbols");
  endtask

  // Streams of short tensors
  // Limits of the settled tensor period in tenths of a cycle, a row for each S (granules a
  // lane): S, limit at L = 20, limit at L = 1. The three-lane rows are the specification's
  // table. The four-lane rows are the periods measured on the ECO and base revisions' RTL.
  // A period may exceed its limit by one cycle, because the specification's fractional
  // entries are means of whole-cycle spacings (336.2 allows a steady 337).
  localparam int StreamRows = 10;
  localparam int StreamTolerance = 10;

  int stream_limits_three[StreamRows][3] = '{
    '{   4,  2880,   560},
    '{  16,  3100,   800},
    '{  32,  3362,  1440},
    '{  64,  3908,  2720},
    '{  96,  4760,  4000},
    '{ 128,  6040,  5280},
    '{ 256, 11160, 10400},
    '{ 512, 21400, 20640},
    '{1024, 41880, 41120},
    '{2048, 82840, 82080}
  };

  int stream_limits_eco[StreamRows][3] = '{
    '{   4,  3480,   410},
    '{  16,  3610,   800},
    '{  32,  3810,  1440},
    '{  64,  4180,  2720},
    '{  96,  4760,  4000},
    '{ 128,  6040,  5280},
    '{ 256, 11160, 10400},
    '{ 512, 21400, 20640},
    '{1024, 41880, 41120},
    '{2048, 82840, 82080}
  };

  int stream_limits_base[StreamRows][3] = '{
    '{   4,  3630,   590},
    '{  16,  4110,  1070},
    '{  32,  4750,  1710},
    '{  64,  6030,  2990},
    '{  96,  7310,  4270},
    '{ 128,  8590,  5550},
    '{ 256, 13710, 10670},
    '{ 512, 23950, 20910},
    '{1024, 44430, 41390},
    '{2048, 85390, 82350}
  };

  function automatic int stream_limit(input int row, input int list_beats);
    int column;
    column = (list_beats == 20) ? 1 : 2;
    if (lanes == 3) return stream_limits_three[row][column];
    return overlapped_load() ? stream_limits_eco[row][column] : stream_limits_base[row][column];
  endfunction

  // The case holds one or two tensors and is queued until the stream holds at least eight, or
  // five from S = 1,024 on. The period is the mean tlast spacing from the second tensor to the
  // last but one. The first tensor loads its tables into idle lanes, and no table stops the
  // last one.
  task automatic short_stream(input int row, input int list_beats);
    string name;
    string spacings;
    int share;
    int wanted;
    int queued;
    int count;
    int limit;
    real period;
    real rate;
    share = stream_limits_three[row][0];
    name = $sformatf("short_s%0d_l%0d", share, list_beats);
    wanted = (share >= 1024) ? 5 : 8;
    stream_defaults();
    timing_arm();
    queued = 0;
    while (queued < wanted) begin
      queue(name);
      queued += case_headers.size();
    end
    wait_stream_done(name);
    timing_armed = 1'b0;
    check_registers(name);
    clear_error_status(name);

    count = tensor_last.size();
    if (count != queued) fail_now($sformatf("%s: %0d of %0d tensors timed", name, count, queued));
    spacings = "";
    for (int i = 1; i < count; i++) spacings = {spacings, $sformatf(" %0d", tensor_last[i] - tensor_last[i - 1])};
    $display("%s: %0d tensors, tlast spacings%s", name, count, spacings);
    period = real'(tensor_last[count - 2] - tensor_last[1]) / real'(count - 3);
    rate = 8.0 * real'(lanes * share) / period;
    $display("FIGURE stream_period_S%0d_L%0d %0.1f", share, list_beats, period);
    $display("FIGURE stream_rate_S%0d_L%0d %0.3f", share, list_beats, rate);

    limit = stream_limit(row, list_beats);
    if (10.0 * period > real'(limit + StreamTolerance))
      report_error($sformatf("%s: %0.1f cycles a tensor, above the limit of %0.1f by more than %0.1f", name, period,
                             real'(limit) / 10.0, real'(StreamTolerance) / 10.0));
  endtask

  // At four lanes the rows from S = 1,024 on run only when +stream_rows=10 is given, to keep
  // the run within its time budget.
  task automatic test_short_streams();
    int rows;
    rows = (lanes == 3) ? StreamRows : 8;
    void'($value$plusargs("stream_rows=%d", rows));
    if (rows < 1 || rows > StreamRows) fail_now($sformatf("short_streams: %0d rows asked for", rows));
    if (lanes == 3 && !EcoRevision) fail_now("short_streams: three lanes need the overlapped load");
    if (MetalRevision) set_serial_load(1'b0, "short_streams");
    for (int row = 0; row < rows; row++) begin
      short_stream(row, 20);
      short_stream(row, 1);
    end
  endtask

  // Every pair of codes, and a format change behind a held egress
  task automatic test_formats_corners();
    string name;
    int stalled;
    longint last_input;
    ready_mode = ReadyHigh;
    gap_percent = 0;
    run_alone("code_pairs");

    // The egress is held until the ingress stops, so that the last output
    // buffer of each tensor waits while the next tensor, of another format,
    // decodes behind it.
    name = "back_to_back";
    ready_mode = ReadyLow;
    queue(name);
    stalled = 0;
    last_input = input_beats;
    while (stalled < 200) begin
      @(posedge clk);
      if (input_beats == last_input) stalled++;
      else stalled = 0;
      last_input = input_beats;
    end
    ready_mode = ReadyHigh;
    wait_stream_done({name, " behind a held egress"});
    check_registers({name, " behind a held egress"});
    clear_error_status({name, " behind a held egress"});
  endtask

  // Faults at the end of a share, after a stalled segment and behind a cut
  task automatic test_errors_corners();
    string names[$];
    names = '{"err_overrun_share_end", "err_chunk_after_runs", "early_segment_behind"};
    ready_mode = ReadyHigh;
    gap_percent = 0;
    write_ok(RegIrqEnable, status_mask(), "errors at segment ends");
    foreach (names[i]) begin
      queue(names[i]);
      wait_stream_done(names[i]);
      check_registers(names[i]);
      check_irq(status_mask(), names[i]);
      clear_error_status(names[i]);
    end
    write_ok(RegIrqEnable, 32'h0, "errors at segment ends");

    ready_mode = ReadyRandom;
    ready_percent = 60;
    gap_percent = 20;
    run_group(names, "error stream at segment ends");
  endtask

  // Resets that meet a core-register access
  // The reset falls at a time swept in 0.5 ns steps from the access's setup phase to 30 ns
  // past its end, so that it meets the core side's answer or request wherever the two clocks
  // allow.
  localparam real SweepStep = 0.5;
  localparam real SweepTail = 30.0;

  task automatic access_span(input bit write, input logic [31:0] data, output real span);
    realtime setup_time;
    fork
      apb_transfer(write, RegScratch, data, write ? CheckOk : CheckValue, data, "access length");
      begin
        @(posedge apb_psel);
        setup_time = $realtime;
      end
    join
    span = $realtime - setup_time + SweepTail;
  endtask

  task automatic test_reset_read_answer();
    logic [31:0] written;
    logic [31:0] data;
    real span;
    int answered;
    int refused;
    int steps;
    bit error;
    bit aborted;
    string what;

    written = random_word() | 32'h1;
    write_ok(RegScratch, written, "reset_read_answer");
    access_span(1'b0, written, span);
    answered = 0;
    refused = 0;
    steps = int'($floor(span / SweepStep)) + 1;

    for (int step = 0; step < steps; step++) begin
      what = $sformatf("reset_read_answer, rst_n %0.1f ns after the setup phase", SweepStep * real'(step));
      apb_latency_checks = 1'b0;
      fork
        apb_raw(1'b0, RegScratch, '0, what, data, error, aborted);
        begin
          @(posedge apb_psel);
          #(SweepStep * real'(step));
          core_reset_assert();
          #(reset_hold);
          core_reset_release();
        end
      join
      apb_latency_checks = 1'b1;

      // A core answer or an error answer, never a value of the reset core
      if (aborted) report_error({what, ": the read was abandoned"});
      else if (error) refused++;
      else if (data == written) answered++;
      else report_error($sformatf("%s: read %08h without apb_pslverr, expected %08h", what, data, written));

      written = random_word() | 32'h1;
      write_ok(RegScratch, written, what);
      read_expect(RegScratch, written, {what, ": SCRATCH after the reset"});
    end

    $display("reset_read_answer: %0d reads over %0.1f ns, %0d answered with SCRATCH, %0d with apb_pslverr",
             steps, span, answered, refused);
    if (answered == 0 || refused == 0) report_error("reset_read_answer: the sweep did not see both answers");
    read_expect(RegErrorStatus, 32'h0, "reset_read_answer: ERROR_STATUS");
  endtask

  // A stray write would have to clear a bit or a counter, which nothing sets again while the
  // block is idle, so the registers are read every eighth step and at the end.
  task automatic check_untouched(input logic [31:0] counters[3], input string what);
    read_expect(RegErrorStatus, expected_status, {what, ": ERROR_STATUS"});
    read_expect(RegPerfSymbols, counters[0], {what, ": PERF_SYMBOLS"});
    read_expect(RegPerfCycles, counters[1], {what, ": PERF_CYCLES"});
    read_expect(RegPerfLoad, counters[2], {what, ": PERF_LOAD"});
    if (MetalRevision) read_expect(RegControl, {31'h0, serial_load}, {what, ": CONTROL"});
  endtask

  task automatic test_reset_write_request();
    logic [31:0] counters[3];
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    real span;
    int kept;
    int taken;
    int steps;
    bit error;
    bit aborted;
    string what;

    // An error bit and counters that are not 0
    ready_mode = ReadyHigh;
    gap_percent = 0;
    queue(small_case);
    queue_bad_header(1);
    wait_stream_done("reset_write_request");
    check_registers("reset_write_request");
    read_value(RegPerfSymbols, counters[0], "reset_write_request");
    read_value(RegPerfCycles, counters[1], "reset_write_request");
    read_value(RegPerfLoad, counters[2], "reset_write_request");

    old_value = random_word() | 32'h1;
    write_ok(RegScratch, old_value, "reset_write_request");
    access_span(1'b1, old_value, span);
    kept = 0;
    taken = 0;
    steps = int'($floor(span / SweepStep)) + 1;

    for (int step = 0; step < steps; step++) begin
      what = $sformatf("reset_write_request, apb_presetn %0.1f ns after the setup phase", SweepStep * real'(step));
      new_value = random_word() | 32'h2;
      if (new_value == old_value) new_value = ~new_value;
      fork
        apb_raw(1'b1, RegScratch, new_value, what, value, error, aborted);
        begin
          @(posedge apb_psel);
          #(SweepStep * real'(step));
          apb_reset_assert();
          #(reset_hold);
          apb_reset_release();
        end
      join
      apb_latency_checks = 1'b0;
      read_value(RegScratch, value, what);
      apb_latency_checks = 1'b1;

      if (error) report_error({what, ": the write ended with apb_pslverr"});
      if (value == new_value) taken++;
      else if (value == old_value && aborted) kept++;
      else report_error($sformatf("%s: SCRATCH %08h, expected %08h%s", what, value, new_value,
                                  aborted ? $sformatf(" or %08h", old_value) : ""));
      old_value = value;
      if (step % 8 == 7 || step == steps - 1) check_untouched(counters, what);
    end

    $display("reset_write_request: %0d writes over %0.1f ns, %0d took effect, %0d did not", steps, span, taken, kept);
    if (kept == 0 || taken == 0) report_error("reset_write_request: the sweep did not see both outcomes");
    clear_error_status("reset_write_request");
  endtask

  // STATUS busy across a lone tensor
  // STATUS is read over and over while the tensor passes, and each copy of the stream starts
  // one clk cycle later against the reads. The reads follow each other a read period apart, so
  // copies shifted over one read period bring a core sample into every cycle of the tensor.
  localparam int BusyTensors = 6;

  realtime watch_first_input = 0;
  realtime watch_last_egress = 0;

  always @(posedge clk) begin
    if (rst_n && s_axis_tvalid && s_axis_tready && watch_first_input == 0) watch_first_input = $realtime;
    if (rst_n && m_axis_tvalid && m_axis_tready && m_axis_tlast) watch_last_egress = $realtime;
  end

  task automatic busy_copy(input string name, input int shift, output realtime setups[$], output int in_tensor);
    realtime dones[$];
    logic [31:0] values[$];
    logic [31:0] value;
    realtime setup_time;
    realtime busy_from;
    bit idle;

    setups.delete();
    watch_first_input = 0;
    watch_last_egress = 0;
    @(posedge apb_pclk);
    fork
      begin
        repeat (shift) @(posedge clk);
        queue(name);
      end
      begin
        idle = 1'b0;
        while (!idle) begin
          fork
            read_value(RegStatus, value, name);
            begin
              @(posedge apb_psel);
              setup_time = $realtime;
            end
          join
          setups.push_back(setup_time);
          dones.push_back($realtime);
          values.push_back(value);
          idle = watch_last_egress != 0 && setup_time > watch_last_egress && value == 0;
          if (setups.size() > 400) fail_now($sformatf("%s, shift %0d: STATUS never read 0 after the tensor", name, shift));
        end
      end
    join

    // Busy may rise up to two cycles after the first beat is taken
    busy_from = watch_first_input + 3.0 * clk_period;
    in_tensor = 0;
    foreach (setups[i]) begin
      if (setups[i] <= busy_from || dones[i] >= watch_last_egress) continue;
      in_tensor++;
      if (!values[i][0])
        report_error($sformatf("%s, shift %0d: STATUS read %0.1f ns after the first beat reads %08h, %0.1f ns before the last egress beat",
                               name, shift, setups[i] - watch_first_input, values[i], watch_last_egress - dones[i]));
    end
  endtask

  task automatic test_status_busy_sweep();
    realtime setups[$];
    string name;
    real spacing;
    int shifts;
    int in_tensor;
    int reads;
    int reads_in_tensor;
    int total_reads;
    int total_in_tensor;

    ready_mode = ReadyHigh;
    gap_percent = 0;
    total_reads = 0;
    total_in_tensor = 0;
    for (int index = 0; index < BusyTensors; index++) begin
      name = $sformatf("busy_sweep_%0d", index);
      if (MetalRevision) set_serial_load(index % 2 == 1, name);

      // The first copy gives the read period, which sets the number of shifts
      busy_copy(name, 0, setups, in_tensor);
      spacing = 0.0;
      for (int i = 1; i < setups.size(); i++)
        if (setups[i] - setups[i - 1] > spacing) spacing = setups[i] - setups[i - 1];
      shifts = int'($ceil(spacing / clk_period));
      reads = setups.size();
      reads_in_tensor = in_tensor;
      for (int shift = 1; shift < shifts; shift++) begin
        busy_copy(name, shift, setups, in_tensor);
        reads += setups.size();
        reads_in_tensor += in_tensor;
      end
      check_registers(name);
      clear_error_status(name);
      $display("%s: %0d copies, %0d STATUS reads, %0d inside the tensor", name, shifts, reads, reads_in_tensor);
      total_reads += reads;
      total_in_tensor += reads_in_tensor;
    end
    if (MetalRevision) set_serial_load(1'b0, "status_busy_sweep");
    $display("status_busy_sweep: %0d STATUS reads, %0d inside a tensor", total_reads, total_in_tensor);
  endtask

  // Token pairs with zero runs, each tensor alone in its stream
  task automatic test_run_pairs();
    string names[3];
    logic [31:0] symbols;
    logic [31:0] cycles;
    real rate;
    real bound;
    names = '{"run_pairs_1", "run_pairs_3", "run_pairs_sparse"};
    ready_mode = ReadyHigh;
    gap_percent = 0;
    bound = (lanes == 3) ? 5.925 : 7.9;
    foreach (names[i]) begin
      write_ok(RegPerfClear, 32'h1, names[i]);
      expected_symbols = '0;
      queue(names[i]);
      wait_stream_done(names[i]);
      check_registers(names[i]);
      read_value(RegPerfSymbols, symbols, names[i]);
      read_value(RegPerfCycles, cycles, names[i]);
      if (cycles == 0) fail_now($sformatf("%s: PERF_CYCLES is 0", names[i]));
      rate = real'(symbols) / real'(cycles);
      $display("FIGURE symbols_per_cycle_%s %0.3f", names[i], rate);
      if (rate < bound) report_error($sformatf("%s: %0.3f symbols a cycle (%0d over %0d cycles), below %0.3f",
                                               names[i], rate, symbols, cycles, bound));
      clear_error_status(names[i]);
    end
  endtask

  // Metal revision: CONTROL and SERIAL_LOAD
  task automatic metal_only(input string what);
    if (!MetalRevision) fail_now($sformatf("%s: CONTROL is mapped only in the metal revision", what));
  endtask

  task automatic set_serial_load(input bit value, input string what);
    write_ok(RegControl, {31'h0, value}, what);
    serial_load = value;
    read_expect(RegControl, {31'h0, value}, {what, ": CONTROL"});
  endtask

  task automatic stream_defaults();
    ready_mode = ReadyHigh;
    gap_percent = 0;
    pace_idle = 0;
  endtask

  // ID in every state that the APB side can see
  task automatic test_revision_id();
    read_expect(RegId, id_value(), "ID");
    read_expect(12'h003, id_value(), "ID at 003");
    write_ok(RegId, 32'h0, "write ID");
    read_expect(RegId, id_value(), "ID after writing 0");
    access_error(1'b0, 12'h400, "ID alias at 400");

    @(posedge clk);
    #(0.4);
    core_reset_assert();
    wait_apb_cycles(3);
    read_expect(RegId, id_value(), "ID in core reset");
    #(reset_hold);
    core_reset_release();
    read_expect(RegId, id_value(), "ID after core reset");

    @(posedge apb_pclk);
    #(2.2);
    apb_reset_assert();
    #(reset_hold);
    apb_reset_release();
    apb_latency_checks = 1'b0;
    read_expect(RegId, id_value(), "ID in the first cycle after APB reset");
    apb_latency_checks = 1'b1;
  endtask

  // CONTROL: reset value, bit 0 only, address decode, neighbours, resets
  task automatic test_control();
    apb_step_t steps[$];
    apb_result_t results[$];
    logic [11:0] aliases[6];
    logic [31:0] value;
    metal_only("control");
    stream_defaults();
    read_expect(RegControl, 32'h0, "CONTROL after reset");

    // Bits 31:1 read 0 and ignore writes
    write_ok(RegControl, 32'h1, "CONTROL");
    read_expect(RegControl, 32'h1, "CONTROL set");
    write_ok(RegControl, 32'h0, "CONTROL");
    read_expect(RegControl, 32'h0, "CONTROL clear");
    for (int b = 1; b < 32; b++) begin
      write_ok(RegControl, 32'h1 << b, "CONTROL");
      read_expect(RegControl, 32'h0, $sformatf("CONTROL after writing bit %0d alone", b));
    end
    write_ok(RegControl, 32'hFFFF_FFFF, "CONTROL");
    read_expect(RegControl, 32'h1, "CONTROL after writing ones");
    write_ok(RegControl, 32'hFFFF_FFFE, "CONTROL");
    read_expect(RegControl, 32'h0, "CONTROL after writing ones but bit 0");
    for (int i = 0; i < 8; i++) begin
      value = random_word();
      write_ok(RegControl, value, "CONTROL");
      read_expect(RegControl, {31'h0, value[0]}, $sformatf("CONTROL after writing %08h", value));
    end

    // Address bits 1 and 0 are ignored, the upper bits are not
    write_ok(12'h037, 32'h1, "CONTROL at 037");
    read_expect(12'h035, 32'h1, "CONTROL at 035");
    read_expect(RegControl, 32'h1, "CONTROL written at 037");
    aliases = '{12'h074, 12'h0B4, 12'h134, 12'h234, 12'h434, 12'h834};
    foreach (aliases[i]) begin
      apb_transfer(1'b1, aliases[i], 32'h0, CheckError, '0, "CONTROL alias write");
      access_error(1'b0, aliases[i], "CONTROL alias read");
    end
    read_expect(RegControl, 32'h1, "CONTROL after writing 0 to its aliases");
    write_ok(RegControl, 32'h0, "CONTROL");
    foreach (aliases[i]) apb_transfer(1'b1, aliases[i], 32'hFFFF_FFFF, CheckError, '0, "CONTROL alias write");
    read_expect(RegControl, 32'h0, "CONTROL after writing ones to its aliases");

    // Writes to the neighbours and the other core registers leave CONTROL alone
    write_ok(RegScratch, 32'hFFFF_FFFF, "SCRATCH");
    read_expect(RegControl, 32'h0, "CONTROL after SCRATCH ones");
    write_ok(RegControl, 32'h1, "CONTROL");
    read_expect(RegScratch, 32'hFFFF_FFFF, "SCRATCH after CONTROL set");
    write_ok(RegScratch, 32'h0, "SCRATCH");
    apb_transfer(1'b1, 12'h038, 32'h0, CheckError, '0, "write 038");
    write_ok(RegPerfClear, 32'hFFFF_FFFF, "PERF_CLEAR");
    write_ok(RegErrorStatus, 32'hFFFF_FFFF, "ERROR_STATUS");
    write_ok(RegStatus, 32'h0, "STATUS");
    read_expect(RegControl, 32'h1, "CONTROL after writes to other registers");
    read_expect(RegScratch, 32'h0, "SCRATCH after writes to other registers");

    // Back to back with its neighbours
    add_write(steps, RegControl, 32'h0, CheckOk);
    add_write(steps, RegScratch, 32'hFFFF_FFFF, CheckOk);
    add_read(steps, RegControl, CheckValue, 32'h0);
    add_write(steps, RegControl, 32'hFFFF_FFFF, CheckOk);
    add_write(steps, RegScratch, 32'h0, CheckOk);
    add_read(steps, RegControl, CheckValue, 32'h1);
    add_read(steps, RegScratch, CheckValue, 32'h0);
    add_write(steps, RegIrqEnable, 32'h0, CheckOk);
    add_read(steps, RegControl, CheckValue, 32'h1);
    add_write(steps, 12'h038, 32'h0, CheckError);
    add_read(steps, RegControl, CheckValue, 32'h1);
    add_write(steps, RegControl, 32'h2, CheckOk);
    add_read(steps, 12'h038, CheckError, 32'h0);
    add_read(steps, RegControl, CheckValue, 32'h0);
    add_read(steps, RegId, CheckValue, id_value());
    back_to_back(steps, "CONTROL back to back", results);
    if (results.size() != steps.size())
      report_error($sformatf("CONTROL back to back: %0d of %0d transfers completed", results.size(), steps.size()));

    // An APB reset keeps it
    write_ok(RegControl, 32'h1, "CONTROL before APB reset");
    @(posedge apb_pclk);
    #(4.1);
    apb_reset_assert();
    #(reset_hold);
    apb_reset_release();
    apb_latency_checks = 1'b0;
    read_expect(RegControl, 32'h1, "CONTROL in the first cycle after APB reset");
    apb_latency_checks = 1'b1;

    // A core reset clears it, and it fails while the core is in reset
    @(posedge clk);
    #(0.6);
    core_reset_assert();
    wait_apb_cycles(4);
    access_error(1'b0, RegControl, "CONTROL read in core reset");
    access_error(1'b1, RegControl, "CONTROL write in core reset");
    core_reset_release();
    repeat (2) @(posedge clk);
    read_expect(RegControl, 32'h0, "CONTROL right after core reset");
    set_serial_load(1'b0, "control");
  endtask

  // A write while busy completes without an error and changes nothing, in
  // either setting. STATUS is read on both sides of the write to show that
  // busy was high throughout.
  task automatic write_while_busy(input bit setting);
    string what;
    logic [31:0] value;
    what = $sformatf("CONTROL write while busy, SERIAL_LOAD %0d", setting);
    set_serial_load(setting, what);
    ready_mode = ReadyLow;
    queue("workload_literal");
    while (input_beats == 0) @(posedge clk);
    repeat (600) @(posedge clk);
    read_value(RegStatus, value, what);
    if (!value[0]) report_error($sformatf("%s: STATUS %08h before the write", what, value));
    write_ok(RegControl, {31'h0, ~setting}, what);
    read_value(RegStatus, value, what);
    if (!value[0]) report_error($sformatf("%s: STATUS %08h after the write", what, value));
    read_expect(RegControl, {31'h0, setting}, {what, ": CONTROL while busy"});
    ready_mode = ReadyHigh;
    wait_stream_done(what);
    check_registers(what);
    clear_error_status(what);
    read_expect(RegControl, {31'h0, setting}, {what, ": CONTROL once idle"});
  endtask

  // The refused write must not change the load either: the gap of a timed
  // stream stays that of the setting in force.
  task automatic gap_write_while_busy(input bit setting);
    string what;
    longint base;
    int gap;
    real rate;
    what = $sformatf("eco_gap_320, write while busy, SERIAL_LOAD %0d", setting);
    set_serial_load(setting, what);
    base = input_beats;
    timing_arm();
    queue("eco_gap_320");
    while (input_beats < base + 100) @(posedge clk);
    write_ok(RegControl, {31'h0, ~setting}, what);
    read_expect(RegControl, {31'h0, setting}, {what, ": CONTROL while busy"});
    timing_finish(what);
    gap_check(what, 1024, 20, gap, rate);
  endtask

  task automatic test_control_busy();
    metal_only("control_busy");
    stream_defaults();
    write_while_busy(1'b0);
    write_while_busy(1'b1);
    gap_write_while_busy(1'b1);
    gap_write_while_busy(1'b0);
    set_serial_load(1'b0, "control_busy");
  endtask

  // SERIAL_LOAD set and cleared between streams, with the gap and the
  // throughput of each setting
  task automatic test_serial_switch();
    metal_only("serial_switch");
    stream_defaults();
    set_serial_load(1'b1, "serial_switch");
    gap_figures("eco_gap_320", 1024, 20, "_serial");
    set_serial_load(1'b0, "serial_switch");
    gap_figures("eco_gap_320", 1024, 20, "_overlapped");
    set_serial_load(1'b1, "serial_switch");
    gap_figures("eco_gap_16", 1024, 1, "_16_symbols_serial");
    set_serial_load(1'b0, "serial_switch");
    gap_figures("eco_gap_16", 1024, 1, "_16_symbols_overlapped");
  endtask

  // The ECO streams with SERIAL_LOAD set: three tensors with a short one
  // between long ones, early tlast in the next header, and the event order
  task automatic test_serial_streams();
    metal_only("serial_streams");
    stream_defaults();
    set_serial_load(1'b1, "serial_streams");
    run_case("eco_short_after_long", "eco_short_after_long, serial, ready high");
    ready_mode = ReadyRandom;
    ready_percent = 60;
    gap_percent = 20;
    run_case("eco_short_after_long", "eco_short_after_long, serial, ready random");
    stream_defaults();
    run_case("eco_early_idle", "eco_early_idle, serial");
    event_order("eco_event_order, serial");
    ready_mode = ReadyRandom;
    ready_percent = 50;
    gap_percent = 30;
    run_case("eco_overlap", "eco_overlap, serial, ready random");
    stream_defaults();
    set_serial_load(1'b0, "serial_streams");
  endtask

  // SERIAL_LOAD after a core reset. The write is made again and completes
  // before the stream starts, as software must do, and the load is serial.
  // Without the write the load is overlapped. A stream offered in the first
  // cycle after the reset, with the write still in flight, is loaded as
  // CONTROL then reads.
  task automatic serial_reset_cut(input string what);
    longint base;
    set_serial_load(1'b1, what);
    ready_mode = ReadyRandom;
    ready_percent = 70;
    base = input_beats;
    queue("eco_load");
    while (input_beats < base + case_headers[1] + 30) @(posedge clk);
    #(0.35);
    core_reset_assert();
    #(reset_hold);
  endtask

  task automatic test_serial_reset();
    logic [31:0] value;
    int gap;
    real rate;
    metal_only("serial_reset");
    stream_defaults();

    serial_reset_cut("serial_reset, written again");
    core_reset_release();
    read_expect(RegControl, 32'h0, "serial_reset: CONTROL after core reset");
    write_ok(RegControl, 32'h1, "serial_reset: CONTROL written again");
    serial_load = 1'b1;
    timing_arm();
    queue("eco_gap_320");
    timing_finish("serial_reset, written again");
    gap_check("serial_reset, written again", 1024, 20, gap, rate);
    read_expect(RegControl, 32'h1, "serial_reset: CONTROL at the end");

    serial_reset_cut("serial_reset, not written");
    core_reset_release();
    read_expect(RegControl, 32'h0, "serial_reset: CONTROL after core reset");
    timing_run("eco_gap_320");
    gap_check("serial_reset, not written", 1024, 20, gap, rate);

    serial_reset_cut("serial_reset, stream at once");
    timing_arm();
    queue("eco_gap_320");
    core_reset_release();
    write_ok(RegControl, 32'h1, "serial_reset: CONTROL written with the stream");
    read_value(RegControl, value, "serial_reset: CONTROL with the stream");
    serial_load = value[0];
    $display("serial_reset: CONTROL reads %0d after a write that met the stream", value[0]);
    timing_finish("serial_reset, stream at once");
    gap_check("serial_reset, stream at once", 1024, 20, gap, rate);
    set_serial_load(1'b0, "serial_reset");
  endtask

  // Test processes, one each so that each compiles on its own
  int test_id = 0;

  // Metal revision's tests
  function automatic int metal_test_id(input string name);
    case (name)
      "id": return 21;
      "control": return 22;
      "control_busy": return 23;
      "serial_switch": return 24;
      "serial_streams": return 25;
      "serial_reset": return 26;
      default: return 0;
    endcase
  endfunction

  always begin
    wait (test_id == 21);
    test_revision_id();
    test_id = 0;
  end

  always begin
    wait (test_id == 22);
    test_control();
    test_id = 0;
  end

  always begin
    wait (test_id == 23);
    test_control_busy();
    test_id = 0;
  end

  always begin
    wait (test_id == 24);
    test_serial_switch();
    test_id = 0;
  end

  always begin
    wait (test_id == 25);
    test_serial_streams();
    test_id = 0;
  end

  always begin
    wait (test_id == 26);
    test_serial_reset();
    test_id = 0;
  end

  always begin
    wait (test_id == 1);
    test_formats();
    test_id = 0;
  end

  always begin
    wait (test_id == 2);
    test_backpressure();
    test_id = 0;
  end

  always begin
    wait (test_id == 3);
    test_errors();
    test_id = 0;
  end

  always begin
    wait (test_id == 4);
    test_workload();
    test_id = 0;
  end

  always begin
    wait (test_id == 5);
    test_registers();
    test_id = 0;
  end

  always begin
    wait (test_id == 6);
    test_reset_core();
    test_id = 0;
  end

  always begin
    wait (test_id == 7);
    test_reset_apb();
    test_id = 0;
  end

  always begin
    wait (test_id == 8);
    test_reset_both();
    test_id = 0;
  end

  always begin
    wait (test_id == 9);
    test_reset_transfer();
    test_id = 0;
  end

  always begin
    wait (test_id == 10);
    test_random();
    test_id = 0;
  end

  always begin
    wait (test_id == 11);
    test_eco_overlap();
    test_id = 0;
  end

  always begin
    wait (test_id == 12);
    test_eco_throughput();
    test_id = 0;
  end

  always begin
    wait (test_id == 14);
    test_short_streams();
    test_id = 0;
  end

  always begin
    wait (test_id == 15);
    test_reset_read_answer();
    test_id = 0;
  end

  always begin
    wait (test_id == 16);
    test_reset_write_request();
    test_id = 0;
  end

  always begin
    wait (test_id == 17);
    test_status_busy_sweep();
    test_id = 0;
  end

  always begin
    wait (test_id == 18);
    test_run_pairs();
    test_id = 0;
  end

  // Main sequence
  string test_names[$];

  initial begin : main
    logic [31:0] value;
    int seed;
    real watchdog_ns;

    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed = seed;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;

    #0.001;
    if (8.0 * clk_period > reset_hold) reset_hold = 8.0 * clk_period;
    if (8.0 * ApbPeriod > reset_hold) reset_hold = 8.0 * ApbPeriod;
    split_tests(test_name, test_names);
    watchdog_ns = 0.0;
    foreach (test_names[i]) watchdog_ns += (test_names[i] == "reset_transfer" || test_names[i] == "eco_overlap"
                                               || test_names[i] == "short_streams") ? 1.0e6 : 4.0e5;
    fork
      begin
        #(watchdog_ns);
        fail_now($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    // Every input is driven from time 0 and both resets act first
    assert_resets(ResetBoth);
    #(reset_hold);
    core_reset_release();
    #(2.3);
    apb_reset_release();
    repeat (3) @(posedge apb_pclk);

    // A wrong revision is an error but not the end of the run, so that
    // the tests of one revision can be seen to fail on another.
    read_value(RegId, value, "ID");
    if (value[7:0] != 8'd3 && value[7:0] != 8'd4) fail_now($sformatf("ID reads %08h", value));
    if (value[31:8] != IdRevision) report_error($sformatf("ID reads %08h, expected %06h in bits 31:8", value, IdRevision));
    lanes = int'(value[7:0]);
    set_case_lists();
    $display("test %s, %0d lanes, seed %0d, %s revision", test_name, lanes, seed,
             MetalRevision ? "metal" : EcoRevision ? "ECO" : "base");

    foreach (test_names[i]) run_test(test_names[i]);

    if (input_queue.size() != 0 || expected_queue.size() != 0)
      report_error($sformatf("%0d input and %0d egress beats left at the end", input_queue.size(), expected_queue.size()));
    repeat (50) @(posedge clk);
    $display("FIGURE cycles %0d", cycle);
    if (error_count != 0) $display("BENCH FAIL: %0d errors", error_count);
    else $display("BENCH PASS");
    $finish(0);
  end

  task automatic run_test(input string name);
    case (name)
      "formats": test_id = 1;
      "backpressure": test_id = 2;
      "errors": test_id = 3;
      "workload": test_id = 4;
      "registers": test_id = 5;
      "reset_core": test_id = 6;
      "reset_apb": test_id = 7;
      "reset_both": test_id = 8;
      "reset_transfer": test_id = 9;
      "random": test_id = 10;
      "eco_overlap": test_id = 11;
      "eco_throughput": test_id = 12;
      "short_streams": test_id = 14;
      "reset_read_answer": test_id = 15;
      "reset_write_request": test_id = 16;
      "status_busy_sweep": test_id = 17;
      "run_pairs": test_id = 18;
`ifdef DCMP_PROBES
      "control_window": test_id = 41;
`endif
      default: test_id = metal_test_id(name);
    endcase
    if (test_id == 0) fail_now($sformatf("unknown test %s", name));
    wait (test_id == 0);
  endtask

  function automatic void split_tests(input string list, ref string names[$]);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start) names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Tests that read the core's internals, for RTL builds only
`ifdef DCMP_PROBES
`include "control_window.svh"
`endif

endmodule
