// APB slave and status registers of dcmp.
// ID, IRQ_ENABLE and IRQ_STATUS live in the APB clock domain and answer at
// once. The error bits, counters and SCRATCH live in the core domain and are
// reached by a four-phase request and acknowledge, each synchronized, which
// holds address and data steady. The core reset is synchronized into the
// APB domain too, so an access that waits on a core in reset ends with
// pslverr.
module dcmp_apb #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 pclk,
  input  logic                 prst,

  input  logic                 psel,
  input  logic                 penable,
  input  logic                 pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]          paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]          pwdata,
  output logic [31:0]          prdata,
  output logic                 pready,
  output logic                 pslverr,
  output logic                 irq,

  input  logic                 ev_header,
  input  logic                 ev_early,
  input  logic                 ev_late,
  input  logic                 ingress_busy,
  input  logic [LANES-1:0]     ev_table,
  input  logic                 loader_busy,
  input  logic [LANES-1:0]     ev_chunk,
  input  logic [LANES-1:0]     ev_code,
  input  logic [LANES-1:0]     ev_overrun,
  input  logic [LANES-1:0]     ev_short,
  input  logic [LANES-1:0]     ev_words,
  input  logic [LANES*2-1:0]   lane_tokens,
  input  logic [LANES-1:0]     lane_decoding,
  input  logic [LANES-1:0]     lane_busy,
  input  logic                 back_busy,
  input  logic                 ev_sent
);

  localparam int ERROR_BITS = 16 + LANES;
  localparam logic [31:0] ERROR_MASK = {{(16 - LANES){1'b0}}, {LANES{1'b1}}, 7'd0, 9'h1FF};
  localparam logic [31:0] ID_VALUE = {24'hDC0D01, 8'(LANES)};

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h001;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h002;
  localparam logic [3:0] ADDRESS_ERROR_STATUS = 4'h4;
  localparam logic [3:0] ADDRESS_STATUS = 4'h5;
  localparam logic [3:0] ADDRESS_TENSORS = 4'h6;
  localparam logic [3:0] ADDRESS_DROPPED = 4'h7;
  localparam logic [3:0] ADDRESS_PERF_SYMBOLS = 4'h8;
  localparam logic [3:0] ADDRESS_PERF_CYCLES = 4'h9;
  localparam logic [3:0] ADDRESS_PERF_LOAD = 4'hA;
  localparam logic [3:0] ADDRESS_PERF_CLEAR = 4'hB;
  localparam logic [3:0] ADDRESS_SCRATCH = 4'hC;

  // Core domain

  logic [31:0] error_status;
  logic [31:0] tensors;
  logic [31:0] dropped;
  logic [31:0] perf_symbols;
  logic [31:0] perf_cycles;
  logic [31:0] perf_load;
  logic [31:0] scratch;

  // Registered events
  logic [31:0] error_set;
  logic        sent_event;
  logic        drop_event;
  logic [3:0]  token_count;
  logic        decoding_event;
  logic        loading_event;
  logic [31:0] status;

  // Request from the APB side, steady while the request is up
  logic        request;
  logic [3:0]  request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        request_core;
  logic        armed;
  logic        acknowledge;
  logic [31:0] read_hold;
  logic        serve;
  logic        clear_counters;
  logic [31:0] clear_errors;
  logic [31:0] read_value;

  always_comb begin
    error_set = '0;
    error_set[0] = ev_header;
    error_set[1] = |ev_table;
    error_set[2] = |ev_chunk;
    error_set[3] = |ev_code;
    error_set[4] = |ev_overrun;
    error_set[5] = |ev_short;
    error_set[6] = |ev_words;
    error_set[7] = ev_early;
    error_set[8] = ev_late;
    error_set[16 +: LANES] = ev_table | ev_chunk | ev_code | ev_overrun | ev_short | ev_words;
  end

  logic [31:0] error_set_q;

  function automatic logic [3:0] token_count_sum(input logic [LANES*2-1:0] tokens);
    logic [3:0] sum;
    sum = '0;
    for (int l = 0; l < LANES; l++) begin
      sum = sum + 4'(tokens[2*l +: 2]);
    end
    return sum;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      error_set_q <= '0;
      sent_event <= 1'b0;
      drop_event <= 1'b0;
      token_count <= '0;
      decoding_event <= 1'b0;
      loading_event <= 1'b0;
      status <= '0;
    end else begin
      error_set_q <= error_set;
      sent_event <= ev_sent;
      drop_event <= ev_header;
      token_count <= token_count_sum(lane_tokens);
      decoding_event <= |lane_decoding;
      loading_event <= loader_busy;
      status <= '0;
      status[0] <= ingress_busy || loader_busy || (|lane_busy) || back_busy;
      status[4 +: LANES] <= lane_busy;
    end
  end

  dcmp_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  assign serve = request_core && armed && !acknowledge;
  assign clear_counters = serve && request_write && request_address == ADDRESS_PERF_CLEAR && request_data[0];
  assign clear_errors = (serve && request_write && request_address == ADDRESS_ERROR_STATUS)
                      ? request_data & ERROR_MASK : '0;

  always_comb begin
    case (request_address)
      ADDRESS_ERROR_STATUS: read_value = error_status;
      ADDRESS_STATUS:       read_value = status;
      ADDRESS_TENSORS:      read_value = tensors;
      ADDRESS_DROPPED:      read_value = dropped;
      ADDRESS_PERF_SYMBOLS: read_value = perf_symbols;
      ADDRESS_PERF_CYCLES:  read_value = perf_cycles;
      ADDRESS_PERF_LOAD:    read_value = perf_load;
      ADDRESS_SCRATCH:      read_value = scratch;
      default:              read_value = '0;
    endcase
  end

  // The core side serves a request once, and after its own reset only
  // once it has seen the request low, so a request from before the reset
  // is never served twice.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_core) begin
        armed <= 1'b1;
        acknowledge <= 1'b0;
      end else if (serve) begin
        acknowledge <= 1'b1;
      end
    end
  end

  // The read word has no reset. The APB side may still be taking it for two
  // pclk edges after a core reset, and it is read only under acknowledge.
  always_ff @(posedge clk) begin
    if (!rst && serve) begin
      read_hold <= request_write ? 32'd0 : read_value;
    end
  end

  // Set wins over a clearing write, and a clear wins over an increment.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_status <= '0;
      tensors <= '0;
      dropped <= '0;
      perf_symbols <= '0;
      perf_cycles <= '0;
      perf_load <= '0;
      scratch <= '0;
    end else begin
      error_status <= (error_status & ~clear_errors) | error_set_q;
      tensors <= tensors + 32'(sent_event);
      dropped <= dropped + 32'(drop_event);
      if (clear_counters) begin
        perf_symbols <= '0;
        perf_cycles <= '0;
        perf_load <= '0;
      end else begin
        perf_symbols <= perf_symbols + 32'(token_count);
        perf_cycles <= perf_cycles + 32'(decoding_event);
        perf_load <= perf_load + 32'(loading_event);
      end
      if (serve && request_write && request_address == ADDRESS_SCRATCH) begin
        scratch <= request_data;
      end
    end
  end

  // APB domain

  typedef enum logic [2:0] {
    APB_IDLE,
    APB_WAIT_FREE,
    APB_REQUEST,
    APB_CORE_RESET,
    APB_DONE
  } apb_state_t;

  apb_state_t  state;
  logic [31:0] irq_enable;
  logic [ERROR_BITS-1:0] error_pclk;
  logic [31:0] irq_status;
  logic        acknowledge_pclk;
  logic        core_reset_pclk;
  logic [1:0]  reset_cycles;
  logic        selected;
  logic [9:0]  word_address;
  logic        local_access;
  logic        core_access;
  logic [31:0] local_value;

  for (genvar b = 0; b < ERROR_BITS; b++) begin : g_error_sync
    if (ERROR_MASK[b]) begin : g_used
      dcmp_sync u_sync (
        .clk (pclk),
        .d   (error_status[b]),
        .q   (error_pclk[b])
      );
    end else begin : g_unused
      assign error_pclk[b] = 1'b0;
    end
  end

  dcmp_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_pclk)
  );

  dcmp_sync u_core_reset_sync (
    .clk (pclk),
    .d   (rst),
    .q   (core_reset_pclk)
  );

  assign irq_status = {{(32 - ERROR_BITS){1'b0}}, error_pclk} & irq_enable;

  // A transfer is taken on psel alone: a setup phase that fell inside the
  // APB reset is then still served in its access phase.
  assign selected = psel;
  assign word_address = paddr[11:2];
  assign local_access = word_address == ADDRESS_ID || word_address == ADDRESS_IRQ_ENABLE
                     || word_address == ADDRESS_IRQ_STATUS;
  assign core_access = word_address[9:4] == '0 && word_address[3:0] >= ADDRESS_ERROR_STATUS
                    && word_address[3:0] <= ADDRESS_SCRATCH;

  always_comb begin
    case (word_address)
      ADDRESS_ID:         local_value = ID_VALUE;
      ADDRESS_IRQ_ENABLE: local_value = irq_enable;
      ADDRESS_IRQ_STATUS: local_value = irq_status;
      default:            local_value = '0;
    endcase
  end

  // A core access starts only once the acknowledge of the one before has
  // fallen. If the synchronized core reset is seen, the request is taken
  // down. A reset that lasts three cycles fails the access, and a shorter
  // sight of it, the tail of a reset that ended as the access began, only
  // restarts the request.
  always_ff @(posedge pclk) begin
    // The request words keep their value through an APB reset, because the
    // core side may still serve the request for two clk edges after it.
    if (prst) begin
      state <= APB_IDLE;
      request <= 1'b0;
      reset_cycles <= '0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq <= |irq_status;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;

      case (state)
        APB_IDLE: begin
          reset_cycles <= '0;
          if (selected) begin
            if (local_access) begin
              pready <= 1'b1;
              prdata <= local_value;
              state <= APB_DONE;
            end else if (core_access) begin
              request_address <= word_address[3:0];
              request_write <= pwrite;
              request_data <= pwdata;
              state <= APB_WAIT_FREE;
            end else begin
              pready <= 1'b1;
              pslverr <= 1'b1;
              state <= APB_DONE;
            end
          end
        end

        APB_WAIT_FREE: begin
          if (core_reset_pclk) begin
            state <= APB_CORE_RESET;
            reset_cycles <= 2'd1;
          end else if (!acknowledge_pclk) begin
            request <= 1'b1;
            state <= APB_REQUEST;
          end
        end

        APB_REQUEST: begin
          if (core_reset_pclk) begin
            request <= 1'b0;
            state <= APB_CORE_RESET;
            reset_cycles <= 2'd1;
          end else if (acknowledge_pclk) begin
            request <= 1'b0;
            pready <= 1'b1;
            prdata <= read_hold;
            state <= APB_DONE;
          end
        end

        APB_CORE_RESET: begin
          if (!core_reset_pclk) begin
            state <= APB_WAIT_FREE;
          end else if (reset_cycles == 2'd2) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            state <= APB_DONE;
          end else begin
            reset_cycles <= reset_cycles + 2'd1;
          end
        end

        APB_DONE: begin
          if (pwrite && local_access && word_address == ADDRESS_IRQ_ENABLE) begin
            irq_enable <= pwdata & ERROR_MASK;
          end
          state <= APB_IDLE;
        end

        default: begin
          state <= APB_IDLE;
        end
      endcase
    end
  end

endmodule
