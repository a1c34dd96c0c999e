// Hodder-PIMC top-level testbench

`timescale 1ns/1ps

module pimc_tb;

  import pimc_tb_pkg::*;

  localparam int DEPTH = 128;
  localparam int SAMPLE_LINES = 131072;
  localparam int REGISTER_LINES = 8192;
  localparam int EXPECTED_LINES = 131072;
  localparam int EXPECTED_PER_STREAM = 16384;
  localparam int FINAL_LINES = 2048;
  int max_errors = 20;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [127:0] tx_i = '0;
  logic [127:0] tx_q = '0;
  logic [7:0] tx_valid = '0;
  logic [127:0] rx_i = '0;
  logic [127:0] rx_q = '0;
  logic [7:0] rx_valid = '0;
  logic [127:0] cancel_i;
  logic [127:0] cancel_q;
  logic [7:0] cancel_valid;
  logic s_axi_aclk;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  pimc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .tx_i           (tx_i),
    .tx_q           (tx_q),
    .tx_valid       (tx_valid),
    .rx_i           (rx_i),
    .rx_q           (rx_q),
    .rx_valid       (rx_valid),
    .cancel_i       (cancel_i),
    .cancel_q       (cancel_q),
    .cancel_valid   (cancel_valid),
    .s_axi_aclk     (s_axi_aclk),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  logic master_in_reset = 1'b1;
  logic checks_on = 1'b0;

  axi_lite_master u_master (
    .clk       (clk),
    .aclk      (s_axi_aclk),
    .in_reset  (master_in_reset),
    .checks_on (checks_on),
    .awaddr    (s_axi_awaddr),
    .awprot    (s_axi_awprot),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .bresp     (s_axi_bresp),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .araddr    (s_axi_araddr),
    .arprot    (s_axi_arprot),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready)
  );

  // run settings
  string test_name;
  string case_folder = "tests/cases";
  int seed = 1;
  bit model_compare = 1'b1;
  real period_ns = 0.941;
  real drive_delay_ns = 0.2;
  logic [31:0] random_state = 32'h1;
  int errors = 0;
  bit finished = 1'b0;
  longint cycle = 0;
  longint reset_start_cycle = 0;
  longint reset_start_edge = 0;
  logic [31:0] scratch_value = 32'h0;
  logic [7:0] enable_shadow = 8'hFF;

  // Build the clock from whole picoseconds so that the period is exact
  int high_ps = 470;
  int low_ps = 471;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    u_master.trace = $test$plusargs("trace_axi");
    model_compare = !$test$plusargs("no_model_compare");
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 20;
    end
    random_state = 32'(seed) * 32'h9E3779B9 + 32'h6A09E667;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    drive_delay_ns = period_ns * 0.2;
    u_master.drive_delay_ns = drive_delay_ns;
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      cycle = cycle + 1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  function automatic logic [31:0] random32();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  task automatic fail(input string message);
    errors++;
    if (finished) begin
      return;
    end
    $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors + u_master.errors >= max_errors) begin
      $display("stopping after %0d errors", errors + u_master.errors);
      finish_run();
    end
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  // scoreboard

  // vector traffic
  logic [111:0] sample_memory [SAMPLE_LINES];
  int sample_lines = 0;
  int sample_next = 0;
  bit vector_drive = 1'b0;
  longint case_base = 0;

  localparam int KIND_SAMPLE = 0;
  localparam int KIND_RESET = 1;
  localparam int KIND_APPLY = 2;

  localparam int POLICY_DROP = 0;
  localparam int POLICY_REQUIRED = 1;
  localparam int POLICY_OPTIONAL = 2;

  // per-stream queues of presented RX samples and markers
  int entry_kind [8][DEPTH];
  longint entry_cycle [8][DEPTH];
  bit entry_optional [8][DEPTH];
  bit entry_check_reference [8][DEPTH];
  bit entry_check_vector [8][DEPTH];
  logic [97:0] entry_data [8][DEPTH];
  logic [431:0] entry_coefs [8][DEPTH];
  int queue_head [8];
  int queue_count [8];

  int stream_policy [8];
  bit reference_on [8];
  bit vector_on = 1'b0;
  bit cancel_forbidden = 1'b0;
  bit samples_seen = 1'b0;
  int worst_latency = 0;
  longint outputs_count [8];
  longint first_output_cycle [8];
  longint last_output_cycle [8];

  // RX and cancel power over a window of outputs, by default the third 1,024-sample block
  int window_first = 2048;
  int window_last = 3071;
  real window_rx_energy [8];
  real window_cancel_energy [8];

  // RX and cancel power in consecutive windows of outputs after each stream's TX level fall
  localparam int FALL_WINDOWS = 10;
  int fall_first [8];
  int fall_width = 512;
  real fall_rx_energy [8][FALL_WINDOWS];
  real fall_cancel_energy [8][FALL_WINDOWS];

  // tap-0 diagonal of R over the taken samples of block 0
  int diagonal_samples = 0;
  longint diagonal_sum [8][4];

  // bench reference of the datapath with adaptation off
  logic [143:0] reference_tap1 [8];
  logic [143:0] reference_tap2 [8];
  longint reference_last_cycle [8];
  bit reference_has_last [8];
  logic [431:0] reference_active [8];
  logic [431:0] reference_staging [8];
  logic [431:0] reference_pending [8];
  bit reference_apply_pending [8];
  int reference_early [8];
  int reference_mismatch [8];

  // expected cancel samples from the model, per stream
  logic [39:0] expected_memory [EXPECTED_LINES];
  int expected_index [8][EXPECTED_PER_STREAM];
  int expected_count [8];
  int expected_next [8];

  initial begin
    for (int stream = 0; stream < 8; stream++) begin
      queue_head[stream] = 0;
      queue_count[stream] = 0;
      stream_policy[stream] = POLICY_REQUIRED;
      reference_on[stream] = 1'b0;
      outputs_count[stream] = 0;
      window_rx_energy[stream] = 0.0;
      window_cancel_energy[stream] = 0.0;
      fall_first[stream] = -1;
      for (int window = 0; window < FALL_WINDOWS; window++) begin
        fall_rx_energy[stream][window] = 0.0;
        fall_cancel_energy[stream][window] = 0.0;
      end
      for (int kernel = 0; kernel < 4; kernel++) begin
        diagonal_sum[stream][kernel] = 0;
      end
      first_output_cycle[stream] = 0;
      last_output_cycle[stream] = 0;
      expected_count[stream] = 0;
      expected_next[stream] = 0;
      reference_clear(stream);
      reference_active[stream] = '0;
      reference_staging[stream] = '0;
    end
  end

  function automatic void reference_clear(input int stream);
    reference_tap1[stream] = '0;
    reference_tap2[stream] = '0;
    reference_last_cycle[stream] = 0;
    reference_has_last[stream] = 1'b0;
    reference_pending[stream] = '0;
    reference_apply_pending[stream] = 1'b0;
    reference_early[stream] = 0;
    reference_mismatch[stream] = 0;
  endfunction

  task automatic push_entry(input int stream, input int kind, input longint at_cycle,
                            input bit optional, input logic [97:0] data,
                            input logic [431:0] coefs);
    int slot;
    if (queue_count[stream] >= DEPTH) begin
      fail($sformatf("stream %0d: scoreboard queue overflow", stream));
      return;
    end
    slot = (queue_head[stream] + queue_count[stream]) % DEPTH;
    entry_kind[stream][slot] = kind;
    entry_cycle[stream][slot] = at_cycle;
    entry_optional[stream][slot] = optional;
    entry_check_reference[stream][slot] = reference_on[stream];
    entry_check_vector[stream][slot] = vector_on;
    entry_data[stream][slot] = data;
    entry_coefs[stream][slot] = coefs;
    queue_count[stream]++;
  endtask

  function automatic void pop_entry(input int stream);
    queue_head[stream] = (queue_head[stream] + 1) % DEPTH;
    queue_count[stream]--;
  endfunction

  // Queue a reset, which clears both coefficient sets and the taps
  task automatic mark_reset(input int stream);
    push_entry(stream, KIND_RESET, cycle, 1'b0, '0, '0);
    reference_staging[stream] = '0;
  endtask

  // Queue an apply, which reaches active at the next normal sample
  task automatic mark_apply(input int stream);
    push_entry(stream, KIND_APPLY, cycle, 1'b0, '0, reference_staging[stream]);
  endtask

  task automatic process_marker(input int stream, input int slot);
    if (entry_kind[stream][slot] == KIND_RESET) begin
      reference_clear(stream);
      reference_active[stream] = '0;
    end else begin
      reference_pending[stream] = entry_coefs[stream][slot];
      reference_apply_pending[stream] = 1'b1;
    end
  endtask

  // Run one taken sample through the bench reference
  function automatic logic [31:0] reference_sample(input int stream, input longint at_cycle,
                                                   input logic [97:0] data);
    logic own_valid;
    logic partner_valid;
    longint a_i;
    longint a_q;
    longint b_i;
    longint b_q;
    longint y_i;
    longint y_q;
    longint gap;
    logic [143:0] kernels;
    logic [31:0] result;
    own_valid = data[97];
    partner_valid = data[96];
    a_i = own_valid ? longint'($signed(data[95:80])) : 0;
    a_q = own_valid ? longint'($signed(data[79:64])) : 0;
    b_i = partner_valid ? longint'($signed(data[63:48])) : 0;
    b_q = partner_valid ? longint'($signed(data[47:32])) : 0;
    y_i = longint'($signed(data[31:16]));
    y_q = longint'($signed(data[15:0]));
    gap = at_cycle - reference_last_cycle[stream];

    // pass an early sample through untouched
    if (reference_has_last[stream] && gap <= 16) begin
      reference_last_cycle[stream] = at_cycle;
      reference_early[stream]++;
      return data[31:0];
    end

    // clear the taps after a mute
    if (!reference_has_last[stream] || gap >= 19) begin
      reference_tap1[stream] = '0;
      reference_tap2[stream] = '0;
    end
    reference_last_cycle[stream] = at_cycle;
    reference_has_last[stream] = 1'b1;
    if (!own_valid || !partner_valid) begin
      reference_mismatch[stream]++;
    end

    kernels = basis_kernels(a_i, a_q, b_i, b_q);
    result = cancel_sample(kernels, reference_tap1[stream], reference_tap2[stream],
                           reference_active[stream], y_i, y_q);
    reference_tap2[stream] = reference_tap1[stream];
    reference_tap1[stream] = kernels;

    // swap after the tap-n MACs of this sample
    if (reference_apply_pending[stream]) begin
      reference_active[stream] = reference_pending[stream];
      reference_apply_pending[stream] = 1'b0;
    end
    return result;
  endfunction

  // Retire markers and samples that can no longer leave
  task automatic settle_queue(input int stream);
    int slot;
    longint age;
    while (queue_count[stream] > 0) begin
      slot = queue_head[stream];
      if (entry_kind[stream][slot] != KIND_SAMPLE) begin
        process_marker(stream, slot);
        pop_entry(stream);
        continue;
      end
      age = cycle - entry_cycle[stream][slot];
      if (entry_optional[stream][slot] && age > FIXED_LATENCY) begin
        pop_entry(stream);
        continue;
      end
      if (age > LATENCY_LIMIT) begin
        fail($sformatf("stream %0d: RX sample of cycle %0d (rx %08h) never left", stream,
                       entry_cycle[stream][slot], entry_data[stream][slot][31:0]));
        pop_entry(stream);
        continue;
      end
      break;
    end
  endtask

  function automatic real sample_energy(input logic [31:0] sample);
    real part_i;
    real part_q;
    part_i = real'($signed(sample[31:16]));
    part_q = real'($signed(sample[15:0]));
    return part_i * part_i + part_q * part_q;
  endfunction

  // Add one sample's tap-0 terms to the block-0 diagonal of R
  function automatic void add_diagonal(input int stream, input logic [97:0] data);
    logic [143:0] kernels;
    longint part_i;
    longint part_q;
    longint product;
    int shift;
    shift = MATRIX_SHIFT + FIRST_EXPONENT;
    kernels = basis_kernels(data[97] ? longint'($signed(data[95:80])) : 0,
                            data[97] ? longint'($signed(data[79:64])) : 0,
                            data[96] ? longint'($signed(data[63:48])) : 0,
                            data[96] ? longint'($signed(data[47:32])) : 0);
    for (int kernel = 0; kernel < 4; kernel++) begin
      part_i = field18(kernels, 2 * kernel);
      part_q = field18(kernels, 2 * kernel + 1);
      product = part_i * part_i + part_q * part_q;
      if (shift > 0) begin
        product = (product + (64'sd1 <<< (shift - 1))) >>> shift;
      end
      diagonal_sum[stream][kernel] += product;
    end
  endfunction

  task automatic check_output(input int stream, input logic [31:0] value);
    int slot;
    int latency;
    logic [31:0] expected;
    int line;
    int window;
    if (queue_count[stream] == 0) begin
      fail($sformatf("stream %0d: cancel sample %08h with no RX sample in flight", stream, value));
      return;
    end
    slot = queue_head[stream];
    latency = int'(cycle - entry_cycle[stream][slot]);
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    if (latency != FIXED_LATENCY) begin
      fail($sformatf("stream %0d: RX sample of cycle %0d left after %0d cycles, not %0d", stream,
                     entry_cycle[stream][slot], latency, FIXED_LATENCY));
    end
    outputs_count[stream]++;
    if (outputs_count[stream] == 1) begin
      first_output_cycle[stream] = cycle;
    end
    last_output_cycle[stream] = cycle;
    if (outputs_count[stream] > window_first && outputs_count[stream] <= window_last + 1) begin
      window_rx_energy[stream] += sample_energy(entry_data[stream][slot][31:0]);
      window_cancel_energy[stream] += sample_energy(value);
    end
    if (fall_first[stream] >= 0 && outputs_count[stream] > fall_first[stream] &&
        outputs_count[stream] <= fall_first[stream] + FALL_WINDOWS * fall_width) begin
      window = int'(outputs_count[stream] - 1 - fall_first[stream]) / fall_width;
      fall_rx_energy[stream][window] += sample_energy(entry_data[stream][slot][31:0]);
      fall_cancel_energy[stream][window] += sample_energy(value);
    end
    if (outputs_count[stream] <= diagonal_samples &&
        (outputs_count[stream] - 1) % ((pimc_pkg::MAC_CELLS == 2) ? 4 : 8) == 0) begin
      add_diagonal(stream, entry_data[stream][slot]);
    end
    expected = reference_sample(stream, entry_cycle[stream][slot], entry_data[stream][slot]);
    if (entry_check_reference[stream][slot] && value !== expected) begin
      fail($sformatf("stream %0d: sample of cycle %0d cancelled to %08h, bench reference %08h",
                     stream, entry_cycle[stream][slot], value, expected));
    end
    if (entry_check_vector[stream][slot]) begin
      if (expected_next[stream] >= expected_count[stream]) begin
        fail($sformatf("stream %0d: more cancel samples than expected.memh holds", stream));
      end else begin
        line = expected_index[stream][expected_next[stream]];
        if (value !== expected_memory[line][31:0]) begin
          fail($sformatf("stream %0d: cancel sample %0d (case cycle %0d) is %08h, model %08h",
                         stream, expected_next[stream], entry_cycle[stream][slot] - case_base,
                         value, expected_memory[line][31:0]));
        end else if (entry_check_reference[stream][slot] && expected !== expected_memory[line][31:0]) begin
          fail($sformatf("stream %0d: bench reference %08h and model %08h disagree at sample %0d",
                         stream, expected, expected_memory[line][31:0], expected_next[stream]));
        end
        expected_next[stream]++;
      end
    end
    pop_entry(stream);
  endtask

  // Watch the pins half a cycle after each edge
  always @(negedge clk) begin
    if (errors + u_master.errors >= max_errors && !finished) begin
      $display("stopping after %0d errors", errors + u_master.errors);
      finish_run();
    end
    if (checks_on && !finished) begin
      for (int stream = 0; stream < 8; stream++) begin
        if (rx_valid[stream] && stream_policy[stream] != POLICY_DROP) begin
          push_entry(stream, KIND_SAMPLE, cycle, stream_policy[stream] == POLICY_OPTIONAL,
                     {tx_valid[stream], tx_valid[stream ^ 1], tx_i[16 * stream +: 16],
                      tx_q[16 * stream +: 16], tx_i[16 * (stream ^ 1) +: 16],
                      tx_q[16 * (stream ^ 1) +: 16], rx_i[16 * stream +: 16],
                      rx_q[16 * stream +: 16]}, '0);
          samples_seen = 1'b1;
        end
      end
      if ($isunknown(cancel_valid)) begin
        fail($sformatf("cancel_valid is unknown (%b)", cancel_valid));
      end else if (cancel_forbidden && cancel_valid != 0) begin
        fail($sformatf("cancel_valid %b high while rst_n is in effect", cancel_valid));
      end
      for (int stream = 0; stream < 8; stream++) begin
        settle_queue(stream);
        if (cancel_valid[stream] === 1'b1 && !cancel_forbidden) begin
          check_output(stream, {cancel_i[16 * stream +: 16], cancel_q[16 * stream +: 16]});
        end
      end
    end
  end

  // Branches fed the same traffic must give the same cancel samples in the same cycles
  logic [7:0] mirror_compare = 8'h00;
  longint mirror_samples = 0;

  always @(negedge clk) begin
    if (checks_on && !finished) begin
      for (int stream = 0; stream < 6; stream++) begin
        if (mirror_compare[stream]) begin
          if (cancel_valid[stream] !== cancel_valid[stream + 2]) begin
            fail($sformatf("cancel_valid of mirrored streams %0d and %0d is %b and %b", stream,
                           stream + 2, cancel_valid[stream], cancel_valid[stream + 2]));
          end else if (cancel_valid[stream] === 1'b1) begin
            mirror_samples++;
            if ({cancel_i[16 * stream +: 16], cancel_q[16 * stream +: 16]} !==
                {cancel_i[16 * (stream + 2) +: 16], cancel_q[16 * (stream + 2) +: 16]}) begin
              fail($sformatf("mirrored streams %0d and %0d cancelled to %04h%04h and %04h%04h",
                             stream, stream + 2, cancel_i[16 * stream +: 16],
                             cancel_q[16 * stream +: 16], cancel_i[16 * (stream + 2) +: 16],
                             cancel_q[16 * (stream + 2) +: 16]));
            end
          end
        end
      end
    end
  end

  function automatic int samples_in_flight();
    int total;
    total = 0;
    for (int stream = 0; stream < 8; stream++) begin
      for (int index = 0; index < queue_count[stream]; index++) begin
        if (entry_kind[stream][(queue_head[stream] + index) % DEPTH] == KIND_SAMPLE) begin
          total++;
        end
      end
    end
    return total;
  endfunction

  task automatic drain_samples();
    int waited;
    waited = 0;
    while (samples_in_flight() > 0 && waited < 4 * LATENCY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // AXI clock checks

  bit aclk_forbidden = 1'b0;
  bit aclk_period_check = 1'b0;
  bit shift_mode = 1'b0;
  longint last_aclk_cycle = 0;
  longint aclk_release_cycle = 0;

  always @(posedge s_axi_aclk) begin
    if (checks_on && aclk_forbidden) begin
      fail("s_axi_aclk rose during the AXI reset or its hold-off");
    end
    if (checks_on && aclk_period_check && cycle - last_aclk_cycle != 2) begin
      fail($sformatf("s_axi_aclk edges %0d core cycles apart", cycle - last_aclk_cycle));
    end
    last_aclk_cycle = cycle;
    aclk_period_check = !shift_mode;
  end

  // register access

  // Check the answer time in s_axi_aclk cycles from the address edge
  localparam int GATE_UNKNOWN = 0;
  localparam int GATE_CLOSED = 1;

  task automatic check_answer_time(input logic [11:0] address, input longint latency,
                                   input logic [1:0] response, input int gate);
    int branch;
    int open_latency;
    if (response != OKAY) begin
      return;
    end
    if (!is_branch_address(address)) begin
      if (latency != 2) begin
        fail($sformatf("global register 0x%03h answered after %0d s_axi_aclk cycles, not 2",
                       address, latency));
      end
      return;
    end

    // branches further from the AXI slave answer sooner
    branch = int'(address - 12'h400) / 256;
    open_latency = 8 - branch / 2;
    if (gate == GATE_CLOSED && latency != open_latency + 1) begin
      fail($sformatf("branch %0d register 0x%03h answered after %0d s_axi_aclk cycles behind a closed gate, not %0d",
                     branch, address, latency, open_latency + 1));
    end
    if (gate == GATE_UNKNOWN && latency != open_latency && latency != open_latency + 1) begin
      fail($sformatf("branch %0d register 0x%03h answered after %0d s_axi_aclk cycles, not %0d or %0d",
                     branch, address, latency, open_latency, open_latency + 1));
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    u_master.access(1'b1, 1'b0, address, 12'h0, data, strobe, 0);
    response = u_master.result_bresp;
    if (u_master.aborted) begin
      response = 2'bxx;
      return;
    end
    check_answer_time(address, u_master.write_answer_edge - u_master.write_taken_edge, response,
                      GATE_UNKNOWN);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    u_master.access(1'b0, 1'b1, 12'h0, address, 32'h0, 4'h0, 0);
    response = u_master.result_rresp;
    data = u_master.result_rdata;
    if (u_master.aborted) begin
      response = 2'bxx;
      return;
    end
    check_answer_time(address, u_master.read_answer_edge - u_master.read_taken_edge, response,
                      GATE_UNKNOWN);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== OKAY) begin
      fail($sformatf("write of %08h to 0x%03h answered %b", data, address, response));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of 0x%03h answered %b", address, response));
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("0x%03h reads %08h, expected %08h under mask %08h", address, data, expected,
                     mask));
    end
  endtask

  task automatic check_slverr_write(input logic [11:0] address, input logic [31:0] data,
                                    input logic [3:0] strobe);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== SLVERR) begin
      fail($sformatf("write to 0x%03h with wstrb %b answered %b, not SLVERR", address, strobe,
                     response));
    end else if (u_master.write_answer_edge - u_master.write_taken_edge != 2) begin
      fail($sformatf("SLVERR to a write of 0x%03h after %0d s_axi_aclk cycles, not 2", address,
                     u_master.write_answer_edge - u_master.write_taken_edge));
    end
  endtask

  task automatic check_slverr_read(input logic [11:0] address);
    logic [1:0] response;
    logic [31:0] data;
    axi_read(address, data, response);
    if (response !== SLVERR || data !== 32'h0) begin
      fail($sformatf("read of 0x%03h answered %b with %08h, not SLVERR with zero", address,
                     response, data));
    end else if (u_master.read_answer_edge - u_master.read_taken_edge != 2) begin
      fail($sformatf("SLVERR to a read of 0x%03h after %0d s_axi_aclk cycles, not 2", address,
                     u_master.read_answer_edge - u_master.read_taken_edge));
    end
  endtask

  // Wait for every branch to leave reset
  task automatic wait_reset_done();
    logic [31:0] data;
    int polls;
    polls = 0;
    data = 32'h0;
    while (polls < 50) begin
      read_register(RESET_DONE_ADDR, data);
      if (data[7:0] == 8'hFF) begin
        return;
      end
      polls++;
    end
    fail($sformatf("RESET_DONE stuck at %02h", data[7:0]));
  endtask

  // resets

  bit random_inputs = 1'b0;

  // The AXI domain holds off 8 s_axi_aclk cycles, 16 core cycles, after its reset ends
  task automatic wait_aclk_restart(input longint release_cycle);
    while (cycle < release_cycle + 16) begin
      @(posedge clk);
    end
    aclk_forbidden = 1'b0;
    aclk_period_check = 1'b0;
    while (last_aclk_cycle <= release_cycle && cycle < release_cycle + 64) begin
      @(posedge clk);
    end
    #(drive_delay_ns);
    if (last_aclk_cycle <= release_cycle) begin
      fail("s_axi_aclk did not restart after the AXI reset");
    end
  endtask

  // Samples still in the pipeline when rst_n arrives may be lost
  function automatic void mark_optional_before(input longint from_cycle);
    int slot;
    for (int stream = 0; stream < 8; stream++) begin
      for (int index = 0; index < queue_count[stream]; index++) begin
        slot = (queue_head[stream] + index) % DEPTH;
        if (entry_kind[stream][slot] == KIND_SAMPLE && entry_cycle[stream][slot] >= from_cycle) begin
          entry_optional[stream][slot] = 1'b1;
        end
      end
    end
  endfunction

  task automatic power_on_reset();
    random_inputs = 1'b1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    master_in_reset = 1'b1;
    repeat (RESET_CYCLES + 8) @(posedge clk);

    // arm the checks once the reset has acted
    for (int stream = 0; stream < 8; stream++) begin
      stream_policy[stream] = POLICY_DROP;
    end
    checks_on = 1'b1;
    aclk_forbidden = 1'b1;
    cancel_forbidden = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    random_inputs = 1'b0;
    #(drive_delay_ns);
    tx_valid = '0;
    rx_valid = '0;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    master_in_reset = 1'b0;
    cancel_forbidden = 1'b0;
    aclk_release_cycle = cycle;
    wait_aclk_restart(aclk_release_cycle);
    wait_reset_done();
    for (int stream = 0; stream < 8; stream++) begin
      stream_policy[stream] = POLICY_REQUIRED;
      reference_clear(stream);
      reference_active[stream] = '0;
      reference_staging[stream] = '0;
    end
    $display("cycle %0d: power-on reset done", cycle);
  endtask

  // sample drive

  // directed traffic, one schedule per stream pair
  bit traffic_on [4];
  logic [3:0] mixed_gaps = 4'h0;
  logic [3:0] mirror_pairs = 4'h0;
  longint next_sample_cycle [4];
  int amplitude = 16384;

  initial begin
    for (int pair = 0; pair < 4; pair++) begin
      traffic_on[pair] = 1'b0;
      next_sample_cycle[pair] = 0;
    end
  end

  function automatic logic [15:0] random_sample();
    int value;
    if (random32() % 16 == 0) begin
      return (random32() % 2 == 0) ? 16'h7FFF : 16'h8000;
    end
    value = random_range(-amplitude, amplitude - 1);
    return 16'(value);
  endfunction

  function automatic int next_gap(input int pair);
    int choice;
    if (!mixed_gaps[pair]) begin
      return (random32() % 4 == 0) ? 18 : 17;
    end
    choice = random_range(0, 19);
    if (choice == 0) return random_range(1, 16);
    if (choice == 1) return 19;
    if (choice == 2) return random_range(20, 60);
    if (choice < 10) return 18;
    return 17;
  endfunction

  task automatic start_traffic(input int pair);
    traffic_on[pair] = 1'b1;
    next_sample_cycle[pair] = cycle + random_range(1, 17);
  endtask

  task automatic drive_stream(input int stream, input bit tx, input bit rx,
                              input logic [15:0] own_i, input logic [15:0] own_q,
                              input logic [15:0] y_i, input logic [15:0] y_q);
    tx_valid[stream] = tx;
    rx_valid[stream] = rx;
    tx_i[16 * stream +: 16] = own_i;
    tx_q[16 * stream +: 16] = own_q;
    rx_i[16 * stream +: 16] = y_i;
    rx_q[16 * stream +: 16] = y_q;
  endtask

  // Drive the inputs of each cycle a fifth of a period after the edge
  always @(posedge clk) begin
    #(drive_delay_ns);
    tx_valid = '0;
    rx_valid = '0;
    for (int stream = 0; stream < 8; stream++) begin
      drive_stream(stream, 1'b0, 1'b0, 16'(random32()), 16'(random32()), 16'(random32()),
                   16'(random32()));
    end
    if (random_inputs) begin
      tx_valid = 8'(random32());
      rx_valid = 8'(random32());
    end
    if (vector_drive) begin
      while (sample_next < sample_lines &&
             longint'(sample_memory[sample_next][111:80]) <= cycle - case_base) begin
        if (longint'(sample_memory[sample_next][111:80]) < cycle - case_base) begin
          fail($sformatf("samples.memh line %0d is out of cycle order", sample_next));
        end
        drive_stream(int'(sample_memory[sample_next][79:76]), sample_memory[sample_next][75],
                     sample_memory[sample_next][74], sample_memory[sample_next][71:56],
                     sample_memory[sample_next][55:40], sample_memory[sample_next][39:24],
                     sample_memory[sample_next][23:8]);
        sample_next++;
      end
    end
    for (int pair = 0; pair < 4; pair++) begin
      if (traffic_on[pair] && cycle >= next_sample_cycle[pair]) begin
        for (int side = 0; side < 2; side++) begin
          drive_stream(2 * pair + side, 1'b1, 1'b1, random_sample(), random_sample(),
                       random_sample(), random_sample());
        end
        next_sample_cycle[pair] = cycle + next_gap(pair);
      end
    end

    // copy the pair below onto a mirrored pair
    for (int pair = 1; pair < 4; pair++) begin
      if (mirror_pairs[pair]) begin
        tx_valid[2 * pair +: 2] = tx_valid[2 * (pair - 1) +: 2];
        rx_valid[2 * pair +: 2] = rx_valid[2 * (pair - 1) +: 2];
        tx_i[32 * pair +: 32] = tx_i[32 * (pair - 1) +: 32];
        tx_q[32 * pair +: 32] = tx_q[32 * (pair - 1) +: 32];
        rx_i[32 * pair +: 32] = rx_i[32 * (pair - 1) +: 32];
        rx_q[32 * pair +: 32] = rx_q[32 * (pair - 1) +: 32];
      end
    end
  end

  // coefficients

  function automatic logic [431:0] random_coefs(input int magnitude, input bit own_only);
    logic [431:0] coefs;
    for (int term = 0; term < 12; term++) begin
      coefs[36 * term +: 18] = 18'(random_range(-magnitude, magnitude - 1));
      coefs[36 * term + 18 +: 18] = 18'(random_range(-magnitude, magnitude - 1));
      if (own_only && (term % 2 == 1)) begin
        coefs[36 * term +: 36] = '0;
      end
    end
    return coefs;
  endfunction

  task automatic write_staging(input int branch, input logic [431:0] coefs);
    for (int term = 0; term < 12; term++) begin
      write_register(coef_address(branch, STAGE_I, term),
                     sign_extend_coef({14'h0, coefs[36 * term +: 18]}));
      write_register(coef_address(branch, STAGE_Q, term),
                     sign_extend_coef({14'h0, coefs[36 * term + 18 +: 18]}));
    end
    reference_staging[branch] = coefs;
  endtask

  task automatic read_active(input int branch, output logic [431:0] coefs);
    logic [31:0] data;
    for (int term = 0; term < 12; term++) begin
      read_register(coef_address(branch, ACTIVE_I, term), data);
      if (data !== sign_extend_coef(data)) begin
        fail($sformatf("ACTIVE_I[%0d] of branch %0d reads %08h, not sign-extended", term, branch,
                       data));
      end
      coefs[36 * term +: 18] = data[17:0];
      read_register(coef_address(branch, ACTIVE_Q, term), data);
      if (data !== sign_extend_coef(data)) begin
        fail($sformatf("ACTIVE_Q[%0d] of branch %0d reads %08h, not sign-extended", term, branch,
                       data));
      end
      coefs[36 * term + 18 +: 18] = data[17:0];
    end
  endtask

  task automatic check_active(input int branch, input logic [431:0] expected);
    logic [431:0] coefs;
    read_active(branch, coefs);
    for (int term = 0; term < 12; term++) begin
      if (coefs[36 * term +: 36] !== expected[36 * term +: 36]) begin
        fail($sformatf("branch %0d active coefficient %0d is %05h/%05h, expected %05h/%05h",
                       branch, term, coefs[36 * term +: 18], coefs[36 * term + 18 +: 18],
                       expected[36 * term +: 18], expected[36 * term + 18 +: 18]));
      end
    end
  endtask

  task automatic check_staging(input int branch, input logic [431:0] expected);
    logic [31:0] data;
    for (int term = 0; term < 12; term++) begin
      read_register(coef_address(branch, STAGE_I, term), data);
      if (data[17:0] !== expected[36 * term +: 18]) begin
        fail($sformatf("branch %0d STAGE_I[%0d] reads %05h, expected %05h", branch, term,
                       data[17:0], expected[36 * term +: 18]));
      end
      read_register(coef_address(branch, STAGE_Q, term), data);
      if (data[17:0] !== expected[36 * term + 18 +: 18]) begin
        fail($sformatf("branch %0d STAGE_Q[%0d] reads %05h, expected %05h", branch, term,
                       data[17:0], expected[36 * term + 18 +: 18]));
      end
    end
  endtask

  // Apply staging in a quiet window of the branch
  task automatic apply_staging(input int branch);
    write_register(branch_address(branch, COEF_APPLY), 32'h1);
    mark_apply(branch);
  endtask

  // run end

  task automatic finish_run();
    int total;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    total = errors + u_master.errors;
    if (samples_seen) begin
      $display("FIGURE rx_latency_cycles %0d", worst_latency);
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  longint watchdog_cycles = 200000;

  initial begin
    longint limit;
    #1;
    limit = watchdog_cycles;
    while (cycle < limit) begin
      #(1000.0 * period_ns);
      limit = watchdog_cycles;
    end
    $display("watchdog: run %s still going after %0d core cycles", test_name, watchdog_cycles);
    errors++;
    finish_run();
  end

  // model cases

  // case files of the model
  logic [79:0] register_memory [REGISTER_LINES];
  logic [79:0] final_memory [FINAL_LINES];
  int register_lines = 0;
  int final_lines = 0;
  int expected_lines = 0;
  bit register_ops_done = 1'b0;
  bit adaptation_used = 1'b0;
  longint next_op_cycle = 0;

  task automatic load_case(input string name, input bit with_outputs);
    string folder;
    folder = {case_folder, "/", name, "/"};
    for (int line = 0; line < SAMPLE_LINES; line++) begin
      sample_memory[line] = '1;
    end
    for (int line = 0; line < REGISTER_LINES; line++) begin
      register_memory[line] = '1;
    end
    for (int line = 0; line < EXPECTED_LINES; line++) begin
      expected_memory[line] = '1;
    end
    for (int line = 0; line < FINAL_LINES; line++) begin
      final_memory[line] = '1;
    end
    $readmemh({folder, "samples.memh"}, sample_memory);
    $readmemh({folder, "registers.memh"}, register_memory);
    if (with_outputs) begin
      $readmemh({folder, "expected.memh"}, expected_memory);
      $readmemh({folder, "final.memh"}, final_memory);
    end

    // count the lines up to the fill pattern
    sample_lines = 0;
    while (sample_lines < SAMPLE_LINES && sample_memory[sample_lines][111:80] != 32'hFFFFFFFF) begin
      sample_lines++;
    end
    register_lines = 0;
    while (register_lines < REGISTER_LINES &&
           register_memory[register_lines][79:48] != 32'hFFFFFFFF) begin
      register_lines++;
    end
    final_lines = 0;
    while (final_lines < FINAL_LINES && final_memory[final_lines][79:48] != 32'hFFFFFFFF) begin
      final_lines++;
    end
    expected_lines = 0;
    while (expected_lines < EXPECTED_LINES && expected_memory[expected_lines][39:36] < 4'd8) begin
      if (expected_count[expected_memory[expected_lines][39:36]] >= EXPECTED_PER_STREAM) begin
        fail($sformatf("case %s holds over %0d model outputs for stream %0d", name,
                       EXPECTED_PER_STREAM, expected_memory[expected_lines][39:36]));
        finish_run();
      end
      expected_index[expected_memory[expected_lines][39:36]][expected_count[expected_memory[expected_lines][39:36]]] = expected_lines;
      expected_count[expected_memory[expected_lines][39:36]]++;
      expected_lines++;
    end

    // A full memory may have cut the case short
    if (sample_lines == SAMPLE_LINES || register_lines == REGISTER_LINES ||
        expected_lines == EXPECTED_LINES || final_lines == FINAL_LINES) begin
      fail($sformatf("case %s fills a case memory of the bench", name));
      finish_run();
    end
    $display("case %s: %0d sample lines, %0d register operations, %0d model outputs, %0d final reads",
             name, sample_lines, register_lines, expected_lines, final_lines);
    if (sample_lines == 0 || register_lines == 0) begin
      fail($sformatf("case %s has no samples.memh or registers.memh under %s", name, case_folder));
      finish_run();
    end
  endtask

  function automatic bit changes_behaviour(input logic [11:0] address);
    if (address == BRANCH_ENABLE_ADDR) begin
      return 1'b1;
    end
    if (!is_branch_address(address)) begin
      return 1'b0;
    end
    return address[7:0] == CTRL || address[7:0] == DIAG_LOAD || address[7:0] == COEF_APPLY;
  endfunction

  // Follow register writes in the bench reference
  task automatic track_write(input logic [11:0] address, input logic [31:0] data);
    int branch;
    int offset;
    if (address == BRANCH_ENABLE_ADDR) begin
      for (int stream = 0; stream < 8; stream++) begin
        stream_policy[stream] = data[stream] ? POLICY_REQUIRED : POLICY_DROP;
      end
      return;
    end
    if (!is_branch_address(address)) begin
      return;
    end
    branch = int'(address - 12'h400) / 256;
    offset = int'(address[7:0]);
    if (offset == int'(CTRL) && data[0]) begin
      reference_on[branch] = 1'b0;
      adaptation_used = 1'b1;
    end
    if (offset == int'(COEF_APPLY) && data[0]) begin
      mark_apply(branch);
    end
    if (offset >= int'(STAGE_I) && offset < int'(ACTIVE_I)) begin
      reference_staging[branch][36 * ((offset - 'h40) / 8) + 18 * ((offset / 4) % 2) +: 18] = data[17:0];
    end
  endtask

  task automatic run_register_ops();
    longint op_cycle;
    logic [11:0] address;
    logic [31:0] data;
    longint late;
    for (int line = 0; line < register_lines; line++) begin
      op_cycle = longint'(register_memory[line][79:48]);
      address = register_memory[line][43:32];
      data = register_memory[line][31:0];
      next_op_cycle = op_cycle;
      while (cycle - case_base < op_cycle) begin
        @(posedge clk);
      end
      late = cycle - case_base - op_cycle;
      if (changes_behaviour(address) && late > 250) begin
        fail($sformatf("register operation %0d (0x%03h at cycle %0d) started %0d cycles late",
                       line, address, op_cycle, late));
      end
      case (register_memory[line][47:44])
        4'd1: begin
          write_register(address, data);
          track_write(address, data);
        end
        4'd2: begin
          check_register(address, data, 32'hFFFFFFFF);
        end
        default: begin
          fail($sformatf("registers.memh line %0d has kind %0d", line, register_memory[line][47:44]));
        end
      endcase
    end
    next_op_cycle = 64'h7FFFFFFFFFFFFFFF;
    register_ops_done = 1'b1;
  endtask

  task automatic wait_solves_idle();
    logic [31:0] data;
    longint limit;
    limit = cycle + 60000;
    for (int branch = 0; branch < 8; branch++) begin
      data = 32'h1;
      while (data[0] && cycle < limit) begin
        read_register(branch_address(branch, STATUS), data);
        if (data[0]) begin
          wait_cycles(200);
        end
      end
      if (data[0]) begin
        fail($sformatf("branch %0d still solving 60000 cycles after the last sample", branch));
      end
    end
  endtask

  // Drive a case of the model and compare every cancel sample
  task automatic run_case(input string name, input bit reference_check, input bit with_outputs);
    load_case(name, with_outputs);
    power_on_reset();
    for (int stream = 0; stream < 8; stream++) begin
      reference_on[stream] = reference_check;
    end
    vector_on = model_compare && expected_lines > 0;
    @(posedge clk);
    case_base = cycle;
    sample_next = 0;
    vector_drive = 1'b1;
    fork
      run_register_ops();
      begin
        while (sample_next < sample_lines) begin
          @(posedge clk);
        end
      end
    join_none
    while (sample_next < sample_lines) begin
      @(posedge clk);
      if (((cycle - case_base) % 10000) == 0) begin
        $display("cycle %0d: case %s at line %0d of %0d", cycle, name, sample_next, sample_lines);
      end
    end
    vector_drive = 1'b0;
    while (!register_ops_done) begin
      @(posedge clk);
    end
    drain_samples();
    $display("cycle %0d: traffic of case %s done", cycle, name);
    if (adaptation_used) begin
      wait_solves_idle();
    end
    for (int line = 0; line < final_lines && model_compare; line++) begin
      check_register(final_memory[line][43:32], final_memory[line][31:0], 32'hFFFFFFFF);
    end
    for (int stream = 0; stream < 8; stream++) begin
      if (vector_on && expected_next[stream] != expected_count[stream]) begin
        fail($sformatf("stream %0d: %0d cancel samples left, expected.memh holds %0d", stream,
                       expected_next[stream], expected_count[stream]));
      end
    end
    $display("cycle %0d: final registers of case %s read", cycle, name);
  endtask

  // sustained workload run

  task automatic run_workload();
    real slowest;
    real rate;
    watchdog_cycles = 150000;
    run_case("workload", 1'b1, 1'b1);
    slowest = 1.0e9;
    for (int stream = 0; stream < 8; stream++) begin
      if (outputs_count[stream] < 2) begin
        fail($sformatf("stream %0d: %0d cancel samples, no rate", stream, outputs_count[stream]));
        rate = 0.0;
      end else begin
        rate = real'(outputs_count[stream] - 1) * 1000.0 /
               (real'(last_output_cycle[stream] - first_output_cycle[stream]) * period_ns);
      end
      if (rate < slowest) begin
        slowest = rate;
      end
    end
    $display("FIGURE branch_msps %0.2f", slowest);

    // compare cancel and RX power in the third block, where block 0's solve is active
    check_suppression(10.0 * $log10(2.0));
  endtask

  // Print each stream's suppression over the window and fail below the bar
  task automatic check_suppression(input real bar_db);
    real suppression;
    for (int stream = 0; stream < 8; stream++) begin
      if (outputs_count[stream] <= window_last) begin
        fail($sformatf("stream %0d: %0d cancel samples, too few to measure outputs %0d to %0d",
                       stream, outputs_count[stream], window_first, window_last));
        continue;
      end
      suppression = 10.0 * $log10(window_rx_energy[stream] / window_cancel_energy[stream]);
      $display("stream %0d: RX %0.1f LSB RMS, cancel %0.1f LSB RMS, suppression %0.1f dB over outputs %0d to %0d",
               stream, $sqrt(window_rx_energy[stream] / real'(2 * (window_last - window_first + 1))),
               $sqrt(window_cancel_energy[stream] / real'(2 * (window_last - window_first + 1))),
               suppression, window_first, window_last);
      if (!(suppression >= bar_db)) begin
        fail($sformatf("stream %0d: suppression %0.1f dB over outputs %0d to %0d, below %0.1f dB",
                       stream, suppression, window_first, window_last, bar_db));
      end
    end
  endtask

  // Print each stream's RX over cancel power in every window after the fall, and fail
  // a window where the cancelled power exceeds the RX power
  task automatic check_fall();
    real ratio;
    real low_energy;
    string ratios;
    for (int stream = 0; stream < 8; stream++) begin
      if (fall_first[stream] < 0 ||
          outputs_count[stream] < fall_first[stream] + FALL_WINDOWS * fall_width) begin
        fail($sformatf("stream %0d: %0d cancel samples, too few for %0d windows of %0d from output %0d",
                       stream, outputs_count[stream], FALL_WINDOWS, fall_width, fall_first[stream]));
        continue;
      end

      // Window 0 starts with samples whose taps still hold the high TX level, so take the
      // low RX level from window 1 on.
      low_energy = 0.0;
      for (int window = 1; window < FALL_WINDOWS; window++) begin
        low_energy += fall_rx_energy[stream][window];
      end
      ratios = "";
      for (int window = 0; window < FALL_WINDOWS; window++) begin
        ratio = 10.0 * $log10(fall_rx_energy[stream][window] / fall_cancel_energy[stream][window]);
        ratios = {ratios, $sformatf(" %0.1f", ratio)};
        if (!(ratio >= 0.0)) begin
          fail($sformatf("stream %0d: cancelled power above RX power by %0.1f dB over outputs %0d to %0d",
                         stream, -ratio, fall_first[stream] + window * fall_width,
                         fall_first[stream] + (window + 1) * fall_width - 1));
        end
      end
      $display("stream %0d: after the fall at output %0d RX %0.1f LSB RMS, RX over cancel per %0d outputs:%s dB",
               stream, fall_first[stream], $sqrt(low_energy / real'(2 * (FALL_WINDOWS - 1) * fall_width)),
               fall_width, ratios);
    end
  endtask

  // Refuse a build of the other MAC_CELLS value, whose outputs differ from the case's
  task automatic check_build(input string name, input int cells, output bit build_fits);
    build_fits = pimc_pkg::MAC_CELLS == cells;
    if (!build_fits) begin
      fail($sformatf("run %s needs a build with MAC_CELLS = %0d, this one has %0d", test_name,
                     cells, pimc_pkg::MAC_CELLS));
      return;
    end
    $display("case %s on a build with MAC_CELLS = %0d", name, pimc_pkg::MAC_CELLS);
  endtask

  // Read one branch's block counters and fail unless every block end is accounted for
  task automatic check_block_ends(input int branch, input int block_ends,
                                  output logic [15:0] discards);
    logic [15:0] solves;
    logic [15:0] division_errors;
    read_count(branch, DISCARD_COUNT, discards);
    read_count(branch, SOLVE_COUNT, solves);
    read_count(branch, DIVERR_COUNT, division_errors);
    $display("branch %0d: discards %0d, solves %0d, division errors %0d", branch, discards, solves,
             division_errors);
    if (32'(discards) + 32'(solves) + 32'(division_errors) != 32'(block_ends)) begin
      fail($sformatf("branch %0d: %0d discards, %0d solves and %0d division errors for %0d block ends",
                     branch, discards, solves, division_errors, block_ends));
    end
  endtask

  // high TX level run

  // A block of 1,024 samples at 12 iterations never overruns, so each of the twelve block
  // ends either starts a solve that ends in SOLVE_COUNT or DIVERR_COUNT, or is discarded.
  task automatic run_highlevel(input string name, input int cells);
    logic [15:0] discards;
    longint largest;
    bit build_fits;

    check_build(name, cells, build_fits);
    if (!build_fits) begin
      return;
    end

    watchdog_cycles = 300000;
    window_first = 5 * 1024;
    window_last = 7 * 1024 - 1;
    for (int stream = 0; stream < 8; stream++) begin
      fall_first[stream] = 7 * 1024 + 310;
    end
    diagonal_samples = 1024;
    run_case(name, 1'b1, 1'b1);
    check_register(CONFIG_ADDR, {20'h0, 4'd8, 4'h0, 4'(cells)}, 32'h00000F0F);

    // Ask for 20 dB over blocks 5 and 6. The model gives 32 to 54 dB on these cases, and a
    // solve on saturated sums leaves the cancelled power near or above the RX power.
    check_suppression(20.0);

    // The TX of every stream falls to -21.75 to -21 dBFS at output 7,478 and stays there for
    // five blocks. A solve of the first whole block at the low level with the high level's
    // exponent hands over coefficients that leave the cancelled power above the RX power.
    check_fall();

    // check the block counters
    for (int branch = 0; branch < 8; branch++) begin
      check_block_ends(branch, 12, discards);
      largest = 0;
      for (int kernel = 0; kernel < 4; kernel++) begin
        if (diagonal_sum[branch][kernel] > largest) begin
          largest = diagonal_sum[branch][kernel];
        end
      end
      $display("branch %0d: block 0 diagonal up to 2^%0.2f", branch, $ln(real'(largest)) / $ln(2.0));

      // Diagonal words only grow, so a tap-0 diagonal past 2^31 - 1 proves that block 0
      // saturated. A discard is not required below that bound, since the bench does not follow
      // the other words of R and p.
      if (largest > 64'h7FFFFFFF && discards == 0) begin
        fail($sformatf("branch %0d: block 0 saturated (diagonal 2^%0.2f) but DISCARD_COUNT is 0",
                       branch, $ln(real'(largest)) / $ln(2.0)));
      end
    end
  endtask

  // TX level fall run

  // Each stream's fall comes from falls.memh of the case, as the index of its first
  // output at the low level.
  task automatic run_lowfall(input string name, input int cells);
    logic [31:0] falls [8];
    logic [15:0] discards;
    bit build_fits;

    check_build(name, cells, build_fits);
    if (!build_fits) begin
      return;
    end

    // read and check the fall points
    for (int stream = 0; stream < 8; stream++) begin
      falls[stream] = '1;
    end
    $readmemh({case_folder, "/", name, "/falls.memh"}, falls);
    for (int stream = 0; stream < 8; stream++) begin
      if ($isunknown(falls[stream]) || falls[stream] == '1 || falls[stream] >= 32'(SAMPLE_LINES)) begin
        fail($sformatf("case %s: no fall point for stream %0d in falls.memh", name, stream));
        return;
      end
      fall_first[stream] = int'(falls[stream]);
    end

    watchdog_cycles = 280000;
    run_case(name, 1'b1, 1'b1);
    check_register(CONFIG_ADDR, {20'h0, 4'd8, 4'h0, 4'(cells)}, 32'h00000F0F);

    // Pairs 0 and 1 fall 310 samples into block 5, from -8.5 to -6.5 dBFS to -30 to -27 dBFS,
    // and pairs 2 and 3 at their own point in block 5, from -6 to -4.5 dBFS to -28 to
    // -27 dBFS (the high levels are 1 dB lower with two MAC cells). A solve of the first
    // whole block at the low level, at the exponent of the block before, hands over
    // coefficients that leave the cancelled power above the RX power.
    check_fall();

    // Eleven blocks of 1,024 samples end eleven times, with no overrun at 12 iterations
    for (int branch = 0; branch < 8; branch++) begin
      check_block_ends(branch, 11, discards);
    end
  endtask

  // overrun run

  task automatic run_overrun();
    logic [31:0] discard_first [2];
    logic [31:0] discard_last [2];
    logic [31:0] handover_first [2];
    logic [31:0] handover_last [2];
    logic [431:0] previous_coefs [2];
    logic [431:0] coefs;
    logic [31:0] data;
    int changes [2];
    int snapshots;
    watchdog_cycles = 100000;
    for (int branch = 0; branch < 2; branch++) begin
      changes[branch] = 0;
      discard_first[branch] = 0;
      discard_last[branch] = 0;
      handover_first[branch] = 0;
      handover_last[branch] = 0;
      previous_coefs[branch] = '0;
    end
    snapshots = 0;
    fork
      run_case("overrun", 1'b0, 1'b0);
      begin
        // read the two adapting branches between register operations
        while (!(vector_drive && register_ops_done)) begin
          @(posedge clk);
        end
        while (vector_drive) begin
          for (int branch = 0; branch < 2; branch++) begin
            read_register(branch_address(branch, DISCARD_COUNT), discard_last[branch]);
            read_register(branch_address(branch, HANDOVER_COUNT), handover_last[branch]);
            for (int term = 0; term < 12; term++) begin
              read_register(coef_address(branch, ACTIVE_I, term), data);
              coefs[36 * term +: 36] = {18'h0, data[17:0]};
            end
            if (snapshots == 0) begin
              discard_first[branch] = discard_last[branch];
              handover_first[branch] = handover_last[branch];
            end else if (coefs != previous_coefs[branch]) begin
              changes[branch]++;
            end
            previous_coefs[branch] = coefs;
          end
          $display("cycle %0d: overrun snapshot %0d, discards %0d and %0d, hand-overs %0d and %0d",
                   cycle, snapshots, discard_last[0], discard_last[1], handover_last[0],
                   handover_last[1]);
          snapshots++;
          wait_cycles(1000);
        end
      end
    join
    for (int branch = 0; branch < 2; branch++) begin
      if (discard_last[branch] == 0 || discard_last[branch] <= discard_first[branch]) begin
        fail($sformatf("branch %0d: DISCARD_COUNT went from %0d to %0d", branch,
                       discard_first[branch], discard_last[branch]));
      end
      if (handover_last[branch] <= handover_first[branch]) begin
        fail($sformatf("branch %0d: HANDOVER_COUNT went from %0d to %0d", branch,
                       handover_first[branch], handover_last[branch]));
      end
      if (changes[branch] < 2) begin
        fail($sformatf("branch %0d: active coefficients changed in %0d of %0d snapshots", branch,
                       changes[branch], snapshots - 1));
      end
    end
    check_adaptation_controls();
  endtask

  // adaptation controls

  task automatic read_count(input int branch, input logic [11:0] offset, output logic [15:0] count);
    logic [31:0] data;
    read_register(branch_address(branch, offset), data);
    count = data[15:0];
  endtask

  // Compare a branch with its mirror, which takes the same traffic two branches up
  task automatic compare_mirror(input int branch, input logic [31:0] control,
                                input logic [31:0] mirror_control);
    logic [431:0] coefs;
    logic [431:0] mirror_coefs;
    logic [15:0] count;
    logic [15:0] mirror_count;
    logic [11:0] offsets [4];
    logic [15:0] counts [4];
    offsets = '{HANDOVER_COUNT, SOLVE_COUNT, DIVERR_COUNT, DISCARD_COUNT};
    read_active(branch, coefs);
    read_active(branch + 2, mirror_coefs);
    if (coefs !== mirror_coefs) begin
      fail($sformatf("branch %0d (CTRL %03h) and branch %0d (CTRL %03h) hold different active coefficients",
                     branch, control, branch + 2, mirror_control));
    end
    if (coefs == '0) begin
      fail($sformatf("branch %0d handed over no coefficients", branch));
    end
    for (int index = 0; index < 4; index++) begin
      read_count(branch, offsets[index], count);
      read_count(branch + 2, offsets[index], mirror_count);
      if (count !== mirror_count) begin
        fail($sformatf("register 0x%02h reads %0d on branch %0d (CTRL %03h) and %0d on branch %0d (CTRL %03h)",
                       offsets[index], count, branch, control, mirror_count, branch + 2,
                       mirror_control));
      end
      if (offsets[index] == HANDOVER_COUNT && count == 0) begin
        fail($sformatf("branch %0d made no hand-over", branch));
      end
      counts[index] = count;
    end
    $display("branch %0d: hand-overs %0d, solves %0d, division errors %0d, discards %0d",
             branch, counts[0], counts[1], counts[2], counts[3]);
  endtask

  // Iteration counts outside 1 to 12 against their clamped values, and a solve stopped by
  // clearing CTRL.adapt
  task automatic check_adaptation_controls();
    logic [31:0] control [8];
    logic [31:0] data;
    logic [15:0] stopped_handovers;
    logic [15:0] stopped_solves;
    logic [15:0] stopped_diverrs;
    logic [15:0] partner_handovers;
    logic [15:0] count;
    logic [431:0] frozen;
    logic [431:0] coefs;
    longint traffic_start;
    longint stop_cycle;
    watchdog_cycles = cycle + 110000;

    // restart from a power-on reset with an empty scoreboard
    checks_on = 1'b0;
    for (int stream = 0; stream < 8; stream++) begin
      queue_head[stream] = 0;
      queue_count[stream] = 0;
    end
    power_on_reset();
    $display("cycle %0d: adaptation controls", cycle);

    // 0 is taken as 1 in 256-sample blocks, 15 and 13 as 12 in 1,024-sample blocks
    control[0] = 32'h0000_0201;
    control[2] = 32'h0000_0211;
    control[1] = 32'h0000_04F1;
    control[3] = 32'h0000_04C1;
    control[4] = 32'h0000_04D1;
    control[6] = 32'h0000_04C1;
    control[5] = 32'h0000_0231;
    control[7] = 32'h0000_0231;

    // start every block 0 on the same sample, so set CTRL before any traffic
    for (int branch = 0; branch < 8; branch++) begin
      reference_on[branch] = 1'b0;
      write_register(branch_address(branch, CTRL), control[branch]);
    end
    mirror_pairs = 4'b1010;
    mirror_compare = 8'b0001_0011;
    start_traffic(0);
    start_traffic(2);
    traffic_start = cycle;

    // Clear CTRL.adapt of branch 5 while it solves. On full-scale random words block 0
    // saturates and block 1, summed at E = 8, lies too far above its level to be solved,
    // so the first solve starts at the end of block 2, about 13,100 cycles in.
    data = 32'h0;
    while (!data[0] && cycle < traffic_start + 17000) begin
      read_register(branch_address(5, STATUS), data);
    end
    if (!data[0]) begin
      fail("branch 5 never started a solve");
    end
    write_register(branch_address(5, CTRL), control[5] & ~32'h1);
    stop_cycle = cycle;
    $display("cycle %0d: CTRL.adapt of branch 5 cleared during a solve", cycle);

    // Allow 600 cycles, because a division in flight may wait for seven others and the
    // step in progress is not split.
    while (data[0] && cycle < stop_cycle + 600) begin
      read_register(branch_address(5, STATUS), data);
    end
    if (data[0] || data[3]) begin
      fail($sformatf("branch 5 STATUS %01h %0d cycles after CTRL.adapt was cleared", data[3:0],
                     cycle - stop_cycle));
    end
    read_count(5, HANDOVER_COUNT, stopped_handovers);
    read_count(5, SOLVE_COUNT, stopped_solves);
    read_count(5, DIVERR_COUNT, stopped_diverrs);
    read_count(7, HANDOVER_COUNT, partner_handovers);

    // every later sample of branch 5 uses the set that stood at the stop
    read_active(5, frozen);
    reference_active[5] = frozen;
    reference_on[5] = 1'b1;

    // Run past the end of block 2 of the 1,024-sample branches. Their block 0 can saturate
    // on the full-scale words and be discarded, and then block 1 gives the first hand-over.
    while (cycle < traffic_start + 56000) begin
      wait_cycles(1000);
    end
    traffic_on[0] = 1'b0;
    traffic_on[2] = 1'b0;
    drain_samples();
    mirror_pairs = 4'b0000;
    mirror_compare = 8'b0000_0000;
    $display("cycle %0d: %0d mirrored cancel samples compared", cycle, mirror_samples);
    if (mirror_samples < 3 * 1800) begin
      fail($sformatf("only %0d mirrored cancel samples compared", mirror_samples));
    end

    // no hand-over or count follows the stop, while the mirror of branch 5 goes on
    read_count(5, HANDOVER_COUNT, count);
    if (count != stopped_handovers) begin
      fail($sformatf("branch 5 HANDOVER_COUNT went from %0d to %0d after CTRL.adapt was cleared",
                     stopped_handovers, count));
    end
    read_count(5, SOLVE_COUNT, count);
    if (count != stopped_solves) begin
      fail($sformatf("branch 5 SOLVE_COUNT went from %0d to %0d after CTRL.adapt was cleared",
                     stopped_solves, count));
    end
    read_count(5, DIVERR_COUNT, count);
    if (count != stopped_diverrs) begin
      fail($sformatf("branch 5 DIVERR_COUNT went from %0d to %0d after CTRL.adapt was cleared",
                     stopped_diverrs, count));
    end
    read_active(5, coefs);
    if (coefs !== frozen) begin
      fail("branch 5 active coefficients changed after CTRL.adapt was cleared");
    end
    read_count(7, HANDOVER_COUNT, count);
    if (count <= partner_handovers) begin
      fail($sformatf("branch 7 HANDOVER_COUNT went from %0d to %0d with adaptation running",
                     partner_handovers, count));
    end

    // compare the clamped counts once every solve has ended
    wait_solves_idle();
    compare_mirror(0, control[0], control[2]);
    compare_mirror(1, control[1], control[3]);
    compare_mirror(4, control[4], control[6]);
    $display("cycle %0d: adaptation controls checked", cycle);
  endtask

  // full-scale run

  // Stop adaptation, change one staging coefficient and apply it with one sample
  task automatic check_single_coefficient(input int branch);
    logic [31:0] control;
    logic [431:0] active;
    logic [431:0] staged;
    logic [431:0] changed;
    logic [31:0] data;
    int term;
    int part;
    read_register(branch_address(branch, CTRL), control);
    write_register(branch_address(branch, CTRL), control | 32'h1);
    write_register(branch_address(branch, CTRL), control & ~32'h1);
    wait_cycles(400);

    // staging holds a copy of active after the stop
    read_active(branch, active);
    for (int index = 0; index < 12; index++) begin
      read_register(coef_address(branch, STAGE_I, index), data);
      staged[36 * index +: 18] = data[17:0];
      read_register(coef_address(branch, STAGE_Q, index), data);
      staged[36 * index + 18 +: 18] = data[17:0];
    end
    if (staged !== active) begin
      fail($sformatf("branch %0d: staging set differs from active after CTRL.adapt cleared", branch));
    end

    // write one part of one coefficient and apply
    term = random_range(0, 11);
    part = random_range(0, 1);
    changed = active;
    changed[36 * term + 18 * part +: 18] = ~active[36 * term + 18 * part +: 18];
    write_register(coef_address(branch, part ? STAGE_Q : STAGE_I, term),
                   sign_extend_coef({14'h0, changed[36 * term + 18 * part +: 18]}));
    reference_active[branch] = active;
    reference_staging[branch] = changed;
    reference_on[branch] = 1'b1;
    apply_staging(branch);
    check_register(branch_address(branch, COEF_APPLY), 32'h1, 32'h1);
  endtask

  task automatic run_fullscale();
    watchdog_cycles = 120000;
    run_case("fullscale", 1'b1, 1'b1);

    // single coefficient writes in every branch, one sample each to reach the swap point
    $display("cycle %0d: single coefficient writes", cycle);
    vector_on = 1'b0;
    for (int branch = 0; branch < 8; branch++) begin
      check_single_coefficient(branch);
    end
    for (int pair = 0; pair < 4; pair++) begin
      start_traffic(pair);
    end
    wait_cycles(60);
    for (int pair = 0; pair < 4; pair++) begin
      traffic_on[pair] = 1'b0;
    end
    drain_samples();
    for (int branch = 0; branch < 8; branch++) begin
      check_register(branch_address(branch, COEF_APPLY), 32'h0, 32'h1);
      check_active(branch, reference_active[branch]);
    end
  endtask

  // register run

  task automatic check_branch_reset_values(input int branch);
    check_register(branch_address(branch, CTRL), CTRL_RESET, 32'h000007F1);
    check_register(branch_address(branch, DIAG_LOAD), DIAG_LOAD_RESET, 32'h0001FFFF);
    check_register(branch_address(branch, COEF_APPLY), 32'h0, 32'h1);
    check_register(branch_address(branch, STATUS), 32'h0, 32'h0000000B);
    for (logic [11:0] offset = MISMATCH_COUNT; offset <= SOLVE_COUNT; offset += 4) begin
      check_register(branch_address(branch, offset), 32'h0, 32'h0000FFFF);
    end
    for (int term = 0; term < 12; term++) begin
      check_register(coef_address(branch, STAGE_I, term), 32'h0, 32'hFFFFFFFF);
      check_register(coef_address(branch, STAGE_Q, term), 32'h0, 32'hFFFFFFFF);
    end
    check_active(branch, '0);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] values [8][4];
    logic [1:0] response;
    logic [1:0] read_response;
    logic [431:0] coefs;
    longint latency;
    watchdog_cycles = 40000;
    power_on_reset();

    // reset values
    $display("cycle %0d: reset values", cycle);
    check_register(ID_ADDR, ID_VALUE, 32'hFFFFFFFF);
    check_register(CONFIG_ADDR, {20'h0, 4'd8, 4'h0, 4'(pimc_pkg::MAC_CELLS)}, 32'h00000F0F);
    check_register(BRANCH_ENABLE_ADDR, 32'h000000FF, 32'h000000FF);
    check_register(RESET_DONE_ADDR, 32'h000000FF, 32'h000000FF);
    check_register(SCRATCH_ADDR, 32'h0, 32'hFFFFFFFF);
    check_register(DIV_COUNT_ADDR, 32'h0, 32'hFFFFFFFF);
    for (int branch = 0; branch < 8; branch++) begin
      check_branch_reset_values(branch);
    end

    // read after write, global
    $display("cycle %0d: read after write", cycle);
    for (int round = 0; round < 4; round++) begin
      scratch_value = random32();
      write_register(SCRATCH_ADDR, scratch_value);
      check_register(SCRATCH_ADDR, scratch_value, 32'hFFFFFFFF);
    end
    write_register(BRANCH_ENABLE_ADDR, 32'hFFFFFF5A);
    check_register(BRANCH_ENABLE_ADDR, 32'h0000005A, 32'h000000FF);
    write_register(BRANCH_ENABLE_ADDR, 32'h000000FF);

    // writes to every branch first, then reads in the other order
    for (int branch = 0; branch < 8; branch++) begin
      values[branch][0] = {21'h0, 3'(random_range(0, 7)), 4'(random_range(0, 15)), 4'h0};
      values[branch][1] = 32'(random_range(0, 131071));
      values[branch][2] = random32();
      values[branch][3] = random32();
      write_register(branch_address(branch, CTRL), values[branch][0]);
      write_register(branch_address(branch, DIAG_LOAD), values[branch][1]);
      write_register(coef_address(branch, STAGE_I, branch), values[branch][2]);
      write_register(coef_address(branch, STAGE_Q, 11 - branch), values[branch][3]);
    end
    for (int branch = 7; branch >= 0; branch--) begin
      check_register(coef_address(branch, STAGE_Q, 11 - branch), sign_extend_coef(values[branch][3]),
                     32'hFFFFFFFF);
      check_register(branch_address(branch, CTRL), values[branch][0], 32'h000007F1);
      check_register(coef_address(branch, STAGE_I, branch), sign_extend_coef(values[branch][2]),
                     32'hFFFFFFFF);
      check_register(branch_address(branch, DIAG_LOAD), values[branch][1], 32'h0001FFFF);
    end

    // alternate branches so a late or doubled reply would land on the wrong read
    for (int round = 0; round < 16; round++) begin
      int branch;
      branch = round % 8;
      data = random32();
      write_register(coef_address(branch, STAGE_I, 5), data);
      write_register(coef_address((branch + 3) % 8, STAGE_Q, 6), ~data);
      check_register(coef_address(branch, STAGE_I, 5), sign_extend_coef(data), 32'hFFFFFFFF);
      check_register(SCRATCH_ADDR, scratch_value, 32'hFFFFFFFF);
      check_register(branch_address((branch + 5) % 8, DIAG_LOAD), values[(branch + 5) % 8][1],
                     32'h0001FFFF);
      check_register(coef_address((branch + 3) % 8, STAGE_Q, 6), sign_extend_coef(~data),
                     32'hFFFFFFFF);
    end

    // a write done twice would leave the first value behind
    for (int branch = 0; branch < 8; branch++) begin
      write_register(coef_address(branch, STAGE_I, 3), 32'h0001_2345);
      write_register(coef_address(branch, STAGE_I, 3), 32'h0002_0001);
      check_register(coef_address(branch, STAGE_I, 3), 32'hFFFE_0001, 32'hFFFFFFFF);
    end

    // sign extension of coefficients
    write_register(coef_address(2, STAGE_Q, 0), 32'hABC3_FFFF);
    check_register(coef_address(2, STAGE_Q, 0), 32'hFFFF_FFFF, 32'hFFFFFFFF);
    write_register(coef_address(2, STAGE_Q, 0), 32'hFFFC_0005);
    check_register(coef_address(2, STAGE_Q, 0), 32'h0000_0005, 32'hFFFFFFFF);
    write_register(coef_address(2, STAGE_Q, 0), 32'h0001_FFFF);
    check_register(coef_address(2, STAGE_Q, 0), 32'h0001_FFFF, 32'hFFFFFFFF);

    // read-only registers ignore writes and answer OKAY
    $display("cycle %0d: read-only registers", cycle);
    write_register(SCRATCH_ADDR, 32'h1234_5678);
    write_register(ID_ADDR, 32'h0);
    check_register(ID_ADDR, ID_VALUE, 32'hFFFFFFFF);
    write_register(CONFIG_ADDR, 32'h0);
    check_register(CONFIG_ADDR, {20'h0, 4'd8, 4'h0, 4'(pimc_pkg::MAC_CELLS)}, 32'h00000F0F);
    write_register(RESET_DONE_ADDR, 32'h0);
    check_register(RESET_DONE_ADDR, 32'h000000FF, 32'h000000FF);
    write_register(DIV_COUNT_ADDR, 32'hFFFF_FFFF);
    check_register(DIV_COUNT_ADDR, 32'h0, 32'hFFFFFFFF);
    write_register(GATE_STATUS_ADDR, 32'hFF);
    for (int branch = 0; branch < 8; branch += 3) begin
      for (logic [11:0] offset = STATUS; offset <= SOLVE_COUNT; offset += 4) begin
        write_register(branch_address(branch, offset), 32'h0000_FFFF);
      end
      write_register(coef_address(branch, ACTIVE_I, 4), 32'h0000_1111);
      write_register(coef_address(branch, ACTIVE_Q, 9), 32'h0000_2222);
      check_register(branch_address(branch, STATUS), 32'h0, 32'h0000000B);
      for (logic [11:0] offset = MISMATCH_COUNT; offset <= SOLVE_COUNT; offset += 4) begin
        check_register(branch_address(branch, offset), 32'h0, 32'h0000FFFF);
      end
      check_active(branch, '0);
    end

    // partial strobes change nothing and answer SLVERR
    $display("cycle %0d: strobes and unmapped addresses", cycle);
    check_slverr_write(SCRATCH_ADDR, 32'hDEAD_BEEF, 4'b0001);
    check_slverr_write(SCRATCH_ADDR, 32'hDEAD_BEEF, 4'b0111);
    check_slverr_write(SCRATCH_ADDR, 32'hDEAD_BEEF, 4'b0000);
    check_slverr_write(SCRATCH_ADDR, 32'hDEAD_BEEF, 4'b1110);
    check_register(SCRATCH_ADDR, 32'h1234_5678, 32'hFFFFFFFF);
    check_slverr_write(coef_address(4, STAGE_I, 7), 32'h0000_7777, 4'b0011);
    check_register(coef_address(4, STAGE_I, 7), 32'h0, 32'hFFFFFFFF);
    check_slverr_write(branch_address(6, CTRL), 32'h0000_0071, 4'b1011);
    check_register(branch_address(6, CTRL), values[6][0], 32'h000007F1);

    // unmapped addresses
    check_slverr_read(12'h01C);
    check_slverr_read(12'h020);
    check_slverr_read(12'h100);
    check_slverr_read(12'h3FC);
    check_slverr_read(12'hC00);
    check_slverr_read(12'hFFC);
    check_slverr_write(12'h01C, 32'hFFFF_FFFF, 4'hF);
    check_slverr_write(12'h3FC, 32'hFFFF_FFFF, 4'hF);
    check_slverr_write(12'hC00, 32'hFFFF_FFFF, 4'hF);
    check_slverr_write(12'hFFC, 32'hFFFF_FFFF, 4'hF);
    check_register(SCRATCH_ADDR, 32'h1234_5678, 32'hFFFFFFFF);
    check_register(BRANCH_ENABLE_ADDR, 32'h000000FF, 32'h000000FF);

    // window offsets that no table lists read zero
    for (logic [11:0] offset = 12'h28; offset < 12'h40; offset += 4) begin
      check_register(branch_address(1, offset), 32'h0, 32'hFFFFFFFF);
    end
    axi_write(branch_address(1, 12'h2C), 32'hFFFF_FFFF, 4'hF, response);
    check_register(branch_address(1, 12'h2C), 32'h0, 32'hFFFFFFFF);
    check_register(branch_address(1, CTRL), values[1][0], 32'h000007F1);

    // write and read raised together, write first
    $display("cycle %0d: write and read in one cycle", cycle);
    for (int index = 0; index < 4; index++) begin
      logic [11:0] address;
      address = (index % 2 == 0) ? SCRATCH_ADDR : coef_address(index, STAGE_Q, 4);
      data = random32();
      u_master.access(1'b1, 1'b1, address, address, data, 4'hF, 0);
      if (u_master.result_bresp !== OKAY || u_master.result_rresp !== OKAY) begin
        fail($sformatf("write and read of 0x%03h answered %b and %b", address,
                       u_master.result_bresp, u_master.result_rresp));
      end
      if (u_master.read_taken_edge <= u_master.write_taken_edge) begin
        fail($sformatf("read of 0x%03h taken at edge %0d, not after the write at %0d", address,
                       u_master.read_taken_edge, u_master.write_taken_edge));
      end
      if (u_master.result_rdata !== (is_branch_address(address) ? sign_extend_coef(data) : data)) begin
        fail($sformatf("read raised with a write to 0x%03h returned %08h, written %08h", address,
                       u_master.result_rdata, data));
      end
    end

    // slow bready and rready
    u_master.access(1'b0, 1'b1, 12'h0, ID_ADDR, 32'h0, 4'h0, 3);
    if (u_master.result_rdata !== ID_VALUE) begin
      fail($sformatf("ID read with a slow rready returned %08h", u_master.result_rdata));
    end
    u_master.access(1'b0, 1'b1, 12'h0, branch_address(3, DIAG_LOAD), 32'h0, 4'h0, 4);
    if (u_master.result_rdata[16:0] !== values[3][1][16:0]) begin
      fail($sformatf("DIAG_LOAD read with a slow rready returned %08h", u_master.result_rdata));
    end
    u_master.access(1'b1, 1'b0, coef_address(3, STAGE_I, 0), 12'h0, 32'h0000_0123, 4'hF, 5);
    if (u_master.result_bresp !== OKAY) begin
      fail("write with a slow bready did not answer OKAY");
    end
    check_register(coef_address(3, STAGE_I, 0), 32'h0000_0123, 32'hFFFFFFFF);

    // disabled branches still answer
    $display("cycle %0d: disabled branches and closed gates", cycle);
    write_register(BRANCH_ENABLE_ADDR, 32'h0);
    for (int branch = 0; branch < 8; branch++) begin
      write_register(branch_address(branch, DIAG_LOAD), 32'(branch * 4099));
      check_register(branch_address(branch, DIAG_LOAD), 32'(branch * 4099), 32'h0001FFFF);
    end
    write_register(BRANCH_ENABLE_ADDR, 32'hFF);

    // a closed gate adds one cycle
    for (int branch = 0; branch < 8; branch++) begin
      write_register(branch_address(branch, CTRL), CTRL_RESET);
    end
    wait_cycles(200);
    read_register(GATE_STATUS_ADDR, data);
    if (data[7:0] != 8'h00) begin
      fail($sformatf("GATE_STATUS %02h with no traffic or adaptation", data[7:0]));
    end
    u_master.access(1'b0, 1'b1, 12'h0, branch_address(5, DIAG_LOAD), 32'h0, 4'h0, 0);
    latency = u_master.read_answer_edge - u_master.read_taken_edge;
    if (u_master.result_rresp !== OKAY || u_master.result_rdata[16:0] !== 17'(5 * 4099)) begin
      fail($sformatf("read behind a closed gate answered %b with %08h", u_master.result_rresp,
                     u_master.result_rdata));
    end
    check_answer_time(branch_address(5, DIAG_LOAD), latency, OKAY, GATE_CLOSED);

    // apply takes effect at the next normal sample
    $display("cycle %0d: apply", cycle);
    for (int branch = 0; branch < 2; branch++) begin
      coefs = random_coefs(65536, 1'b0);
      write_staging(branch, coefs);
      apply_staging(branch);
      check_register(branch_address(branch, COEF_APPLY), 32'h1, 32'h1);
      check_active(branch, '0);
    end
    reference_on[0] = 1'b1;
    reference_on[1] = 1'b1;
    start_traffic(0);
    wait_cycles(120);
    traffic_on[0] = 1'b0;
    drain_samples();
    for (int branch = 0; branch < 2; branch++) begin
      check_register(branch_address(branch, COEF_APPLY), 32'h0, 32'h1);
      check_active(branch, reference_staging[branch]);
      check_register(branch_address(branch, MISMATCH_COUNT), 32'(reference_mismatch[branch]),
                     32'h0000FFFF);
      check_register(branch_address(branch, EARLY_COUNT), 32'(reference_early[branch]),
                     32'h0000FFFF);
    end
    check_register(DIV_COUNT_ADDR, 32'h0, 32'hFFFFFFFF);
    check_apply_through_stop();
    check_shift_clocks();
  endtask

  // An apply still pending when CTRL.adapt is cleared must reach the active set
  task automatic check_apply_through_stop();
    logic [431:0] staged [8];
    $display("cycle %0d: apply pending while CTRL.adapt is cleared", cycle);

    // stage, apply and stop on every branch while the pairs are muted
    for (int branch = 0; branch < 8; branch++) begin
      write_register(branch_address(branch, CTRL), 32'h0000_0441);
      staged[branch] = random_coefs(65536, 1'b0);
      write_staging(branch, staged[branch]);
      apply_staging(branch);
      check_register(branch_address(branch, COEF_APPLY), 32'h1, 32'h1);
      write_register(branch_address(branch, CTRL), 32'h0000_0440);
      reference_on[branch] = 1'b1;
    end

    // run a few samples through every pair past the swap point
    for (int pair = 0; pair < 4; pair++) begin
      start_traffic(pair);
    end
    wait_cycles(120);
    for (int pair = 0; pair < 4; pair++) begin
      traffic_on[pair] = 1'b0;
    end
    drain_samples();

    // the staged set is active, and staging still holds it
    for (int branch = 0; branch < 8; branch++) begin
      check_register(branch_address(branch, COEF_APPLY), 32'h0, 32'h1);
      check_active(branch, staged[branch]);
      check_staging(branch, staged[branch]);
    end
  endtask

  // scan shift clocks

  // In shift the divider is bypassed and the s_axi_aclk gate is open through its test
  // enable, so s_axi_aclk must follow clk in both phases of every cycle. The core period is
  // kept for the 10 ns shift clock, because the RTL has no delays.
  task automatic check_shift_clocks();
    int mismatches;
    $display("cycle %0d: scan shift clocks", cycle);
    shift_mode = 1'b1;
    aclk_period_check = 1'b0;

    // Stop the pin checks for the rest of the run, because every flop of a netlist with
    // scan inserted shifts chain data while scan_en is high.
    checks_on = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (4) @(posedge clk);

    // sample s_axi_aclk in the middle of each clk phase
    mismatches = 0;
    for (int index = 0; index < 32; index++) begin
      @(posedge clk);
      #(high_ps / 2000.0);
      if (s_axi_aclk !== 1'b1) begin
        mismatches++;
      end
      @(negedge clk);
      #(low_ps / 2000.0);
      if (s_axi_aclk !== 1'b0) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("s_axi_aclk differs from clk in %0d of 64 half cycles in scan shift",
                     mismatches));
    end

    // Return the pins to functional mode and end the run, because the scan flops would
    // hold shifted data and no return from shift without a reset is specified.
    @(negedge clk);
    test_mode = 1'b0;
    scan_en = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // reset run


  task automatic assert_reset(input bit core, input bit axi);
    reset_start_cycle = cycle;
    reset_start_edge = u_master.edge_count;
    if (core) begin
      rst_n = 1'b0;
      for (int stream = 0; stream < 8; stream++) begin
        mark_reset(stream);
        if (stream_policy[stream] == POLICY_REQUIRED) begin
          stream_policy[stream] = POLICY_OPTIONAL;
        end
      end
      mark_optional_before(cycle - FIXED_LATENCY - 4);
    end
    if (axi) begin
      axi_rst_n = 1'b0;
      master_in_reset = 1'b1;
    end
    $display("cycle %0d: %s%s%s asserted", cycle, core ? "rst_n" : "", core && axi ? " and " : "",
             axi ? "axi_rst_n" : "");

    // allow for the synchronizer and the reset pipeline before checking
    fork
      begin
        repeat (6) @(posedge clk);
        if (axi) begin
          aclk_forbidden = 1'b1;
        end
        repeat (10) @(posedge clk);
        if (core && !rst_n) begin
          cancel_forbidden = 1'b1;
        end
      end
    join_none
  endtask

  // Release at the minimum length and wait for the AXI clock if it was stopped
  task automatic release_reset(input bit core, input bit axi);
    longint release_cycle;
    while (cycle < reset_start_cycle + RESET_CYCLES) begin
      @(posedge clk);
    end
    #(drive_delay_ns);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    master_in_reset = 1'b0;
    cancel_forbidden = 1'b0;
    release_cycle = cycle;
    $display("cycle %0d: resets released", cycle);
    if (core) begin
      fork
        begin
          repeat (32) @(posedge clk);
          for (int stream = 0; stream < 8; stream++) begin
            if (stream_policy[stream] == POLICY_OPTIONAL) begin
              stream_policy[stream] = POLICY_REQUIRED;
            end
          end
        end
      join_none
    end
    if (axi) begin
      wait_aclk_restart(release_cycle);
    end
  endtask

  // Start a branch access and assert resets in the first or second core cycle after its address
  task automatic reset_in_access(input bit core, input bit axi, input int phase, input bit write,
                                 input logic [11:0] address, input logic [31:0] data);
    fork
      u_master.access(write, !write, address, address, data, 4'hF, 0);
      begin
        while ((write ? u_master.write_taken_edge : u_master.read_taken_edge) == 0) begin
          @(negedge clk);
        end
        if (phase == 1) begin
          @(posedge clk);
          #(drive_delay_ns);
        end
        assert_reset(core, axi);
      end
    join
  endtask

  task automatic set_coefficients(input logic [7:0] own_only_mask);
    for (int pair = 0; pair < 4; pair++) begin
      traffic_on[pair] = 1'b0;
    end
    drain_samples();
    for (int branch = 0; branch < 8; branch++) begin
      write_staging(branch, random_coefs(65536, own_only_mask[branch]));
      apply_staging(branch);
    end
    for (int pair = 0; pair < 4; pair++) begin
      start_traffic(pair);
    end
  endtask

  task automatic run_resets();
    logic [7:0] own_only;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0] response;
    logic [1:0] first_response;
    watchdog_cycles = 60000;
    own_only = 8'h00;
    power_on_reset();
    for (int stream = 0; stream < 8; stream++) begin
      reference_on[stream] = 1'b1;
    end
    scratch_value = 32'h5CA7_C400;
    write_register(SCRATCH_ADDR, scratch_value);
    set_coefficients(own_only);
    wait_cycles(300);

    // rst_n alone with a branch write in flight, first core cycle
    $display("cycle %0d: rst_n alone during a branch write", cycle);
    reset_in_access(1'b1, 1'b0, 0, 1'b1, coef_address(2, STAGE_I, 2), 32'h0000_1357);
    if (u_master.aborted || u_master.result_bresp !== SLVERR) begin
      fail($sformatf("branch write cut by rst_n answered %b (aborted %0d), not SLVERR",
                     u_master.result_bresp, u_master.aborted));
    end
    wait_cycles(4);
    read_register(RESET_DONE_ADDR, data);
    if (data[7:0] !== 8'h00) begin
      fail($sformatf("RESET_DONE %02h while rst_n is in effect", data[7:0]));
    end
    check_slverr_read(branch_address(6, CTRL));
    release_reset(1'b1, 1'b0);

    // an access in the first cycle after the reset ends
    u_master.raise_at_once = 1'b1;
    axi_write(coef_address(5, STAGE_I, 1), 32'h0000_0ABC, 4'hF, first_response);
    u_master.raise_at_once = 1'b0;
    check_register(SCRATCH_ADDR, scratch_value, 32'hFFFFFFFF);
    wait_reset_done();
    check_register(coef_address(5, STAGE_I, 1), first_response === OKAY ? 32'h0000_0ABC : 32'h0,
                   32'hFFFFFFFF);
    if (first_response !== OKAY && first_response !== SLVERR) begin
      fail($sformatf("branch write right after rst_n answered %b", first_response));
    end
    check_register(branch_address(2, CTRL), CTRL_RESET, 32'hFFFFFFFF);
    check_register(coef_address(2, STAGE_I, 2), 32'h0, 32'hFFFFFFFF);
    check_active(2, '0);
    check_register(DIV_COUNT_ADDR, 32'h0, 32'hFFFFFFFF);
    wait_cycles(300);
    reference_staging[5][36 +: 18] = (first_response === OKAY) ? 18'h00ABC : 18'h0;

    // rst_n alone with a branch read in flight, second core cycle
    $display("cycle %0d: rst_n alone during a branch read", cycle);
    set_coefficients(own_only);
    wait_cycles(200);
    reset_in_access(1'b1, 1'b0, 1, 1'b0, branch_address(1, CTRL), 32'h0);
    if (u_master.aborted || u_master.result_rresp !== SLVERR) begin
      fail($sformatf("branch read cut by rst_n answered %b (aborted %0d), not SLVERR",
                     u_master.result_rresp, u_master.aborted));
    end
    if (u_master.read_answer_edge - reset_start_edge > 6) begin
      fail($sformatf("branch read cut by rst_n answered %0d s_axi_aclk cycles after the reset",
                     u_master.read_answer_edge - reset_start_edge));
    end
    read_register(GATE_STATUS_ADDR, data);
    if (data[7:0] !== 8'hFF) begin
      fail($sformatf("GATE_STATUS %02h while rst_n is in effect", data[7:0]));
    end
    release_reset(1'b1, 1'b0);
    wait_reset_done();
    check_register(SCRATCH_ADDR, scratch_value, 32'hFFFFFFFF);
    wait_cycles(300);

    // axi_rst_n alone with a branch read in flight
    $display("cycle %0d: axi_rst_n alone during a branch read", cycle);
    set_coefficients(own_only);
    write_register(branch_address(3, CTRL), 32'h0000_0230);
    write_register(branch_address(3, DIAG_LOAD), 32'h0001_ABCD);
    wait_cycles(200);
    reset_in_access(1'b0, 1'b1, 0, 1'b0, branch_address(3, CTRL), 32'h0);
    if (!u_master.aborted) begin
      fail("branch read survived axi_rst_n");
    end

    // hold a read of another register through the reset
    u_master.hold_through_reset = 1'b1;
    fork
      begin
        axi_read(branch_address(3, DIAG_LOAD), data, response);
        if (response !== OKAY || data !== 32'h0001_ABCD) begin
          fail($sformatf("first read after axi_rst_n answered %b with %08h, not DIAG_LOAD 0001abcd",
                         response, data));
        end
      end
      release_reset(1'b0, 1'b1);
    join
    u_master.hold_through_reset = 1'b0;
    check_register(SCRATCH_ADDR, 32'h0, 32'hFFFFFFFF);
    check_register(BRANCH_ENABLE_ADDR, 32'h0000_00FF, 32'hFFFFFFFF);
    check_register(branch_address(3, CTRL), 32'h0000_0230, 32'h0000_07F1);
    scratch_value = 32'h0;
    wait_cycles(200);

    // axi_rst_n alone with a branch write in flight, second core cycle
    $display("cycle %0d: axi_rst_n alone during a branch write", cycle);
    read_register(coef_address(4, STAGE_Q, 7), old_value);
    reset_in_access(1'b0, 1'b1, 1, 1'b1, coef_address(4, STAGE_Q, 7), 32'h0000_2468);
    u_master.hold_through_reset = 1'b1;
    fork
      begin
        axi_read(ID_ADDR, data, response);
        if (response !== OKAY || data !== ID_VALUE) begin
          fail($sformatf("ID read held through axi_rst_n answered %b with %08h", response, data));
        end
      end
      release_reset(1'b0, 1'b1);
    join
    u_master.hold_through_reset = 1'b0;
    read_register(coef_address(4, STAGE_Q, 7), data);
    if (data !== old_value && data !== 32'h0000_2468) begin
      fail($sformatf("STAGE_Q[7] of branch 4 reads %08h after a write cut by axi_rst_n", data));
    end
    reference_staging[4][36 * 7 + 18 +: 18] = data[17:0];
    wait_cycles(200);

    // both resets with a branch read in flight and random inputs
    $display("cycle %0d: joint reset during a branch read", cycle);
    reset_in_access(1'b1, 1'b1, 0, 1'b0, branch_address(7, DIAG_LOAD), 32'h0);
    random_inputs = 1'b1;
    wait_cycles(8);
    u_master.hold_through_reset = 1'b1;
    fork
      begin
        axi_read(ID_ADDR, data, response);
        if (response !== OKAY || data !== ID_VALUE) begin
          fail($sformatf("ID read held through the joint reset answered %b with %08h", response,
                         data));
        end
      end
      begin
        wait_cycles(RESET_CYCLES - 12);
        random_inputs = 1'b0;
        release_reset(1'b1, 1'b1);
      end
    join
    u_master.hold_through_reset = 1'b0;
    wait_reset_done();
    check_register(SCRATCH_ADDR, 32'h0, 32'hFFFFFFFF);
    for (int branch = 0; branch < 8; branch += 7) begin
      check_register(branch_address(branch, CTRL), CTRL_RESET, 32'hFFFFFFFF);
      check_active(branch, '0);
    end
    wait_cycles(300);

    // both resets in the second core cycle of a branch write
    $display("cycle %0d: joint reset during a branch write", cycle);
    set_coefficients(own_only);
    wait_cycles(200);
    reset_in_access(1'b1, 1'b1, 1, 1'b1, branch_address(0, DIAG_LOAD), 32'h0000_0321);
    release_reset(1'b1, 1'b1);
    u_master.raise_at_once = 1'b1;
    write_register(SCRATCH_ADDR, 32'h0000_0042);
    u_master.raise_at_once = 1'b0;
    check_register(SCRATCH_ADDR, 32'h0000_0042, 32'hFFFFFFFF);
    wait_reset_done();
    check_register(branch_address(0, DIAG_LOAD), DIAG_LOAD_RESET, 32'hFFFFFFFF);
    wait_cycles(300);
    for (int pair = 0; pair < 4; pair++) begin
      traffic_on[pair] = 1'b0;
    end
    drain_samples();
  endtask

  // idle run

  task automatic wait_gates_closed(input int limit_cycles);
    logic [31:0] data;
    longint limit;
    limit = cycle + limit_cycles;
    data = 32'hFF;
    while (data[7:0] != 8'h00 && cycle < limit) begin
      read_register(GATE_STATUS_ADDR, data);
    end
    if (data[7:0] != 8'h00) begin
      fail($sformatf("GATE_STATUS still %02h %0d cycles into idle", data[7:0], limit_cycles));
    end
  endtask

  task automatic one_sample(input int pair);
    next_sample_cycle[pair] = cycle + 1;
    traffic_on[pair] = 1'b1;
    wait_cycles(2);
    traffic_on[pair] = 1'b0;
  endtask

  task automatic set_enable(input logic [7:0] enable);
    logic [7:0] changed;
    changed = enable ^ 8'(enable_shadow);
    for (int stream = 0; stream < 8; stream++) begin
      if (changed[stream]) begin
        stream_policy[stream] = POLICY_OPTIONAL;
      end
    end
    write_register(BRANCH_ENABLE_ADDR, {24'h0, enable});
    wait_cycles(4);
    for (int stream = 0; stream < 8; stream++) begin
      if (changed[stream]) begin
        stream_policy[stream] = enable[stream] ? POLICY_REQUIRED : POLICY_DROP;
      end
    end
    enable_shadow = enable;
  endtask

  task automatic run_idle();
    logic [7:0] own_only;
    logic [31:0] data;
    logic [31:0] solves;
    logic [31:0] diverrs;
    longint limit;
    longint latency;
    longint adapt_start;
    watchdog_cycles = 60000;
    power_on_reset();
    for (int stream = 0; stream < 8; stream++) begin
      reference_on[stream] = 1'b1;
      own_only[stream] = (stream == 3 || stream == 5);
    end

    // first sample after an idle power-on
    $display("cycle %0d: idle power-on", cycle);
    wait_gates_closed(300);
    one_sample(3);
    drain_samples();

    // traffic with every kind of gap, regular on the pair of branch 4
    set_coefficients(own_only);
    for (int pair = 0; pair < 4; pair++) begin
      traffic_on[pair] = 1'b0;
    end
    mixed_gaps = 4'b1011;
    reference_on[4] = 1'b0;
    reference_on[6] = 1'b0;
    write_register(branch_address(6, CTRL), 32'h0000_0111);
    adapt_start = cycle;
    for (int pair = 0; pair < 4; pair++) begin
      start_traffic(pair);
    end

    // adapt on branch 4, then disable it while it solves
    $display("cycle %0d: branch 4 adapting", cycle);
    write_register(branch_address(4, CTRL), 32'h0000_0111);
    limit = cycle + 8000;
    data = 32'h0;
    while (!data[0] && cycle < limit) begin
      read_register(branch_address(4, STATUS), data);
    end
    if (!data[0]) begin
      fail("branch 4 never started a solve");
    end
    $display("cycle %0d: disabling branch 4 during its solve", cycle);
    set_enable(8'hEF);
    limit = cycle + 12000;
    while (data[0] && cycle < limit) begin
      wait_cycles(100);
      read_register(branch_address(4, STATUS), data);
    end
    if (data[0]) begin
      fail("solve of disabled branch 4 never ended");
    end
    read_register(branch_address(4, SOLVE_COUNT), solves);
    read_register(branch_address(4, DIVERR_COUNT), diverrs);
    if (solves[15:0] + diverrs[15:0] != 1) begin
      fail($sformatf("branch 4 ended %0d solves and %0d on division errors, not one in all",
                     solves[15:0], diverrs[15:0]));
    end
    read_register(DIV_COUNT_ADDR, data);
    if (data == 0) begin
      fail("DIV_COUNT still zero after a solve");
    end
    write_register(branch_address(4, CTRL), 32'h0000_0110);
    wait_cycles(50);
    check_register(branch_address(4, STATUS), 32'h0, 32'h0000_000B);
    check_active(4, reference_active[4]);

    // branch 6 adapts through early samples and mutes
    solves = 32'h0;
    diverrs = 32'h0;
    while (solves[15:0] + diverrs[15:0] == 0 && cycle < adapt_start + 12000) begin
      wait_cycles(200);
      read_register(branch_address(6, SOLVE_COUNT), solves);
      read_register(branch_address(6, DIVERR_COUNT), diverrs);
    end
    if (solves[15:0] + diverrs[15:0] == 0) begin
      fail("branch 6 finished no solve in 12000 cycles with early samples and gaps in its traffic");
    end
    write_register(branch_address(6, CTRL), 32'h0000_0110);

    // disable branch 2 in mid-traffic, then enable both again
    $display("cycle %0d: disabling branch 2 in mid-traffic", cycle);
    set_enable(8'hEB);
    wait_cycles(600);
    set_enable(8'hFF);
    reference_on[4] = 1'b1;
    wait_cycles(600);

    // idle entry with carriers muted and adaptation stopped
    $display("cycle %0d: idle entry", cycle);
    for (int pair = 0; pair < 4; pair++) begin
      traffic_on[pair] = 1'b0;
    end
    drain_samples();
    wait_gates_closed(FIXED_LATENCY + 100);
    for (int poll = 0; poll < 16; poll++) begin
      check_register(GATE_STATUS_ADDR, 32'h0, 32'h0000_00FF);
    end

    // a branch read behind a closed gate opens it for the access
    u_master.access(1'b0, 1'b1, 12'h0, branch_address(5, DIAG_LOAD), 32'h0, 4'h0, 0);
    latency = u_master.read_answer_edge - u_master.read_taken_edge;
    if (u_master.result_rresp !== OKAY || u_master.result_rdata !== DIAG_LOAD_RESET) begin
      fail($sformatf("read behind a closed gate answered %b with %08h", u_master.result_rresp,
                     u_master.result_rdata));
    end
    check_answer_time(branch_address(5, DIAG_LOAD), latency, OKAY, GATE_CLOSED);
    wait_gates_closed(100);

    // wake-up by one sample after a long idle
    $display("cycle %0d: wake-up", cycle);
    wait_cycles(200);
    one_sample(2);
    one_sample(1);
    wait_cycles(17);
    one_sample(2);
    drain_samples();
    wait_gates_closed(FIXED_LATENCY + 100);

    // counters against the bench reference
    for (int branch = 0; branch < 8; branch++) begin
      if (!own_only[branch]) begin
        check_register(branch_address(branch, MISMATCH_COUNT), 32'(reference_mismatch[branch]),
                       32'h0000FFFF);
      end
      check_register(branch_address(branch, EARLY_COUNT), 32'(reference_early[branch]),
                     32'h0000FFFF);
    end
  endtask

  // phase run

  // Check the first accesses after a reset, global and branch
  task automatic check_first_accesses(input int branch, input logic [31:0] value);
    u_master.raise_at_once = 1'b1;
    write_register(branch_address(branch, DIAG_LOAD), value);
    u_master.raise_at_once = 1'b0;
    check_register(branch_address(branch, DIAG_LOAD), value, 32'h0001FFFF);
    check_register(SCRATCH_ADDR, 32'h0, 32'hFFFFFFFF);
  endtask

  // Hold axi_rst_n alone for 40 core cycles, or 41 to release it in the core cycle of an AXI
  // cycle that release_phase asks for (0 first, 1 second, -1 either), and measure the time to
  // the first s_axi_aclk edge
  task automatic axi_reset_alone(input int release_phase, output longint release_cycle,
                                 output longint edge_before, output longint restart);
    @(posedge clk);
    #(drive_delay_ns);
    if (cycle - last_aclk_cycle > 2) begin
      fail("s_axi_aclk not running before axi_rst_n");
    end
    edge_before = last_aclk_cycle;
    assert_reset(1'b0, 1'b1);
    wait_cycles(40);
    if (release_phase >= 0 && (cycle - edge_before) % 2 != release_phase) begin
      wait_cycles(1);
    end
    release_cycle = cycle;
    release_reset(1'b0, 1'b1);
    restart = last_aclk_cycle - release_cycle;
    $display("cycle %0d: first s_axi_aclk edge %0d core cycles after axi_rst_n alone, released in core cycle %0d of an AXI cycle",
             cycle, restart, (release_cycle - edge_before) % 2 + 1);
  endtask

  // A joint reset restarts the divider with its release, so its figure covers one release
  // phase only. A release of axi_rst_n alone can fall in either core cycle of an AXI cycle,
  // and its first edge must then be the first clk_axi rising edge from one core cycle before
  // the joint figure.
  task automatic check_restart(input longint release_cycle, input longint edge_before,
                               input longint restart, input longint joint_restart);
    longint expected;
    expected = release_cycle + joint_restart - 1;
    if ((expected - edge_before) % 2 != 0) begin
      expected++;
    end
    if (release_cycle + restart != expected) begin
      fail($sformatf("s_axi_aclk restarted %0d core cycles after axi_rst_n alone, released in core cycle %0d of an AXI cycle, not %0d (%0d after a joint reset)",
                     restart, (release_cycle - edge_before) % 2 + 1, expected - release_cycle,
                     joint_restart));
    end
  endtask

  // Separate resets from power-up, then the same measurement after a joint reset. Run it
  // from an all-ones start (+verilator+rand+reset+1), because from zeros both synchronizers
  // read reset at the first edge, which acts as a joint reset and sets the divider phase.
  task automatic run_phase();
    longint release_cycle [2];
    longint edge_before [2];
    longint restart [2];
    longint joint_release;
    longint joint_restart;
    watchdog_cycles = 20000;

    // rst_n alone from power-up
    axi_rst_n = 1'b1;

    // arm the checks once rst_n has acted
    wait_cycles(20);
    for (int stream = 0; stream < 8; stream++) begin
      stream_policy[stream] = POLICY_DROP;
    end
    checks_on = 1'b1;
    cancel_forbidden = 1'b1;
    while (cycle < 40) begin
      @(posedge clk);
    end
    #(drive_delay_ns);
    rst_n = 1'b1;
    cancel_forbidden = 1'b0;
    $display("cycle %0d: rst_n alone released", cycle);

    // axi_rst_n alone 10 cycles later, then in the other core cycle of an AXI cycle
    wait_cycles(9);
    axi_reset_alone(-1, release_cycle[0], edge_before[0], restart[0]);
    check_first_accesses(0, 32'h0000_1234);
    wait_reset_done();
    wait_cycles(50);
    axi_reset_alone(1 - int'((release_cycle[0] - edge_before[0]) % 2), release_cycle[1],
                    edge_before[1], restart[1]);
    check_first_accesses(7, 32'h0001_5678);

    // joint reset
    wait_cycles(50);
    #(drive_delay_ns);
    assert_reset(1'b1, 1'b1);
    wait_cycles(40);
    joint_release = cycle;
    release_reset(1'b1, 1'b1);
    joint_restart = last_aclk_cycle - joint_release;
    $display("cycle %0d: first s_axi_aclk edge %0d core cycles after the joint reset", cycle,
             joint_restart);
    wait_reset_done();
    check_first_accesses(3, 32'h0000_9ABC);

    for (int index = 0; index < 2; index++) begin
      check_restart(release_cycle[index], edge_before[index], restart[index], joint_restart);
    end
  endtask

  // run selection
  initial begin
    #0;
    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "blocks") begin
      watchdog_cycles = 60000;
      run_case("blocks", 1'b1, 1'b1);
    end else if (test_name == "overrun") begin
      run_overrun();
    end else if (test_name == "streams") begin
      watchdog_cycles = 60000;
      run_case("streams", 1'b1, 1'b1);
    end else if (test_name == "registers") begin
      run_registers();
    end else if (test_name == "resets") begin
      run_resets();
    end else if (test_name == "idle") begin
      run_idle();
    end else if (test_name == "fullscale") begin
      run_fullscale();
    end else if (test_name == "phase") begin
      run_phase();
    end else if (test_name == "highlevel") begin
      run_highlevel("highlevel", 1);
    end else if (test_name == "highlevel_cells2") begin
      run_highlevel("highlevel_cells2", 2);
    end else if (test_name == "lowfall") begin
      run_lowfall("lowfall", 1);
    end else if (test_name == "lowfall_cells2") begin
      run_lowfall("lowfall_cells2", 2);
    end else begin
      fail($sformatf("no run named %s", test_name));
    end
    finish_run();
  end

endmodule
