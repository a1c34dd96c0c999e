// Solver solve-time test

`timescale 1ns/1ps

module solver_tb;

  localparam int CELLS = pimc_pkg::MAC_CELLS;
  localparam int BRANCHES = pimc_pkg::BRANCHES;
  localparam real CYCLES_PER_SAMPLE = 1062.5 / 61.44;

  // word offsets in the branch window
  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_DIAG_LOAD = 6'h01;
  localparam logic [5:0] ADDR_DISCARD_COUNT = 6'h06;
  localparam logic [5:0] ADDR_HANDOVER_COUNT = 6'h07;
  localparam logic [5:0] ADDR_DIVERR_COUNT = 6'h08;
  localparam logic [5:0] ADDR_SOLVE_COUNT = 6'h09;

  // figures under test, from the specification
  int update_busy_limit;
  int start_array_limit;
  int start_wall_limit;
  int iteration_array_limit;
  int iteration_wall_limit;
  int division_cycles;
  int division_queue;
  int seed;
  int episodes;

  // clock at 1.0625 GHz
  logic clk = 1'b0;

  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // partition ports
  logic        reset = 1'b1;
  logic [15:0] tx_own_i = '0;
  logic [15:0] tx_own_q = '0;
  logic        tx_own_valid = 1'b0;
  logic [15:0] tx_partner_i = '0;
  logic [15:0] tx_partner_q = '0;
  logic        tx_partner_valid = 1'b0;
  logic [15:0] rx_i = '0;
  logic [15:0] rx_q = '0;
  logic        rx_valid = 1'b0;
  logic [15:0] cancel_i;
  logic [15:0] cancel_q;
  logic        cancel_valid;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        div_req;
  logic [47:0] div_num;
  logic [47:0] div_den;
  logic        div_ack;
  logic [17:0] div_quot;
  logic [7:0]  div_exp;
  logic        div_err;
  logic        busy;
  logic        reset_done;
  logic [3:0]  scan_out;

  pimc_branch dut (
    .clk              (clk),
    .reset            (reset),
    .tx_own_i         (tx_own_i),
    .tx_own_q         (tx_own_q),
    .tx_own_valid     (tx_own_valid),
    .tx_partner_i     (tx_partner_i),
    .tx_partner_q     (tx_partner_q),
    .tx_partner_valid (tx_partner_valid),
    .rx_i             (rx_i),
    .rx_q             (rx_q),
    .rx_valid         (rx_valid),
    .cancel_i         (cancel_i),
    .cancel_q         (cancel_q),
    .cancel_valid     (cancel_valid),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .div_req          (div_req),
    .div_num          (div_num),
    .div_den          (div_den),
    .div_ack          (div_ack),
    .div_quot         (div_quot),
    .div_exp          (div_exp),
    .div_err          (div_err),
    .busy             (busy),
    .reset_done       (reset_done),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (4'b0000),
    .scan_out         (scan_out)
  );

  // The top's divider serves the partition on one port and seven stand-in
  // branches on the others, so that contention comes from the real round robin.
  int                      port = 0;
  int                      contention = 0;
  logic [BRANCHES-1:0]     divider_req;
  logic [BRANCHES-1:0][47:0] divider_num;
  logic [BRANCHES-1:0][47:0] divider_den;
  logic [BRANCHES-1:0]     divider_ack;
  logic [BRANCHES-1:0]     answer_arriving;
  logic [3:0][17:0]        pair_quot;
  logic [3:0][7:0]         pair_exp;
  logic [3:0]              pair_err;
  logic                    division_served;
  logic [BRANCHES-1:0]     other_req;
  logic [BRANCHES-1:0]     other_strobe;
  logic [BRANCHES-1:0]     other_waiting = '0;
  logic [BRANCHES-1:0][47:0] other_num;
  logic [BRANCHES-1:0][47:0] other_den;

  scalar_divider u_divider (
    .clk             (clk),
    .core_reset      (reset),
    .half_reset      ({2{reset}}),
    .pair_reset      ({4{reset}}),
    .div_req         (divider_req),
    .div_num         (divider_num),
    .div_den         (divider_den),
    .answer_arriving (answer_arriving),
    .div_ack         (divider_ack),
    .pair_quot       (pair_quot),
    .pair_exp        (pair_exp),
    .pair_err        (pair_err),
    .division_served (division_served)
  );

  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      if (b == port) begin
        divider_req[b] = div_req;
        divider_num[b] = div_num;
        divider_den[b] = div_den;
      end else begin
        divider_req[b] = other_req[b];
        divider_num[b] = other_num[b];
        divider_den[b] = other_den[b];
      end
    end
  end

  assign div_ack = divider_ack[port];
  assign div_quot = pair_quot[port / 2];
  assign div_exp = pair_exp[port / 2];
  assign div_err = pair_err[port / 2];

  // Contention 2 has every idle stand-in ask in the same cycle as the partition,
  // which is the case of all eight branches asking at once. Contention 1 asks at
  // random, and 0 leaves the partition alone.
  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      other_req[b] = (b != port) && !other_waiting[b]
                  && (((contention == 2) && div_req) || other_strobe[b]);
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < BRANCHES; b++) begin
      other_strobe[b] <= (contention == 1) && ($urandom_range(47) == 0);
      if (reset) begin
        other_waiting[b] <= 1'b0;
      end else if (other_req[b]) begin
        other_waiting[b] <= 1'b1;
        other_num[b] <= {2'b00, 46'($urandom()) << $urandom_range(14)};
        other_den[b] <= {2'b00, 46'($urandom()) | 46'd1};
      end else if (divider_ack[b]) begin
        other_waiting[b] <= 1'b0;
      end
    end
  end

  // drive the sample streams
  int   cadence = 0;
  logic traffic_on = 1'b0;
  int   gap_left = 1;
  int   first_gap = 1;
  real  cadence_time = 0.0;
  int   cadence_cycle = 0;
  int   amplitude = 8192;

  function automatic int next_gap();
    int next_cycle;
    case (cadence)
      0: begin
        cadence_time = cadence_time + CYCLES_PER_SAMPLE;
        next_cycle = int'($floor(cadence_time));
        next_gap = next_cycle - cadence_cycle;
        cadence_cycle = next_cycle;
      end
      1: next_gap = 17;
      default: next_gap = 17 + $urandom_range(1);
    endcase
  endfunction

  function automatic int random_sample();
    random_sample = $signed($urandom_range(2 * amplitude)) - amplitude;
  endfunction

  function automatic logic [15:0] saturate16(input int value);
    if (value > 32767) begin
      saturate16 = 16'h7fff;
    end else if (value < -32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = 16'(value);
    end
  endfunction

  int own_i;
  int own_q;
  int own_power;

  always @(posedge clk) begin
    tx_own_valid <= 1'b0;
    tx_partner_valid <= 1'b0;
    rx_valid <= 1'b0;
    if (!traffic_on) begin
      gap_left <= first_gap;
    end else begin
      if (gap_left <= 1) begin
        tx_own_valid <= 1'b1;
        tx_partner_valid <= 1'b1;
        rx_valid <= 1'b1;
        own_i = random_sample();
        own_q = random_sample();
        own_power = (own_i * own_i + own_q * own_q) >>> 15;
        tx_own_i <= 16'(own_i);
        tx_own_q <= 16'(own_q);
        tx_partner_i <= 16'(random_sample());
        tx_partner_q <= 16'(random_sample());
        rx_i <= saturate16(((own_i * own_power) >>> 14) + random_sample() / 16);
        rx_q <= saturate16(((own_q * own_power) >>> 14) + random_sample() / 16);
        gap_left <= next_gap();
      end else begin
        gap_left <= gap_left - 1;
      end
    end
  end

  // report errors
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Watch the solver. Every sample below is taken at a rising edge, so it sees
  // the state that the cycle before the edge held.
  logic [3:0] phase;
  logic [3:0] previous_phase = '0;
  logic       step_busy;
  logic       update_active;
  logic       division_waiting;
  logic       solve_start;
  logic       boundary;
  logic       done_pulse;
  logic       error_pulse;
  logic [3:0] iteration_limit;

  assign phase = dut.u_adaptation.u_cg_engine.phase;
  assign step_busy = dut.u_adaptation.u_cg_engine.step_busy;
  assign update_active = dut.u_adaptation.u_mac_array.update_active;
  assign division_waiting = dut.u_adaptation.u_cg_engine.division_pending;
  assign solve_start = dut.u_adaptation.u_cg_engine.start && (phase == dut.u_adaptation.u_cg_engine.IDLE);
  assign boundary = dut.u_adaptation.closing;
  assign done_pulse = dut.u_adaptation.u_cg_engine.solve_done_pulse;
  assign error_pulse = dut.u_adaptation.u_cg_engine.diverr_pulse;
  assign iteration_limit = dut.u_adaptation.u_cg_engine.iteration_limit;

  // worst figures seen
  int update_busy_worst = 0;
  int start_array_worst = 0;
  int start_wall_worst = 0;
  int iteration_array_worst = 0;
  int iteration_wall_worst = 0;
  int division_worst = 0;
  int division_fastest = 1 << 30;
  int taken_to_answer_worst = 0;
  int margin_least = 1 << 30;
  int solves_seen = 0;
  int iterations_seen = 0;
  int divisions_seen = 0;
  int divisions_after_seven = 0;
  int solves_by_iterations [1:12] = '{default: 0};

  // per-episode counts, cleared at each reset
  int episode_solves = 0;
  int episode_errors = 0;
  int episode_start_wall = 0;
  int episode_iteration_wall = 0;

  function automatic int cycles_allowed(input int iterations);
    cycles_allowed = start_wall_limit + iterations * (iteration_wall_limit + 2 * division_queue * division_cycles);
  endfunction

  int last_boundary = 0;
  int solve_origin = 0;
  int update_begin = 0;
  int section_begin = 0;
  int section_slots = 0;
  int section_division = 0;
  int division_begin = 0;
  logic division_previous = 1'b0;
  logic update_previous = 1'b0;
  logic in_solve = 1'b0;
  logic in_start = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      episode_solves <= 0;
      episode_errors <= 0;
      episode_start_wall <= 0;
      episode_iteration_wall <= 0;
      in_solve <= 1'b0;
      in_start <= 1'b0;
      update_previous <= 1'b0;
      division_previous <= 1'b0;
      previous_phase <= '0;
    end else begin
      previous_phase <= phase;
      update_previous <= update_active;
      division_previous <= division_waiting;

      // check that the array serves one stream at a time
      if (update_active && step_busy) begin
        fail("correlation update and CG step share the array");
      end

      // time each correlation update
      if (update_active && !update_previous) begin
        update_begin <= cycle;
      end
      if (!update_active && update_previous) begin
        if (cycle - update_begin > update_busy_worst) begin
          update_busy_worst <= cycle - update_begin;
        end
        if (cycle - update_begin > update_busy_limit) begin
          fail($sformatf("correlation update busy %0d cycles, limit %0d", cycle - update_begin, update_busy_limit));
        end
      end

      // time each division from request to answer
      if (division_waiting && !division_previous) begin
        division_begin <= cycle;
      end
      if (!division_waiting && division_previous) begin
        divisions_seen <= divisions_seen + 1;
        if (cycle - division_begin > division_worst) begin
          division_worst <= cycle - division_begin;
        end
        if (cycle - division_begin < division_fastest) begin
          division_fastest <= cycle - division_begin;
        end
        if (cycle - division_begin > division_queue * division_cycles) begin
          fail($sformatf("division took %0d cycles, allowance %0d", cycle - division_begin,
                         division_queue * division_cycles));
        end
      end

      if (boundary) begin
        last_boundary <= cycle;
      end

      // open a solve at its start, timed from the block boundary
      if (solve_start) begin
        in_solve <= 1'b1;
        in_start <= 1'b1;
        solve_origin <= last_boundary;
        section_begin <= last_boundary;
        section_slots <= 0;
        section_division <= 0;
      end else if (in_solve) begin
        if (step_busy) begin
          section_slots <= section_slots + 1;
        end
        if (division_waiting) begin
          section_division <= section_division + 1;
        end
      end

      // close the start at the first matrix-vector product
      if (in_start && phase == dut.u_adaptation.u_cg_engine.MATVEC
          && previous_phase == dut.u_adaptation.u_cg_engine.START_NORM) begin
        in_start <= 1'b0;
        if (cycle - section_begin > start_wall_worst) begin
          start_wall_worst <= cycle - section_begin;
        end
        if (cycle - section_begin > episode_start_wall) begin
          episode_start_wall <= cycle - section_begin;
        end
        if (section_slots > start_array_worst) begin
          start_array_worst <= section_slots;
        end
        if (cycle - section_begin > start_wall_limit) begin
          fail($sformatf("start took %0d cycles, limit %0d", cycle - section_begin, start_wall_limit));
        end
        if (section_slots > start_array_limit) begin
          fail($sformatf("start used %0d array cycles, limit %0d", section_slots, start_array_limit));
        end
        section_begin <= cycle;
        section_slots <= 0;
        section_division <= 0;
      end

      // close an iteration at the next product, or at the end of the solve
      if (in_solve && !in_start
          && ((phase == dut.u_adaptation.u_cg_engine.MATVEC && previous_phase == dut.u_adaptation.u_cg_engine.RELOAD)
              || (phase == dut.u_adaptation.u_cg_engine.IDLE && done_pulse))) begin
        iterations_seen <= iterations_seen + 1;
        if (cycle - section_begin - section_division > iteration_wall_worst) begin
          iteration_wall_worst <= cycle - section_begin - section_division;
        end
        if (cycle - section_begin - section_division > episode_iteration_wall) begin
          episode_iteration_wall <= cycle - section_begin - section_division;
        end
        if (section_slots > iteration_array_worst) begin
          iteration_array_worst <= section_slots;
        end
        if (cycle - section_begin - section_division > iteration_wall_limit) begin
          fail($sformatf("iteration took %0d cycles without divisions, limit %0d",
                         cycle - section_begin - section_division, iteration_wall_limit));
        end
        if (section_slots > iteration_array_limit) begin
          fail($sformatf("iteration used %0d array cycles, limit %0d", section_slots, iteration_array_limit));
        end
        section_begin <= cycle;
        section_slots <= 0;
        section_division <= 0;
      end

      // check the whole solve against the formula
      if (in_solve && phase == dut.u_adaptation.u_cg_engine.IDLE
          && previous_phase != dut.u_adaptation.u_cg_engine.IDLE) begin
        in_solve <= 1'b0;
        in_start <= 1'b0;
        if (done_pulse) begin
          solves_seen <= solves_seen + 1;
          episode_solves <= episode_solves + 1;
          solves_by_iterations[iteration_limit] <= solves_by_iterations[iteration_limit] + 1;
          if (cycles_allowed(int'(iteration_limit)) - (cycle - solve_origin) < margin_least) begin
            margin_least <= cycles_allowed(int'(iteration_limit)) - (cycle - solve_origin);
          end
          if (cycle - solve_origin > cycles_allowed(int'(iteration_limit))) begin
            fail($sformatf("solve of %0d iterations took %0d cycles, cycles(K) is %0d", iteration_limit,
                           cycle - solve_origin, cycles_allowed(int'(iteration_limit))));
          end
        end else if (error_pulse) begin
          episode_errors <= episode_errors + 1;
        end
      end
    end
  end

  // Count the divider's grants while the partition waits, and time each
  // answer from the grant.
  int   grants_ahead = 0;
  logic waiting_grant = 1'b0;
  int   grant_cycle = 0;

  always @(posedge clk) begin
    if (reset) begin
      waiting_grant <= 1'b0;
    end else begin
      if (divider_req[port]) begin
        waiting_grant <= 1'b1;
        grants_ahead <= 0;
      end else if (waiting_grant && u_divider.taken[port]) begin
        waiting_grant <= 1'b0;
        grant_cycle <= cycle;
        if (grants_ahead == BRANCHES - 1) begin
          divisions_after_seven <= divisions_after_seven + 1;
        end
        if (grants_ahead > BRANCHES - 1) begin
          fail($sformatf("the divider served %0d others ahead of the partition", grants_ahead));
        end
      end else if (waiting_grant && (u_divider.taken != '0)) begin
        grants_ahead <= grants_ahead + 1;
      end

      if (divider_ack[port]) begin
        if (cycle - grant_cycle > taken_to_answer_worst) begin
          taken_to_answer_worst <= cycle - grant_cycle;
        end
        if (cycle - grant_cycle > 40) begin
          fail($sformatf("quotient returned %0d cycles after its request was taken", cycle - grant_cycle));
        end
      end
    end
  end

  // register access
  task automatic access(input logic write, input logic [5:0] offset, input logic [31:0] value,
                        output logic [31:0] data);
    int waited;
    @(negedge clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = offset;
    reg_wdata = value;
    @(negedge clk);
    reg_req = 1'b0;
    waited = 0;
    while (!reg_ack && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (!reg_ack) begin
      fail($sformatf("no reply to the access at offset %0d", offset));
    end
    data = reg_rdata;
  endtask

  task automatic write_register(input logic [5:0] offset, input logic [31:0] value);
    logic [31:0] ignored;
    access(1'b1, offset, value, ignored);
  endtask

  task automatic read_register(input logic [5:0] offset, output logic [31:0] value);
    access(1'b0, offset, 32'd0, value);
  endtask

  // pick the shortest legal block that the formula allows for K
  function automatic int shortest_block(input int iterations);
    shortest_block = 1024;
    for (int code = 4; code >= 0; code--) begin
      if (real'(cycles_allowed(iterations)) < real'(64 << code) * CYCLES_PER_SAMPLE) begin
        shortest_block = 64 << code;
      end
    end
  endfunction

  function automatic int block_code(input int length);
    block_code = $clog2(length) - 6;
  endfunction

  // run one episode
  task automatic run_episode(input int index);
    int          iterations;
    int          length;
    int          wanted;
    int          shortest;
    int          budget;
    int          started;
    int          block_cycles;
    int          next_cadence;
    int          next_contention;
    int          next_port;
    logic [31:0] diagonal_load;
    logic        discard_free;
    logic [31:0] discards;
    logic [31:0] solve_count;
    logic [31:0] diverr_count;
    logic [31:0] handovers;
    string       cadence_name;

    iterations = index % 12 + 1;
    shortest = shortest_block(iterations);
    if ($urandom_range(1) == 0) begin
      length = shortest;
    end else begin
      length = 128 << $urandom_range(3);
    end
    next_cadence = $urandom_range(2);
    next_contention = ($urandom_range(3) == 0) ? $urandom_range(1) : 2;
    next_port = $urandom_range(BRANCHES - 1);

    // The pointer starts at port 0 after reset, so the last port waits for all
    // seven others at every division when all eight ask at once.
    if (next_contention == 2 && $urandom_range(1) == 0) begin
      next_port = BRANCHES - 1;
    end
    diagonal_load = 32'(1024 << (2 * $urandom_range(2)));
    wanted = (length >= 1024) ? 2 : 3;

    // A block can overrun only when cycles(K) is longer than the block at its
    // densest legal cadence.
    block_cycles = (next_cadence == 0) ? int'($floor(real'(length) * CYCLES_PER_SAMPLE)) - 1 : 17 * length;
    discard_free = cycles_allowed(iterations) < block_cycles;

    case (next_cadence)
      0: cadence_name = "nominal";
      1: cadence_name = "dense";
      default: cadence_name = "random";
    endcase
    $display("cycle %0d: episode %0d, K %0d, block %0d, cadence %s, contention %0d, port %0d%s", cycle, index,
             iterations, length, cadence_name, next_contention, next_port, discard_free ? "" : ", may overrun");

    // reset the partition and the divider
    @(negedge clk);
    traffic_on = 1'b0;
    reset = 1'b1;
    repeat (2) @(negedge clk);
    cadence = next_cadence;
    contention = next_contention;
    port = next_port;
    amplitude = 8192 << $urandom_range(1);
    repeat (38) @(negedge clk);
    reset = 1'b0;
    while (!reset_done) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);

    // start traffic at a random phase, then adaptation
    cadence_time = real'($urandom_range(1000)) / 1000.0;
    cadence_cycle = 0;
    first_gap = 1 + $urandom_range(16);
    traffic_on = 1'b1;
    repeat ($urandom_range(40)) @(negedge clk);
    write_register(ADDR_DIAG_LOAD, diagonal_load);
    write_register(ADDR_CTRL, 32'(1 | (iterations << 4) | (block_code(length) << 8)));

    // wait for the wanted solves
    started = cycle;
    budget = (wanted + 2) * (18 * length + cycles_allowed(iterations)) + 20000;
    while (episode_solves + episode_errors < wanted && cycle - started < budget) begin
      @(negedge clk);
    end
    if (episode_solves + episode_errors < wanted) begin
      fail($sformatf("episode %0d saw %0d of %0d solves within %0d cycles", index,
                     episode_solves + episode_errors, wanted, budget));
    end

    // stop, let the solver come to rest, and read the counters
    write_register(ADDR_CTRL, 32'((iterations << 4) | (block_code(length) << 8)));
    started = cycle;
    while (dut.u_adaptation.solve_running && cycle - started < 2000) begin
      @(negedge clk);
    end
    traffic_on = 1'b0;
    repeat (40) @(negedge clk);
    read_register(ADDR_DISCARD_COUNT, discards);
    read_register(ADDR_SOLVE_COUNT, solve_count);
    read_register(ADDR_DIVERR_COUNT, diverr_count);
    read_register(ADDR_HANDOVER_COUNT, handovers);
    $display("cycle %0d: episode %0d done, %0d solves, %0d division errors, %0d discards, %0d hand-overs, start %0d, iteration %0d",
             cycle, index, solve_count, diverr_count, discards, handovers, episode_start_wall, episode_iteration_wall);

    if (solve_count != 32'(episode_solves)) begin
      fail($sformatf("SOLVE_COUNT %0d, but %0d solves were seen", solve_count, episode_solves));
    end
    if (diverr_count != 32'(episode_errors)) begin
      fail($sformatf("DIVERR_COUNT %0d, but %0d solves ended on a division error", diverr_count, episode_errors));
    end
    if (discard_free && discards != 0) begin
      fail($sformatf("%0d blocks discarded at K %0d and block %0d, which the formula allows", discards,
                     iterations, length));
    end
    if (discard_free && episode_solves > 1 && handovers == 0) begin
      fail("no hand-over although solves ended inside their blocks");
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("episodes=%d", episodes)) episodes = 24;
    if (!$value$plusargs("update_busy=%d", update_busy_limit)
        || !$value$plusargs("start_array=%d", start_array_limit)
        || !$value$plusargs("start_wall=%d", start_wall_limit)
        || !$value$plusargs("iteration_array=%d", iteration_array_limit)
        || !$value$plusargs("iteration_wall=%d", iteration_wall_limit)
        || !$value$plusargs("division_cycles=%d", division_cycles)
        || !$value$plusargs("division_queue=%d", division_queue)) begin
      $display("ERROR: the figures under test were not all given");
      $display("SOLVER FAIL");
      $finish;
    end
    void'($urandom(seed));
    $display("solver test, MAC_CELLS %0d, seed %0d, %0d episodes", CELLS, seed, episodes);
    $display("limits: update %0d, start %0d array and %0d wall, iteration %0d array and %0d wall, division %0d x %0d",
             update_busy_limit, start_array_limit, start_wall_limit, iteration_array_limit,
             iteration_wall_limit, division_queue, division_cycles);

    for (int index = 0; index < episodes; index++) begin
      run_episode(index);
    end

    // require that the runs reached what they claim to measure
    for (int k = 1; k <= 12; k++) begin
      if (episodes >= 12 && solves_by_iterations[k] == 0) begin
        fail($sformatf("no solve of %0d iterations ran to the end", k));
      end
    end
    if (iterations_seen == 0 || solves_seen == 0) begin
      fail("no iteration was measured");
    end
    if (divisions_after_seven == 0) begin
      fail("no division waited for seven others");
    end

    $display("%0d solves, %0d iterations, %0d divisions, %0d of them served after seven others",
             solves_seen, iterations_seen, divisions_seen, divisions_after_seven);
    $display("FIGURE mac_cells %0d", CELLS);
    $display("FIGURE update_busy_cycles %0d", update_busy_worst);
    $display("FIGURE start_array_cycles %0d", start_array_worst);
    $display("FIGURE start_wall_cycles %0d", start_wall_worst);
    $display("FIGURE iteration_array_cycles %0d", iteration_array_worst);
    $display("FIGURE iteration_wall_cycles %0d", iteration_wall_worst);
    $display("FIGURE division_fastest_cycles %0d", division_fastest);
    $display("FIGURE division_worst_cycles %0d", division_worst);
    $display("FIGURE taken_to_answer_cycles %0d", taken_to_answer_worst);
    $display("FIGURE solve_margin_cycles %0d", margin_least);
    if (errors == 0) begin
      $display("SOLVER PASS");
    end else begin
      $display("%0d errors", errors);
      $display("SOLVER FAIL");
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    int limit;
    if (!$value$plusargs("watchdog=%d", limit)) limit = 5000000;
    wait (cycle >= limit);
    $display("ERROR: watchdog after %0d cycles", limit);
    $display("SOLVER FAIL");
    $finish;
  end

endmodule
