// AXI4-Lite master for the testbench

module axi_lite_master (
  input  logic        clk,
  input  logic        aclk,
  input  logic        in_reset,
  input  logic        checks_on,

  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT_CYCLES = 600;

  int errors = 0;
  real drive_delay_ns = 0.2;
  bit trace = 1'b0;
  longint edge_count = 0;
  longint core_cycle = 0;

  // outputs of the slave as they stood just before the coming edge
  logic seen_awready = 1'b0;
  logic seen_wready = 1'b0;
  logic seen_arready = 1'b0;
  logic seen_bvalid = 1'b0;
  logic [1:0] seen_bresp = 2'b00;
  logic seen_rvalid = 1'b0;
  logic [1:0] seen_rresp = 2'b00;
  logic [31:0] seen_rdata = 32'h0;

  // request from the tasks
  bit busy = 1'b0;
  bit request = 1'b0;
  bit request_write = 1'b0;
  bit request_read = 1'b0;
  logic [11:0] request_write_address = 12'h0;
  logic [11:0] request_read_address = 12'h0;
  logic [31:0] request_data = 32'h0;
  logic [3:0] request_strobe = 4'hF;
  int ready_delay = 0;
  bit hold_through_reset = 1'b0;
  bit raise_at_once = 1'b0;

  // channel state
  bit write_address_pending = 1'b0;
  bit read_address_pending = 1'b0;
  bit response_pending_b = 1'b0;
  bit response_pending_r = 1'b0;
  bit started = 1'b0;
  bit done = 1'b0;
  bit aborted = 1'b0;
  int ready_wait = 0;
  longint write_taken_edge = 0;
  longint read_taken_edge = 0;
  longint write_answer_edge = 0;
  longint read_answer_edge = 0;
  logic [1:0] result_bresp = 2'b00;
  logic [1:0] result_rresp = 2'b00;
  logic [31:0] result_rdata = 32'h0;
  bit stall_b_seen = 1'b0;
  bit stall_r_seen = 1'b0;
  logic [1:0] stall_bresp = 2'b00;
  logic [1:0] stall_rresp = 2'b00;
  logic [31:0] stall_rdata = 32'h0;
  bit first_edge_check = 1'b0;
  longint pending_cycles = 0;

  initial begin
    awaddr = 12'h0;
    awprot = 3'b000;
    awvalid = 1'b0;
    wdata = 32'h0;
    wstrb = 4'h0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = 12'h0;
    arprot = 3'b000;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  task automatic report(input string message);
    errors++;
    $display("ERROR %0.1f ns axi: %s", $realtime, message);
  endtask

  // Sample the slave outputs half a core cycle before each edge
  always @(negedge clk) begin
    core_cycle++;
    seen_awready = awready;
    seen_wready = wready;
    seen_arready = arready;
    seen_bvalid = bvalid;
    seen_bresp = bresp;
    seen_rvalid = rvalid;
    seen_rresp = rresp;
    seen_rdata = rdata;
    if (request && !in_reset && (write_address_pending || read_address_pending ||
                                 response_pending_b || response_pending_r)) begin
      pending_cycles++;
      if (pending_cycles > TIMEOUT_CYCLES) begin
        report($sformatf("access to 0x%03h timed out after %0d core cycles",
                         request_write ? request_write_address : request_read_address,
                         TIMEOUT_CYCLES));
        abandon();
      end
    end
  end

  // Drop every valid when the master is reset
  task automatic abandon();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    write_address_pending = 1'b0;
    read_address_pending = 1'b0;
    response_pending_b = 1'b0;
    response_pending_r = 1'b0;
    if (request) begin
      aborted = 1'b1;
      done = 1'b1;
    end
  endtask

  always @(posedge in_reset) begin
    if (!hold_through_reset) begin
      abandon();
    end
  end

  always @(negedge in_reset) begin
    first_edge_check = 1'b1;
  end

  // Step every channel at each AXI clock edge
  always @(posedge aclk) begin
    edge_count++;
    if (trace) begin
      $display("axi edge %0d cycle %0d: aw %b%b w %b%b b %b%b %b ar %b%b r %b%b %b %08h",
               edge_count, core_cycle, awvalid, seen_awready, wvalid, seen_wready, seen_bvalid,
               bready, seen_bresp, arvalid, seen_arready, seen_rvalid, rready, seen_rresp,
               seen_rdata);
    end

    // check the first edge after reset
    if (first_edge_check && checks_on) begin
      if (seen_awready || seen_wready || seen_arready || seen_bvalid || seen_rvalid) begin
        report($sformatf("ready or valid high on the first s_axi_aclk edge after reset (aw %b w %b ar %b b %b r %b)",
                         seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid));
      end
    end
    first_edge_check = 1'b0;

    // check the slave's handshake rules
    if (checks_on && !in_reset) begin
      if ((seen_awready || seen_wready) && !write_address_pending) begin
        report($sformatf("awready %b or wready %b without a write address", seen_awready, seen_wready));
      end
      if (write_address_pending && (seen_awready != seen_wready)) begin
        report($sformatf("awready %b and wready %b not raised together", seen_awready, seen_wready));
      end
      if (seen_arready && !read_address_pending) begin
        report("arready without a read address");
      end
      if (seen_bvalid && !response_pending_b) begin
        report("bvalid without a write in flight");
      end
      if (seen_rvalid && !response_pending_r) begin
        report("rvalid without a read in flight");
      end
      if (stall_b_seen && (!seen_bvalid || seen_bresp != stall_bresp)) begin
        report("bvalid or bresp changed before bready");
      end
      if (stall_r_seen && (!seen_rvalid || seen_rresp != stall_rresp || seen_rdata != stall_rdata)) begin
        report("rvalid, rresp or rdata changed before rready");
      end
    end
    stall_b_seen = 1'b0;
    stall_r_seen = 1'b0;

    // finish handshakes seen at this edge
    if (!in_reset || hold_through_reset) begin
      if (write_address_pending && seen_awready && seen_wready) begin
        write_address_pending = 1'b0;
        response_pending_b = 1'b1;
        write_taken_edge = edge_count;
      end
      if (read_address_pending && seen_arready) begin
        read_address_pending = 1'b0;
        response_pending_r = 1'b1;
        read_taken_edge = edge_count;
      end
      if (response_pending_b && seen_bvalid) begin
        if (bready) begin
          response_pending_b = 1'b0;
          result_bresp = seen_bresp;
          write_answer_edge = edge_count;
        end else begin
          stall_b_seen = 1'b1;
          stall_bresp = seen_bresp;
        end
      end
      if (response_pending_r && seen_rvalid) begin
        if (rready) begin
          response_pending_r = 1'b0;
          result_rresp = seen_rresp;
          result_rdata = seen_rdata;
          read_answer_edge = edge_count;
        end else begin
          stall_r_seen = 1'b1;
          stall_rresp = seen_rresp;
          stall_rdata = seen_rdata;
        end
      end
    end

    // close the access once every channel has answered
    if (request && started && !done && !write_address_pending && !read_address_pending &&
        !response_pending_b && !response_pending_r) begin
      done = 1'b1;
    end

    // drive the next values after the output delay
    #(drive_delay_ns);
    if (request && !started && !done && !in_reset) begin
      raise_valids();
    end
    if (!write_address_pending) begin
      awvalid = 1'b0;
      wvalid = 1'b0;
    end
    if (!read_address_pending) begin
      arvalid = 1'b0;
    end
    if (response_pending_b || response_pending_r) begin
      if (ready_wait < ready_delay) begin
        ready_wait++;
        bready = 1'b0;
        rready = 1'b0;
      end else begin
        bready = response_pending_b;
        rready = response_pending_r;
      end
    end else begin
      bready = 1'b0;
      rready = 1'b0;
    end
  end

  task automatic raise_valids();
    started = 1'b1;
    if (request_write) begin
      awaddr = request_write_address;
      awprot = 3'b010;
      wdata = request_data;
      wstrb = request_strobe;
      awvalid = 1'b1;
      wvalid = 1'b1;
      write_address_pending = 1'b1;
    end
    if (request_read) begin
      araddr = request_read_address;
      arprot = 3'b001;
      arvalid = 1'b1;
      read_address_pending = 1'b1;
    end
  endtask

  // Run one access: a write, a read, or both raised in the same cycle
  task automatic access(input bit do_write, input bit do_read, input logic [11:0] write_address,
                        input logic [11:0] read_address, input logic [31:0] data,
                        input logic [3:0] strobe, input int stall_edges);
    while (busy) begin
      @(negedge clk);
    end
    busy = 1'b1;
    request_write = do_write;
    request_read = do_read;
    request_write_address = write_address;
    request_read_address = read_address;
    request_data = data;
    request_strobe = strobe;
    ready_delay = stall_edges;
    ready_wait = 0;
    write_taken_edge = 0;
    read_taken_edge = 0;
    write_answer_edge = 0;
    read_answer_edge = 0;
    result_bresp = 2'bxx;
    result_rresp = 2'bxx;
    result_rdata = 32'hx;
    pending_cycles = 0;
    started = 1'b0;
    done = 1'b0;
    aborted = 1'b0;
    request = 1'b1;

    // A master that holds its request through a reset raises it at once, with no clock running.
    if ((in_reset && hold_through_reset) || raise_at_once) begin
      raise_valids();
    end

    while (!done) begin
      @(negedge clk);
    end
    request = 1'b0;
    busy = 1'b0;
  endtask

endmodule
