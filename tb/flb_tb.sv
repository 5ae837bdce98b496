// ----------------------------------------------------------------
// flb_tb.sv
// Self-checking top-level testbench of flb_top
// ----------------------------------------------------------------

`timescale 1ns/1ps

module flb_tb;
  import flb_ref_pkg::*;

  localparam bit [2:0] RING_ID     = 3'd5;
  localparam int       LATENCY_MAX = 15;
  localparam real      RING_HALF   = 5.0;
  localparam real      RING_PHASE  = 3.3;

  // ----------------------------------------------------------------
  // Run options and clocks
  // ----------------------------------------------------------------

  string test_name;
  string first_name;
  string then_name;
  int    seed;
  real   period_ns;
  bit    short_run;
  bit    trace_output;

  logic clk;
  logic ring_clk;

  initial begin
    test_name = "workload";
    then_name = "";
    seed = 1;
    period_ns = 1.12;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    short_run = $test$plusargs("short");
    trace_output = $test$plusargs("trace_output");
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts late so that its edges never line up with clk
  initial begin
    ring_clk = 0;
    #(RING_PHASE);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

  logic         rst_n;
  logic         desc_valid;
  logic         desc_ready;
  logic [351:0] desc_data;
  logic         dec_valid;
  logic         dec_ready;
  logic [31:0]  dec_data;
  logic [63:0]  link_up;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         irq;
  logic         scan_en;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;

  flb_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .link_up        (link_up),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_id        (RING_ID),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------
  // Failure and figures
  // ----------------------------------------------------------------

  longint cycle;
  longint ring_cycle;

  bit failed;
  string phase;

  // Only the first failure is printed, because $finish ends the run at the end of the time step
  task automatic fail(string message);
    if (failed) return;
    failed = 1;
    $display("ERROR %s (%s): t=%0.3f ns cycle %0d: %s", test_name, phase, $realtime, cycle, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // ----------------------------------------------------------------
  // Descriptor source
  // ----------------------------------------------------------------

  localparam int EXPECT_ANY         = 0;
  localparam int EXPECT_HIT         = 1;
  localparam int EXPECT_LEARNED     = 2;
  localparam int EXPECT_NO_LEARN    = 3;
  localparam int EXPECT_PENDING     = 4;
  localparam int EXPECT_NOT_LEARNED = 5;
  localparam int EXPECT_BOUND       = 6;

  // Port expectations: a port number, any port, or the least-loaded port when the decision is scored
  localparam int PORT_ANY   = -1;
  localparam int PORT_LEAST = -2;
  localparam int PORT_SAME  = -3;

  // A stall this close before the accept can still delay the decision
  localparam int STALL_REACH = 40;

  typedef struct {
    logic [351:0] data;
    int           gap;
    int           expect_kind;
    int           expect_port;
  } source_entry_t;

  typedef struct {
    bit [15:0] tag;
    bit [63:0] sig;
    int        group;
    bit [13:0] length;
    bit        pin;
    longint    accept;
    bit        quiet;
    bit        offered;
    int        expect_kind;
    int        expect_port;
  } pending_t;

  source_entry_t source_queue [$];
  pending_t      pending [$];
  bit [15:0]     next_tag;
  int            source_rate;
  int            sink_rate;
  int            gap_left;
  bit            gap_loaded;

  int     accepted_total;
  int     decided_total;
  int     latency_max;
  int     latency_samples;
  longint last_stall;
  bit     accepted_one_back;
  bit     accepted_two_back;
  bit     run_off;
  longint accept_at [bit [15:0]];
  bit [31:0] decision_of [bit [15:0]];
  bit     measuring;
  int     measure_count;
  longint measure_first;
  longint measure_last;
  bit     measure_broken;
  real    cpd_worst;
  bit     cpd_printed;

  bit     core_gate;
  bit     xcheck_armed;
  // No output is judged before the power-on resets have acted: the design may
  // start from any state, and its reset synchronizers take two edges.
  bit     judged;
  bit     least_check;
  int     phase_expect;
  bit     stall_seen;
  logic [31:0] stall_data;

  bit [15:0] last_tag;

  task automatic send(flow_t f, int gap = 0, int expect_kind = EXPECT_ANY, int expect_port = PORT_ANY,
                     int length = -1);
    source_entry_t e;
    e.data = flow_maker::make_desc(f, (length < 0) ? flow_maker::random_length() : 14'(length), next_tag);
    e.gap = gap;
    e.expect_kind = expect_kind;
    e.expect_port = expect_port;
    if (accept_at.exists(next_tag)) accept_at.delete(next_tag);
    if (decision_of.exists(next_tag)) decision_of.delete(next_tag);
    last_tag = next_tag;
    next_tag = next_tag + 16'd1;
    source_queue.push_back(e);
  endtask

  task automatic wait_accepted(bit [15:0] tag, output longint at);
    wait (accept_at.exists(tag));
    at = accept_at[tag];
  endtask

  task automatic wait_drained(int limit = 200000);
    int n;
    n = 0;
    while (source_queue.size() > 0 || pending.size() > 0) begin
      @(posedge clk);
      n++;
      if (n > limit) fail($sformatf("no progress: %0d to send, %0d decisions owed",
                                    source_queue.size(), pending.size()));
    end
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // Pins driven on the falling edge
  always @(negedge clk) begin
    if (source_queue.size() == 0) begin
      desc_valid <= 0;
      gap_loaded <= 0;
    end else if (!gap_loaded) begin
      gap_left <= source_queue[0].gap;
      gap_loaded <= 1;
      desc_valid <= 0;
      if (source_queue[0].gap == 0 && $urandom_range(99) < source_rate) begin
        desc_valid <= 1;
        desc_data <= source_queue[0].data;
      end
    end else if (gap_left > 0) begin
      gap_left <= gap_left - 1;
      desc_valid <= 0;
    end else if (desc_valid || $urandom_range(99) < source_rate) begin
      desc_valid <= 1;
      desc_data <= source_queue[0].data;
    end
    dec_ready <= ($urandom_range(99) < sink_rate);
  end

  // ----------------------------------------------------------------
  // Core monitor and scoreboard
  // ----------------------------------------------------------------

  task automatic score_decision(pending_t p, logic [31:0] decision);
    string message;
    int port;
    if (p.expect_kind == EXPECT_HIT && !decision[DEC_HIT])
      fail($sformatf("tag %h: %sexpected hit", p.tag, ref_model::kind_name(decision)));
    if (p.expect_kind == EXPECT_BOUND && !(decision[DEC_HIT] && !decision[DEC_REBOUND]))
      fail($sformatf("tag %h: %sexpected hit without rebound", p.tag, ref_model::kind_name(decision)));
    if (p.expect_kind == EXPECT_LEARNED && !decision[DEC_LEARNED])
      fail($sformatf("tag %h: %sexpected learned", p.tag, ref_model::kind_name(decision)));
    if (p.expect_kind == EXPECT_NO_LEARN && !(decision[DEC_PENDING] || decision[DEC_NOT_LEARNED]))
      fail($sformatf("tag %h: %sexpected learn_pending or not_learned", p.tag, ref_model::kind_name(decision)));
    // A false match in the filter turns a search into a hash decision
    if (p.expect_kind == EXPECT_PENDING && !decision[DEC_PENDING] &&
        !(decision[DEC_NOT_LEARNED] && ref_model::filter_maybe(p.sig, p.accept)))
      fail($sformatf("tag %h: %sexpected learn_pending", p.tag, ref_model::kind_name(decision)));
    if (p.expect_kind == EXPECT_NOT_LEARNED && !decision[DEC_NOT_LEARNED])
      fail($sformatf("tag %h: %sexpected not_learned", p.tag, ref_model::kind_name(decision)));
    port = p.expect_port;
    if (port == PORT_LEAST) port = ref_model::least_port(p.group);
    if (port == PORT_SAME) begin
      if (!ref_model::flow_last.exists(p.sig)) fail($sformatf("tag %h: flow never decided before", p.tag));
      port = int'(ref_model::flow_last[p.sig]);
    end
    if (port >= 0 && int'(decision[21:16]) != port)
      fail($sformatf("tag %h sig %h: %sport %0d, expected port %0d", p.tag, p.sig, ref_model::kind_name(decision),
                     decision[21:16], port));
    message = ref_model::check_decision(decision, p.tag, p.sig, p.group, p.length, p.accept, least_check, p.pin);
    if (message != "")
      fail($sformatf("tag %h sig %h group %0d accepted at cycle %0d: %s", p.tag, p.sig, p.group,
                     p.accept, message));
  endtask

  int     reset_age;
  bit     reset_low_seen;
  longint core_release;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // The release of a core reset starts the filter's turn timer
    if (!rst_n) reset_low_seen = 1;
    else if (reset_low_seen) begin
      reset_low_seen = 0;
      core_release = cycle;
      ref_model::turn_restart(cycle);
    end

    // Core reset seen: descriptors in flight are lost once it has acted
    if (!rst_n) reset_age = 1;
    else if (reset_age > 0) reset_age++;
    if (reset_age == 5) begin
      core_gate = 1;
      pending.delete();
      ref_model::model_reset(cycle);
      ref_model::state_change(cycle, cycle, link_up, '1);
      enable_model = '1;
      counts_from_reset();
      run_off = 0;
    end
    if (reset_age >= 5 && rst_n) reset_age = 0;

    // Unknown control outputs
    if (xcheck_armed && ($isunknown(desc_ready) || $isunknown(dec_valid)))
      fail($sformatf("control output unknown: desc_ready %b dec_valid %b", desc_ready, dec_valid));

    // Reset and run gate
    if (judged && core_gate && desc_ready) fail("desc_ready high before initialization and RUN");
    if (judged && core_gate && dec_valid) fail("dec_valid high during or after core reset before RUN");

    if (trace_output && (dec_valid || desc_valid))
      $display("TRACE cycle %0d desc %b/%b dec %b/%b tag %h owed %0d", cycle, desc_valid, desc_ready, dec_valid,
               dec_ready, dec_data[15:0], pending.size());

    // Admission rules
    if (!core_gate && desc_ready) begin
      if (run_off) fail("desc_ready high after CTRL.RUN was cleared");
      if (accepted_one_back && accepted_two_back) fail("desc_ready high after accepts at both previous edges");
      if (pending.size() >= 24)
        fail($sformatf("desc_ready high with %0d decisions owed and a 24-entry output buffer", pending.size()));
    end

    // Held decision
    if (stall_seen && reset_age == 0 && !core_gate && !(dec_valid && dec_data == stall_data))
      fail($sformatf("decision %h withdrawn or changed while dec_ready was low", stall_data));
    stall_seen <= dec_valid && !dec_ready;
    stall_data <= dec_data;

    // Decisions
    if (dec_valid && !core_gate) begin
      if (pending.size() == 0) fail($sformatf("decision %h with no descriptor owed", dec_data));
      if (dec_data[15:0] != pending[0].tag)
        fail($sformatf("decision tag %h, next owed tag %h (order)", dec_data[15:0], pending[0].tag));
      if (!pending[0].offered) begin
        int latency;
        latency = int'(cycle - pending[0].accept) - 1;
        if (pending[0].quiet && last_stall < pending[0].accept) begin
          latency_samples++;
          if (latency > latency_max) latency_max = latency;
          if (latency > LATENCY_MAX)
            fail($sformatf("tag %h latency %0d cycles, limit %0d", pending[0].tag, latency, LATENCY_MAX));
        end
        pending[0].offered = 1;
      end
      if (dec_ready) begin
        score_decision(pending[0], dec_data);
        decision_of[pending[0].tag] = dec_data;
        void'(pending.pop_front());
        decided_total++;
      end
    end
    if (dec_valid && !dec_ready && !core_gate) last_stall = cycle;

    // Accepts
    if (desc_valid && desc_ready) begin
      pending_t p;
      flow_t f;
      if (source_queue.size() == 0) fail("accept with nothing offered");
      if (desc_data !== source_queue[0].data) fail("offered descriptor differs from the queue head");
      f = flow_maker::desc_flow(desc_data);
      p.tag = desc_data[329:314];
      p.sig = flow_maker::flow_sig(f);
      p.group = int'(f.group);
      p.length = desc_data[312:299];
      p.pin = desc_data[313];
      p.accept = cycle;
      p.quiet = (cycle - last_stall > STALL_REACH);
      p.offered = 0;
      p.expect_kind = (source_queue[0].expect_kind != EXPECT_ANY) ? source_queue[0].expect_kind : phase_expect;
      p.expect_port = source_queue[0].expect_port;
      accept_at[p.tag] = cycle;
      pending.push_back(p);
      void'(source_queue.pop_front());
      gap_loaded <= 0;
      accepted_total++;
      if (measuring) begin
        if (measure_count == 0) measure_first = cycle;
        measure_last = cycle;
        measure_count++;
      end
    end else if (measuring && measure_count > 0 && source_queue.size() > 0 && !desc_valid)
      measure_broken = 1;
    accepted_two_back = accepted_one_back;
    accepted_one_back = desc_valid && desc_ready;
  end

  task automatic measure_start();
    measure_count = 0;
    measure_broken = 0;
    measuring = 1;
  endtask

  task automatic measure_stop();
    real cpd;
    measuring = 0;
    if (measure_count < 2) fail("throughput window holds fewer than two accepts");
    if (measure_broken) fail("source paused inside the throughput window");
    cpd = real'(measure_last - measure_first) / real'(measure_count - 1);
    $display("NOTE %s: %0d descriptors accepted in %0d cycles", test_name, measure_count,
             measure_last - measure_first);
    if (cpd > cpd_worst) cpd_worst = cpd;
    cpd_printed = 1;
    if (cpd > 1.5) fail($sformatf("cycles per descriptor %0.4f, limit 1.5", cpd));
  endtask

  // ----------------------------------------------------------------
  // Port state
  // ----------------------------------------------------------------

  bit [63:0] enable_model;

  task automatic set_links(bit [63:0] value);
    @(negedge clk);
    link_up <= value;
    ref_model::state_change(cycle + 1, cycle + 1, value, enable_model);
  endtask

  // New links sampled at the edge counted as cycle when
  task automatic links_at(longint when, bit [63:0] value);
    @(negedge clk);
    if (cycle > when) fail($sformatf("link change for edge %0d is late", when));
    while (cycle < when) @(negedge clk);
    link_up <= value;
    ref_model::state_change(when, when, value, enable_model);
  endtask

  // ----------------------------------------------------------------
  // Ring
  // ----------------------------------------------------------------

  typedef struct {
    bit [47:0] frame;
    longint    at;
  } ring_frame_t;

  ring_frame_t ring_responses [$];
  ring_frame_t ring_forward_owed [$];
  bit          ring_lock;
  bit          ring_quiet;
  int          ring_side_latency;
  bit          irq_en_model;
  bit          irq_en_settling;
  bit          ring_xcheck_armed;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_xcheck_armed && ($isunknown(ring_out_valid) || $isunknown(irq)))
      fail($sformatf("control output unknown: ring_out_valid %b irq %b", ring_out_valid, irq));
    if (judged && ring_quiet && ring_out_valid) fail($sformatf("ring frame %h sent during ring reset", ring_out_data));
    if (judged && ring_quiet && irq) fail("irq high during ring reset");
    if (judged && !ring_quiet && !irq_en_settling && !irq_en_model && irq === 1'b1) fail("irq high with IRQ_EN clear");
    if (judged && ring_out_valid && !ring_quiet) begin
      ring_frame_t f;
      f.frame = ring_out_data;
      f.at = ring_cycle;
      if (ring_out_data[45:43] == RING_ID && ring_out_data[47:46] >= OP_OK) ring_responses.push_back(f);
      else begin
        int latency;
        if (ring_forward_owed.size() == 0) fail($sformatf("ring frame %h forwarded that was never sent", ring_out_data));
        if (ring_forward_owed[0].frame != ring_out_data)
          fail($sformatf("ring frame %h forwarded, expected %h", ring_out_data, ring_forward_owed[0].frame));
        latency = int'(ring_cycle - ring_forward_owed[0].at);
        if (latency != 1) fail($sformatf("ring frame forwarded after %0d ring cycles, expected the next edge", latency));
        void'(ring_forward_owed.pop_front());
      end
    end
  end

  function automatic bit [47:0] frame(bit [1:0] op, bit [2:0] station, bit [10:0] address, bit [31:0] data);
    return {op, station, address, data};
  endfunction

  task automatic ring_take();
    while (ring_lock) @(posedge ring_clk);
    ring_lock = 1;
  endtask

  task automatic ring_give();
    ring_lock = 0;
  endtask

  // One frame on the ring input for one ring cycle
  longint ring_put_at;

  task automatic ring_put(bit [47:0] value, bit forward);
    ring_frame_t f;
    @(negedge ring_clk);
    ring_put_at = ring_cycle;
    ring_in_valid <= 1;
    ring_in_data <= value;
    if (forward) begin
      f.frame = value;
      f.at = ring_cycle + 1;
      ring_forward_owed.push_back(f);
    end
    @(negedge ring_clk);
    ring_in_valid <= 0;
    ring_in_data <= {$urandom, 16'($urandom)};
  endtask

  longint ring_response_at;

  task automatic ring_wait_response(bit [10:0] address, output bit [1:0] op, output bit [31:0] data,
                                    input int limit = 200);
    int n;
    n = 0;
    forever begin
      for (int i = 0; i < ring_responses.size(); i++)
        if (ring_responses[i].frame[42:32] == address) begin
          op = ring_responses[i].frame[47:46];
          data = ring_responses[i].frame[31:0];
          ring_response_at = ring_responses[i].at;
          ring_responses.delete(i);
          return;
        end
      @(posedge ring_clk);
      n++;
      if (n > limit) fail($sformatf("no ring response for address %h", address));
    end
  endtask

  // Register accesses are made by one agent process, which keeps the simulator's build small
  localparam int AGENT_ONCE   = 0;
  localparam int AGENT_READ   = 1;
  localparam int AGENT_WRITE  = 2;
  localparam int AGENT_EXPECT = 3;
  localparam int AGENT_POKE   = 4;

  int        agent_kind;
  bit [10:0] agent_address;
  bit [31:0] agent_wdata;
  bit [31:0] agent_mask;
  string     agent_name;
  bit [1:0]  agent_op;
  bit [31:0] agent_rdata;
  int        agent_asked;
  int        agent_done;

  task automatic agent_call(int kind, bit [10:0] address, bit [31:0] wdata, bit [31:0] mask, string name);
    ring_take();
    agent_kind = kind;
    agent_address = address;
    agent_wdata = wdata;
    agent_mask = mask;
    agent_name = name;
    agent_asked++;
    wait (agent_done == agent_asked);
    ring_give();
  endtask

  task automatic ring_access(bit write, bit [10:0] address, bit [31:0] wdata,
                             output bit [1:0] op, output bit [31:0] data);
    agent_call(write ? AGENT_POKE : AGENT_ONCE, address, wdata, '0, "");
    op = agent_op;
    data = agent_rdata;
  endtask

  task automatic reg_read(bit [10:0] address, output bit [31:0] data);
    agent_call(AGENT_READ, address, 32'd0, '0, "");
    data = agent_rdata;
  endtask

  // The filter's turn period follows the aging registers
  task automatic reg_write(bit [10:0] address, bit [31:0] data);
    if (address == REG_AGE_LIMIT)
      ref_model::aging_set(cycle, int'(data[6:0]), ref_model::aging_settings[$].period);
    if (address == REG_AGE_PERIOD)
      ref_model::aging_set(cycle, ref_model::aging_settings[$].limit, int'(data[15:0]));
    agent_call(AGENT_WRITE, address, data, '0, "");
  endtask

  task automatic reg_expect(bit [10:0] address, bit [31:0] mask, bit [31:0] value, string name);
    agent_call(AGENT_EXPECT, address, value, mask, name);
  endtask

  initial begin
    bit write;
    int tries;
    agent_asked = 0;
    agent_done = 0;
    forever begin
      wait (agent_asked != agent_done);
      write = (agent_kind == AGENT_WRITE || agent_kind == AGENT_POKE);
      tries = 0;
      do begin
        ring_put(frame(write ? OP_WRITE : OP_READ, RING_ID, agent_address, write ? agent_wdata : 32'($urandom)), 0);
        ring_wait_response(agent_address, agent_op, agent_rdata);
        if (agent_op != OP_OK && agent_op != OP_NACK) fail($sformatf("ring response op %0d", agent_op));
        if (write && agent_op == OP_OK && agent_rdata != agent_wdata)
          fail($sformatf("write of %h to %h answered with data %h", agent_wdata, agent_address, agent_rdata));
        tries++;
        if (tries > 50) fail($sformatf("access to %h answered RESP_NACK %0d times", agent_address, tries));
        // Ring-side registers answer in a fixed number of cycles when nothing is forwarded
        if (agent_address < 11'h100 && ring_forward_owed.size() == 0) begin
          if (ring_side_latency == 0) ring_side_latency = int'(ring_response_at - ring_put_at);
          if (ring_response_at - ring_put_at != ring_side_latency)
            fail($sformatf("response to %h after %0d ring cycles, earlier ones after %0d", agent_address,
                           ring_response_at - ring_put_at, ring_side_latency));
        end
      end while (agent_op != OP_OK && agent_kind != AGENT_ONCE && agent_kind != AGENT_POKE);
      if (agent_kind == AGENT_EXPECT && (agent_rdata & agent_mask) != (agent_wdata & agent_mask))
        fail($sformatf("%s (%h) reads %h, expected %h under mask %h", agent_name, agent_address, agent_rdata,
                       agent_wdata, agent_mask));
      agent_done++;
    end
  end

  task automatic set_enable(bit [63:0] value);
    longint sent;
    sent = cycle;
    enable_model = value;
    ref_model::state_change(sent, 64'h7FFF_FFFF_FFFF_FFFF, link_up, value);
    reg_write(REG_ENABLE_LO, value[31:0]);
    reg_write(REG_ENABLE_HI, value[63:32]);
    ref_model::state_change_done(cycle);
    reg_expect(REG_ENABLE_LO, '1, value[31:0], "ENABLE_LO");
    reg_expect(REG_ENABLE_HI, '1, value[63:32], "ENABLE_HI");
  endtask

  task automatic set_irq_en(bit value);
    irq_en_settling = 1;
    reg_write(REG_IRQ_EN, {31'd0, value});
    irq_en_model = value;
    repeat (3) @(posedge ring_clk);
    irq_en_settling = 0;
  endtask

  // ----------------------------------------------------------------
  // Start-up and set-up
  // ----------------------------------------------------------------

  task automatic wait_init();
    bit [31:0] data;
    int n;
    n = 0;
    do begin
      reg_read(REG_CSTATUS, data);
      n++;
      if (n > 200) fail("table initialization never finished (CSTATUS[0])");
    end while (!data[0]);
  endtask

  // Program the core and set RUN
  task automatic core_setup(bit decay_off);
    wait_init();
    if (decay_off) reg_write(REG_DECAY, 32'd0);
    least_check = decay_off;
    core_gate = 0;
    reg_write(REG_CTRL, 32'd1);
  endtask

  // The core reset is entered on a falling edge and the model cleared once it has acted
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n <= 0;
    repeat (cycles) @(negedge clk);
    rst_n <= 1;
  endtask

  task automatic power_on();
    rst_n = 0;
    ring_rst_n = 0;
    desc_valid = 0;
    desc_data = '0;
    dec_ready = 1;
    link_up = '1;
    ring_in_valid = 0;
    ring_in_data = '0;
    scan_en = 0;
    scan_in = '0;
    cycle = 0;
    ring_cycle = 0;
    reset_age = 0;
    next_tag = 16'($urandom);
    source_rate = 100;
    sink_rate = 100;
    enable_model = '1;
    irq_en_model = 0;
    core_gate = 1;
    ref_model::model_power_on();
    repeat (8) @(posedge ring_clk);
    xcheck_armed = 1;
    ring_xcheck_armed = 1;
    judged = 1;
    ring_quiet = 1;
    repeat (2) @(negedge ring_clk);
    ring_rst_n <= 1;
    repeat (4) @(posedge ring_clk);
    ring_quiet = 0;
    repeat (20) @(posedge ring_clk);
    @(negedge clk);
    rst_n <= 1;
  endtask

  // ----------------------------------------------------------------
  // Flow pools
  // ----------------------------------------------------------------

  flow_t known [$];

  task automatic learn_flows(int count, int gap);
    flow_t f;
    for (int i = 0; i < count; i++) begin
      f = flow_maker::random_flow($urandom_range(3));
      known.push_back(f);
      send(f, gap, EXPECT_LEARNED);
    end
    wait_drained();
  endtask

  task automatic traffic(int count, int new_percent);
    flow_t f;
    for (int i = 0; i < count; i++) begin
      if (known.size() == 0 || $urandom_range(99) < new_percent) begin
        f = flow_maker::random_flow($urandom_range(3));
        known.push_back(f);
      end else f = known[$urandom_range(known.size() - 1)];
      send(f);
      if (source_queue.size() > 64) wait (source_queue.size() < 32);
    end
  endtask

  // ----------------------------------------------------------------
  // Load counters read back
  // ----------------------------------------------------------------

  task automatic check_loads(int first, int last);
    bit [31:0] data;
    for (int p = first; p <= last; p++) begin
      reg_read(REG_LOAD + 11'(p), data);
      if (data != ref_model::load_total[p][31:0])
        fail($sformatf("LOAD(%0d) reads %0d, model %0d", p, data, ref_model::load_total[p]));
    end
  endtask

  // DECAY takes one counter per cycle, so each is decayed once every 64 cycles
  task automatic check_decay(int shift);
    bit [31:0] data;
    longint set_from;
    longint set_to;
    longint read_from;
    bit [31:0] start_value [64];
    int low;
    int high;
    bit ok;
    for (int p = 0; p < 64; p++) start_value[p] = ref_model::load_total[p][31:0];
    set_from = cycle;
    reg_write(REG_DECAY, 32'(shift));
    set_to = cycle;
    least_check = 0;
    for (int p = 0; p < 64; p += 5) begin
      read_from = cycle;
      reg_read(REG_LOAD + 11'(p), data);
      low = int'((read_from - set_to) / 64) - 1;
      high = int'((cycle - set_from) / 64) + 1;
      if (low < 0) low = 0;
      ok = 0;
      for (int n = low; n <= high; n++) if (ref_model::decay_steps(start_value[p], shift, n) == data) ok = 1;
      if (!ok)
        fail($sformatf("LOAD(%0d) reads %0d after DECAY=%0d, model %0d decayed %0d..%0d times", p, data,
                       shift, start_value[p], low, high));
    end
  endtask

  // At DECAY = 1 every non-zero counter falls to 1 within 32 decay steps
  task automatic settle_decay();
    bit [31:0] data;
    int moved;
    reg_write(REG_DECAY, 32'd1);
    wait_cycles(64 * 40);
    moved = 0;
    for (int p = 0; p < 64; p++) begin
      reg_read(REG_LOAD + 11'(p), data);
      if (data != 32'(ref_model::load_total[p] != 0))
        fail($sformatf("LOAD(%0d) reads %0d after 40 decay steps at DECAY=1, model started at %0d", p, data,
                       ref_model::load_total[p]));
      if (ref_model::load_total[p] > 1) moved++;
    end
    if (moved == 0) fail("no load counter above 1 to decay");
  endtask

  // ----------------------------------------------------------------
  // Counters read back
  // ----------------------------------------------------------------

  task automatic print_counters();
    bit [31:0] learned;
    bit [31:0] not_learned;
    bit [31:0] move_ok;
    bit [31:0] move_fail;
    bit [31:0] drop;
    bit [31:0] descs;
    reg_read(REG_CNT_LEARNED, learned);
    reg_read(REG_CNT_NOT_LEARNED, not_learned);
    reg_read(REG_CNT_MOVE_OK, move_ok);
    reg_read(REG_CNT_MOVE_FAIL, move_fail);
    reg_read(REG_CNT_LOG_DROP, drop);
    reg_read(REG_CNT_DESC, descs);
    $display("FIGURE learned %0d", learned);
    $display("FIGURE not_learned %0d", not_learned);
    $display("FIGURE move_ok %0d", move_ok);
    $display("FIGURE move_fail %0d", move_fail);
    $display("FIGURE log_drop %0d", drop);
    $display("FIGURE descriptors %0d", descs);
  endtask

  // ----------------------------------------------------------------
  // Counters against the model
  // ----------------------------------------------------------------

  int kind_base [6];
  int not_learned_logged_base;
  int not_learned_unsure_base;
  int decided_base;
  int core_resets_seen;
  bit log_exact;
  int log_taken;
  bit aging_used;

  function automatic void counts_from_reset();
    for (int k = 0; k < 6; k++) kind_base[k] = ref_model::count_kind[k];
    not_learned_logged_base = ref_model::count_not_learned_logged;
    not_learned_unsure_base = ref_model::count_not_learned_unsure;
    decided_base = decided_total;
    core_resets_seen++;
    log_exact = (core_resets_seen == 1);
    log_taken = 0;
  endfunction

  function automatic int kind_count(int k);
    return ref_model::count_kind[k] - kind_base[k];
  endfunction

  // Tracker empty and no move search, so every counter has settled
  task automatic wait_idle();
    bit [31:0] data;
    int n;
    wait_drained();
    n = 0;
    do begin
      reg_read(REG_CSTATUS, data);
      n++;
      if (n > 100) fail($sformatf("CSTATUS %h: tracker entries or a move search never finished", data));
    end while (data[5:1] != 0);
    if (data != 32'h1) fail($sformatf("CSTATUS %h when idle, expected 00000001", data));
  endtask

  // A not_learned decision that matched the filter is neither counted nor logged
  task automatic check_counters();
    bit [31:0] learned;
    bit [31:0] not_learned;
    bit [31:0] move_ok;
    bit [31:0] move_fail;
    bit [31:0] failover;
    bit [31:0] aged;
    bit [31:0] parity;
    bit [31:0] drop;
    bit [31:0] descs;
    bit [31:0] status;
    int logged;
    int unsure;
    int records;
    wait_idle();
    reg_read(REG_CNT_LEARNED, learned);
    reg_read(REG_CNT_NOT_LEARNED, not_learned);
    reg_read(REG_CNT_MOVE_OK, move_ok);
    reg_read(REG_CNT_MOVE_FAIL, move_fail);
    reg_read(REG_CNT_FAILOVER, failover);
    reg_read(REG_CNT_AGED, aged);
    reg_read(REG_CNT_PARITY, parity);
    reg_read(REG_CNT_LOG_DROP, drop);
    reg_read(REG_CNT_DESC, descs);
    logged = ref_model::count_not_learned_logged - not_learned_logged_base;
    if (descs != 32'(decided_total - decided_base))
      fail($sformatf("CNT_DESC %0d, %0d decisions since the core reset", descs, decided_total - decided_base));
    unsure = ref_model::count_not_learned_unsure - not_learned_unsure_base;
    if (not_learned < 32'(logged) || not_learned > 32'(logged + unsure))
      fail($sformatf("CNT_NOT_LEARNED %0d, %0d not_learned decisions outside the filter and %0d that may have matched it",
                     not_learned, logged, unsure));
    if (move_ok + move_fail != 32'(kind_count(2)))
      fail($sformatf("CNT_MOVE_OK %0d + CNT_MOVE_FAIL %0d, %0d learn_pending decisions", move_ok, move_fail,
                     kind_count(2)));
    if (learned != 32'(kind_count(1)) + move_ok)
      fail($sformatf("CNT_LEARNED %0d, %0d learned decisions and %0d moves", learned, kind_count(1), move_ok));
    if (failover > 32'(kind_count(4)))
      fail($sformatf("CNT_FAILOVER %0d, only %0d rebound decisions", failover, kind_count(4)));
    if (parity != 0) fail($sformatf("CNT_PARITY %0d without a parity error", parity));
    if (!aging_used && aged != 0) fail($sformatf("CNT_AGED %0d with aging out of reach", aged));
    if (log_exact) begin
      reg_read(REG_STATUS, status);
      records = int'(learned + 32'(logged) + move_fail + failover + aged);
      if (int'(status[10:4]) + int'(drop) + log_taken != records)
        fail($sformatf("log holds %0d, dropped %0d, read %0d, but %0d records were made", status[10:4], drop,
                       log_taken, records));
      if (status[31:11] != 0 || status[3:2] != 0 || status[1] != (status[10:4] != 0))
        fail($sformatf("STATUS %h: fields disagree with %0d records", status, status[10:4]));
    end
    $display("NOTE %s: counters agree: learned %0d not_learned %0d move_ok %0d move_fail %0d failover %0d log_drop %0d",
             test_name, learned, not_learned, move_ok, move_fail, failover, drop);
  endtask

  // ----------------------------------------------------------------
  // Table placement from LEARN records
  // ----------------------------------------------------------------

  // The table of the interface specification, 7,168 flows at SLOTS = 7
  localparam int SLOTS = 7;

  bit [63:0] table_sig [4][256][SLOTS];
  bit [7:0]  table_used [4][256];
  flow_t     flow_by_sig [bit [63:0]];
  bit [63:0] awaiting [bit [31:0]];
  int        place_bank [bit [63:0]];
  int        place_row [bit [63:0]];
  int        place_slot [bit [63:0]];

  function automatic int lowest_free(int bank, int row);
    for (int i = 0; i < SLOTS; i++) if (!table_used[bank][row][i]) return i;
    return -1;
  endfunction

  function automatic bit row_full(int bank, int row);
    return $countones(table_used[bank][row]) >= SLOTS;
  endfunction

  int records_held;
  int last_learn_bank;
  int learns_in_bank [4];

  task automatic wait_records_min(int count);
    bit [31:0] data;
    int n;
    n = 0;
    do begin
      reg_read(REG_STATUS, data);
      n++;
      if (n > 100) fail($sformatf("log holds %0d records, expected at least %0d", data[10:4], count));
    end while (int'(data[10:4]) < count);
    records_held = int'(data[10:4]);
  endtask

  // One LEARN record of a flow that awaits it, checked against its decision and the index hash
  // A NOT_LEARNED record of the flow named by hashed is accepted in its place
  task automatic take_learn(bit exact_slot, output bit [63:0] sig, input bit [63:0] mover = '0,
                            input bit [63:0] hashed = '0, input bit counted = 0);
    bit [63:0] record;
    int bank;
    int row;
    int slot;
    if (!counted) wait_records_min(1);
    read_record(record);
    if (hashed != 0 && record[63:60] == 4'd5 && record[31:0] == hashed[31:0]) begin
      if (record[59:47] != 0 || record[40:32] != 0 || record[46:41] != ref_model::flow_last[hashed])
        fail($sformatf("NOT_LEARNED record %h: slot fields not 0 or port not %0d", record, ref_model::flow_last[hashed]));
      sig = hashed;
      return;
    end
    if (record[63:60] != 4'd1) fail($sformatf("record %h: type %0d, expected LEARN", record, record[63:60]));
    if (record[40:32] != 0) fail($sformatf("record %h: old_port and bits 34:32 of a LEARN record not 0", record));
    if (!awaiting.exists(record[31:0])) fail($sformatf("LEARN record %h names no flow awaiting one", record));
    sig = awaiting[record[31:0]];
    awaiting.delete(record[31:0]);
    bank = int'(record[59:58]);
    row = int'(record[57:50]);
    slot = int'(record[49:47]);
    if (row != flow_maker::row_in(flow_by_sig[sig], ref_model::default_seed[bank]))
      fail($sformatf("LEARN record %h: row %0d in bank %0d, index hash gives %0d", record, row, bank,
                     flow_maker::row_in(flow_by_sig[sig], ref_model::default_seed[bank])));
    if (slot >= SLOTS || (table_used[bank][row][slot] && sig != mover))
      fail($sformatf("LEARN record %h: slot %0d of bank %0d row %0d already holds flow %h", record, slot, bank, row,
                     table_sig[bank][row][slot]));
    if (exact_slot && slot != lowest_free(bank, row))
      fail($sformatf("LEARN record %h: slot %0d, lowest free slot %0d", record, slot, lowest_free(bank, row)));
    if (record[46:41] != ref_model::flow_last[sig])
      fail($sformatf("LEARN record %h: port %0d, decided port %0d", record, record[46:41], ref_model::flow_last[sig]));
    // A move puts the flow it replaced into the first later bank with room
    if (table_used[bank][row][slot]) begin
      bit [63:0] moved;
      int copy_bank;
      int copy_row;
      moved = table_sig[bank][row][slot];
      for (int j = 1; j < 4; j++) begin
        copy_bank = (bank + j) % 4;
        copy_row = flow_maker::row_in(flow_by_sig[moved], ref_model::default_seed[copy_bank]);
        if (!row_full(copy_bank, copy_row)) begin
          place_bank[moved] = copy_bank;
          place_row[moved] = copy_row;
          place_slot[moved] = lowest_free(copy_bank, copy_row);
          table_used[copy_bank][copy_row][place_slot[moved]] = 1;
          table_sig[copy_bank][copy_row][place_slot[moved]] = moved;
          break;
        end
      end
    end
    if (trace_output)
      $display("TRACE placed %h in bank %0d row %0d slot %0d, rows %0d %0d %0d %0d", sig, bank, row, slot,
               flow_maker::row_in(flow_by_sig[sig], ref_model::default_seed[0]),
               flow_maker::row_in(flow_by_sig[sig], ref_model::default_seed[1]),
               flow_maker::row_in(flow_by_sig[sig], ref_model::default_seed[2]),
               flow_maker::row_in(flow_by_sig[sig], ref_model::default_seed[3]));
    table_used[bank][row][slot] = 1;
    table_sig[bank][row][slot] = sig;
    place_bank[sig] = bank;
    place_row[sig] = row;
    place_slot[sig] = slot;
    last_learn_bank = bank;
    learns_in_bank[bank]++;
  endtask

  task automatic send_learn(flow_t f, int gap, int expect_port);
    bit [63:0] sig;
    sig = flow_maker::flow_sig(f);
    flow_by_sig[sig] = f;
    awaiting[sig[31:0]] = sig;
    send(f, gap, EXPECT_LEARNED, expect_port);
  endtask

  // Filler for one row that keeps clear of rows held back for a later step
  function automatic flow_t filler(int bank, int row, int avoid_row [4]);
    flow_t f;
    bit clear;
    do begin
      f = flow_maker::flow_at(bank, row, $urandom_range(3));
      clear = 1;
      for (int b = 0; b < 4; b++)
        if (b != bank && flow_maker::row_in(f, ref_model::default_seed[b]) == avoid_row[b]) clear = 0;
    end while (!clear);
    return f;
  endfunction

  // Spaced so that each pick is exact and each insert sees the one before it. Order and
  // spacing are shuffled so that a rotating bank pointer cannot fall into step with the aims,
  // unless the caller has already aimed the flows at the pointer (keep_order).
  task automatic learn_placed(flow_t flows [$], bit keep_order = 0);
    bit [63:0] sig;
    if (!keep_order) shuffle(flows);
    foreach (flows[i]) send_learn(flows[i], 24 + $urandom_range(0, 3), PORT_LEAST);

    // Records are read while the batch is still being learned, one STATUS read for all it counts
    fork
      wait_drained();
      for (int taken = 0; taken < flows.size(); ) begin
        wait_records_min(1);
        for (int i = 0; i < records_held && taken < flows.size(); i++) begin
          take_learn(1, sig, '0, '0, 1);
          taken++;
        end
      end
    join
  endtask

  // Fill rows through the insert pointer
  // Inserts were seen to take the banks in turn from the bank after the last LEARN record,
  // skipping a bank whose row is full. Each filler is aimed at the bank expected next, and a
  // spacer of a row nobody needs stands in where that bank needs no flow. A wrong guess only
  // costs a flow, because the next batch starts again from the records.
  task automatic fill_rows(int want [4], int need [4], int avoid [4], ref flow_t placed [$]);
    flow_t batch [$];
    int left [4];
    int bank;
    int row;
    int rounds;
    int spacer_avoid [4];
    bit more;
    for (int b = 0; b < 4; b++) spacer_avoid[b] = want[b] >= 0 ? want[b] : avoid[b];
    rounds = 0;
    forever begin
      more = 0;
      for (int b = 0; b < 4; b++) begin
        left[b] = want[b] < 0 ? 0 : need[b] - $countones(table_used[b][want[b]]);
        if (left[b] > 0) more = 1;
      end
      if (!more) break;
      batch.delete();
      for (int i = 0; i < 16; i++) begin
        more = 0;
        for (int b = 0; b < 4; b++) if (left[b] > 0) more = 1;
        if (!more) break;
        bank = (last_learn_bank + 1 + i) % 4;
        if (left[bank] > 0) begin
          batch.push_back(filler(bank, want[bank], avoid));
          left[bank]--;
        end else begin
          do row = $urandom_range(255); while (row == want[bank] || row == avoid[bank]);
          batch.push_back(filler(bank, row, spacer_avoid));
        end
      end
      learn_placed(batch, 1);
      foreach (batch[i]) placed.push_back(batch[i]);
      rounds++;
      if (rounds > 40)
        fail($sformatf("rows never filled: %0d/%0d %0d/%0d %0d/%0d %0d/%0d slots used", want[0],
                       want[0] < 0 ? 0 : $countones(table_used[0][want[0]]), want[1],
                       want[1] < 0 ? 0 : $countones(table_used[1][want[1]]), want[2],
                       want[2] < 0 ? 0 : $countones(table_used[2][want[2]]), want[3],
                       want[3] < 0 ? 0 : $countones(table_used[3][want[3]])));
    end
  endtask

  // ----------------------------------------------------------------
  // Tasks for directed runs
  // ----------------------------------------------------------------


  task automatic set_equal_seeds();
    flow_maker::equal_seed = {$urandom, $urandom};
    for (int b = 0; b < 4; b++) begin
      reg_write(REG_SEED_LO + 11'(2*b), flow_maker::equal_seed[31:0]);
      reg_write(REG_SEED_LO + 11'(2*b + 1), flow_maker::equal_seed[63:32]);
    end
  endtask

  task automatic shuffle(ref flow_t pool [$]);
    flow_t t;
    int j;
    for (int i = pool.size() - 1; i > 0; i--) begin
      j = $urandom_range(i);
      t = pool[i];
      pool[i] = pool[j];
      pool[j] = t;
    end
  endtask

  task automatic revisit(flow_t pool [$], int expect_kind);
    shuffle(pool);
    foreach (pool[i]) begin
      send(pool[i], 0, expect_kind);
      if (source_queue.size() > 64) wait (source_queue.size() < 32);
    end
    wait_drained();
  endtask

  function automatic bit [63:0] group_bits(int group);
    return 64'hFFFF << (16*group);
  endfunction

  // ----------------------------------------------------------------
  // Aging window
  // ----------------------------------------------------------------

  // Reach of a record from the sweep to the bench's sample of irq. It bounds only how early a
  // slot can have been invalidated: 8 core cycles through the report queue, the partition
  // registers, the record queue and the log write, then 3 ring cycles to the ring side, one for
  // the irq flop and one because the bench samples irq at the edge that updates it.
  localparam int RECORD_CORE_REACH = 8;
  localparam int RECORD_RING_REACH = 5;

  typedef struct {
    bit [63:0] record;
    longint    earliest;
    longint    latest;
    bit        exact;
  } timed_record_t;

  timed_record_t timed_records [$];
  bit            log_watch;
  longint        irq_low_at;
  longint        irq_rise_at;
  bit            irq_high;

  always @(posedge ring_clk) begin
    if (irq === 1'b1 && !irq_high) irq_rise_at = cycle;
    if (irq !== 1'b1) irq_low_at = cycle;
    irq_high = (irq === 1'b1);
  end

  // Each record is stamped with the cycles between which it was made. The record that raises irq
  // from an empty log is bounded by that rise, any record behind it only by its own read.
  task automatic watch_log(longint reach);
    bit [31:0] status;
    bit [63:0] record;
    timed_record_t entry;
    longint drained_at;
    longint rise;
    bit fresh;
    int found;
    int lag;
    drained_at = cycle;
    forever begin
      while (!irq_high && log_watch) @(posedge ring_clk);
      if (!irq_high) break;
      rise = irq_rise_at;
      fresh = (rise > drained_at);
      entry.earliest = irq_low_at - reach;
      found = 0;
      status = 32'(fresh) << 4;
      if (!fresh) reg_read(REG_STATUS, status);
      while (status[10:4] != 0) begin
        for (int i = 0; i < int'(status[10:4]); i++) begin
          read_record(record);
          entry.record = record;
          entry.latest = fresh ? rise : cycle;
          entry.exact = fresh;
          fresh = 0;
          timed_records.push_back(entry);
          found++;
        end
        reg_read(REG_STATUS, status);
      end
      drained_at = cycle;
      if (!log_watch && found == 0) break;

      // irq falls a few ring cycles after the last LOG_HI read
      lag = 0;
      while (irq_high && lag < 8) begin
        @(posedge ring_clk);
        lag++;
      end
    end
  endtask

  // Flows learned one at a time and left idle until the sweep takes them out. The insert sets the
  // age to 0 as a refresh does, so each must leave between (limit - 1) and limit sweeps after it.
  task automatic aging_window(int period, int limit, int count);
    flow_t f;
    flow_t by_key [bit [31:0]];
    bit [63:0] sig;
    bit [31:0] keys [$];
    int targets [$];
    int first_row;
    longint accepted [bit [31:0]];
    longint learned_by [bit [31:0]];
    bit [63:0] learn_record [bit [31:0]];
    timed_record_t aged [bit [31:0]];
    timed_record_t exact_aged [$];
    timed_record_t entry;
    bit [63:0] record;
    bit [31:0] key;
    longint reach;
    longint sweep;
    longint deadline;
    longint at;
    longint stay_low;
    longint stay_high;
    longint shortest;
    longint longest;
    longint worst_excess;
    longint excess;
    longint span_cycles;
    int span_rows;
    int rows;
    int wraps;
    int bank;
    int waited;
    int held;
    string worst;

    phase = $sformatf("aging at AGE_PERIOD %0d", period);
    sweep = 256 * longint'(period);
    reach = longint'($ceil(RECORD_RING_REACH * 2.0 * RING_HALF / period_ns)) + 1 + RECORD_CORE_REACH;
    reg_write(REG_AGE_LIMIT, 32'(limit));
    reg_write(REG_AGE_PERIOD, 32'(period));
    // The row under way when the write lands may still take the old period of up to 64
    wait_cycles(64);

    // Unpinned, since stepping B never ages a pinned slot
    flow_maker::pin_choice = 0;

    // Rows spread over the sweep, so that each AGE record finds the log empty. Each flow is aimed
    // at the bank after that of the last LEARN record, and a wrong guess only widens its bounds.
    first_row = $urandom_range(0, 255);
    for (int i = 0; i < count; i++) targets.push_back((first_row + i * 256 / count) % 256);
    targets.shuffle();

    // Learn and watch
    timed_records.delete();
    log_watch = 1;
    fork
      watch_log(reach);
      begin
        for (int i = 0; i < count; i++) begin
          do begin
            f = flow_maker::flow_at((last_learn_bank + 1) & 3, targets[i], $urandom_range(3));
            sig = flow_maker::flow_sig(f);
          end while (by_key.exists(sig[31:0]));
          key = sig[31:0];
          by_key[key] = f;
          keys.push_back(key);
          send(f, 0, EXPECT_LEARNED);
          wait_accepted(last_tag, at);
          accepted[key] = at;
          waited = 0;
          while (!learned_by.exists(key)) begin
            @(posedge clk);
            while (timed_records.size() > 0) begin
              entry = timed_records.pop_front();
              record = entry.record;
              if (!by_key.exists(record[31:0]))
                fail($sformatf("record %h names no flow of the aging phase", record));
              if (record[63:60] == 4'd1 && !learned_by.exists(record[31:0])) begin
                learned_by[record[31:0]] = entry.latest;
                learn_record[record[31:0]] = record;
                last_learn_bank = int'(record[59:58]);
              end else if (record[63:60] == 4'd2 && learned_by.exists(record[31:0]) && !aged.exists(record[31:0]))
                aged[record[31:0]] = entry;
              else fail($sformatf("record %h: type %0d out of turn in the aging phase", record, record[63:60]));
            end
            waited++;
            if (waited > 2000) fail($sformatf("no LEARN record for flow %h within 2000 cycles", key));
          end
          wait_cycles($urandom_range(0, 63));
        end

        // Deadline of the phase
        deadline = 0;
        foreach (learned_by[k]) if (learned_by[k] > deadline) deadline = learned_by[k];
        deadline += limit * sweep + reach + 1;
        while (cycle <= deadline && aged.size() + timed_records.size() < count) @(posedge clk);
        log_watch = 0;
      end
    join
    while (timed_records.size() > 0) begin
      entry = timed_records.pop_front();
      record = entry.record;
      if (record[63:60] != 4'd2 || !learned_by.exists(record[31:0]) || aged.exists(record[31:0]))
        fail($sformatf("record %h: type %0d out of turn in the aging phase", record, record[63:60]));
      aged[record[31:0]] = entry;
    end

    // Stay of each flow against the window
    shortest = -1;
    longest = 0;
    held = 0;
    worst_excess = 0;
    foreach (keys[i]) begin
      key = keys[i];
      excess = 0;

      // A record not seen by the deadline was made after deadline - reach
      if (!aged.exists(key)) begin
        held++;
        stay_low = deadline - reach - learned_by[key];
        if (stay_low > longest) longest = stay_low;
        excess = stay_low - limit * sweep;
        if (excess > worst_excess) begin
          worst_excess = excess;
          worst = $sformatf("flow %h (bank %0d row %0d) learned at cycle %0d to %0d still held at cycle %0d, over %0d cycles later, window %0d to %0d",
                            key, learn_record[key][59:58], learn_record[key][57:50], accepted[key], learned_by[key],
                            deadline, stay_low, (limit - 1) * sweep, limit * sweep);
        end
        continue;
      end

      stay_high = aged[key].latest - accepted[key];
      stay_low = aged[key].earliest - learned_by[key];
      if (shortest < 0 || stay_high < shortest) shortest = stay_high;
      if (stay_low > longest) longest = stay_low;
      if (trace_output)
        $display("TRACE aging %h bank %0d row %0d accepted %0d learned by %0d aged %0d to %0d exact %0b", key,
                 learn_record[key][59:58], learn_record[key][57:50], accepted[key], learned_by[key], aged[key].earliest,
                 aged[key].latest, aged[key].exact);
      if (stay_high < (limit - 1) * sweep) excess = (limit - 1) * sweep - stay_high;
      if (stay_low > limit * sweep) excess = stay_low - limit * sweep;
      if (excess > worst_excess) begin
        worst_excess = excess;
        worst = $sformatf("flow %h (bank %0d row %0d) learned at cycle %0d to %0d aged out %0d to %0d cycles later, window %0d to %0d",
                          key, learn_record[key][59:58], learn_record[key][57:50], accepted[key], learned_by[key],
                          stay_low < 0 ? 0 : stay_low, stay_high, (limit - 1) * sweep, limit * sweep);
      end
      if (aged[key].exact) exact_aged.push_back(aged[key]);
    end

    // Sweep rate between AGE records of one bank
    // The row distance is known only modulo 256, so whole sweeps are added as the nominal
    // period suggests. The figure is printed and not checked.
    exact_aged.sort with (item.latest);
    span_cycles = 0;
    span_rows = 0;
    for (int i = 0; i < exact_aged.size(); i++)
      for (int j = i + 1; j < exact_aged.size(); j++)
        if (exact_aged[j].record[59:58] == exact_aged[i].record[59:58]) begin
          rows = (int'(exact_aged[j].record[57:50]) - int'(exact_aged[i].record[57:50]) + 256) % 256;
          wraps = int'((real'(exact_aged[j].latest - exact_aged[i].latest) / real'(period) - real'(rows)) / 256.0);
          if (wraps > 0) rows += 256 * wraps;
          if (rows > 0) begin
            span_cycles += exact_aged[j].latest - exact_aged[i].latest;
            span_rows += rows;
          end
          break;
        end
    $display("NOTE %s: AGE_PERIOD %0d AGE_LIMIT %0d: %0d of %0d flows aged out by the deadline, shortest stay at most %0d cycles, longest at least %0d, window %0d to %0d",
             test_name, period, limit, count - held, count, shortest, longest, (limit - 1) * sweep, limit * sweep);
    if (span_rows > 0)
      $display("NOTE %s: AGE_PERIOD %0d: sweep took %0.2f cycles per row between AGE records of one bank (%0d rows)",
               test_name, period, real'(span_cycles) / real'(span_rows), span_rows);
    if (worst_excess > 0) begin
      fail(worst);
      return;
    end

    // Records against the LEARN records and the index hash
    foreach (keys[i]) begin
      key = keys[i];
      record = learn_record[key];
      bank = int'(record[59:58]);
      sig = flow_maker::flow_sig(by_key[key]);
      if (record[40:32] != 0 || record[46:41] != ref_model::flow_last[sig])
        fail($sformatf("LEARN record %h: port %0d, decided port %0d", record, record[46:41], ref_model::flow_last[sig]));
      if (int'(record[57:50]) != flow_maker::row_in(by_key[key], ref_model::default_seed[bank]))
        fail($sformatf("LEARN record %h: row %0d in bank %0d, index hash gives %0d", record, record[57:50], bank,
                       flow_maker::row_in(by_key[key], ref_model::default_seed[bank])));
      if (!aged.exists(key)) continue;
      if (aged[key].record[59:47] != record[59:47])
        fail($sformatf("AGE record %h: slot differs from LEARN record %h", aged[key].record, record));
      if (aged[key].record[40:32] != 0 || (aged[key].record[46:41] != 0 && aged[key].record[46:41] != record[46:41]))
        fail($sformatf("AGE record %h: port %0d old_port %0d, expected port %0d or 0 and old_port 0",
                       aged[key].record, aged[key].record[46:41], aged[key].record[40:35], record[46:41]));
    end
    flow_maker::pin_choice = -1;
  endtask

  // ----------------------------------------------------------------
  // workload
  // ----------------------------------------------------------------

  task automatic run_workload();
    core_setup(0);
    learn_flows(200, 2);
    measure_start();
    traffic(short_run ? 300 : 4000, 20);
    wait (source_queue.size() == 0);
    measure_stop();
    wait_drained();
  endtask

  // ----------------------------------------------------------------
  // all_miss
  // ----------------------------------------------------------------

  task automatic run_all_miss();
    bit [31:0] data;
    bit polling;
    int peak;
    int count;
    int learned_before;
    bit [3:0] lone;
    count = short_run ? 300 : 3000;
    core_setup(1);

    // Sweep rate on an empty table
    aging_used = 1;
    reg_write(REG_STATUS, 32'd1);
    set_irq_en(1);
    aging_window(16, 2, 12);
    aging_window(8, 2, 12);

    // One flow at a time in each bank, so that its AGE record follows its LEARN record with
    // nothing else in the log
    lone = 0;
    for (int i = 0; i < 8 && lone != 4'hF; i++) begin
      aging_window(8, 1, 1);
      lone[last_learn_bank] = 1;
    end
    if (lone != 4'hF) fail($sformatf("lone AGE records seen from banks %b only", lone));
    set_irq_en(0);
    reg_write(REG_AGE_LIMIT, 32'd100);
    reg_write(REG_AGE_PERIOD, 32'd64);
    learned_before = ref_model::count_kind[1];

    phase = "all miss";
    phase_expect = EXPECT_LEARNED;
    polling = 1;
    peak = 0;
    fork
      begin
        measure_start();
        traffic(count, 100);
        wait (source_queue.size() == 0);
        measure_stop();
        wait_drained();
        polling = 0;
      end
      while (polling) begin
        reg_read(REG_CSTATUS, data);
        if (int'(data[5:2]) > peak) peak = int'(data[5:2]);
      end
    join
    phase_expect = EXPECT_ANY;
    wait_cycles(400);
    $display("FIGURE tracker_peak %0d", peak);
    print_counters();
    reg_expect(REG_CNT_DESC, '1, 32'(decided_total), "CNT_DESC");
    reg_expect(REG_CNT_LEARNED, '1, 32'(ref_model::count_kind[1]), "CNT_LEARNED");
    reg_expect(REG_CNT_NOT_LEARNED, '1, 32'(ref_model::count_kind[3]), "CNT_NOT_LEARNED");
    reg_expect(REG_STATUS, 32'h7F0, 32'(64) << 4, "STATUS records");
    reg_expect(REG_CNT_LOG_DROP, '1, 32'(ref_model::count_kind[1] - learned_before - 64), "CNT_LOG_DROP");

    // Every idle flow ages out
    // One row per cycle is out of reach for a read and a write-back, so the wait allows 12 cycles
    // per row and holds the sweep only to reaching every row. The rate is held in the phases above.
    phase = "aging";
    reg_write(REG_AGE_LIMIT, 32'd1);
    reg_write(REG_AGE_PERIOD, 32'd1);
    wait_cycles(256 * 12 + 200);
    reg_write(REG_AGE_PERIOD, 32'd0);
    reg_expect(REG_CNT_AGED, '1, 32'(ref_model::count_kind[1] - (ref_model::stepping_b ? ref_model::count_learned_pinned : 0)),
               ref_model::stepping_b ? "CNT_AGED once every idle unpinned flow has aged out" :
                                       "CNT_AGED once every idle flow has aged out");
  endtask

  // ----------------------------------------------------------------
  // mixed
  // ----------------------------------------------------------------

  task automatic run_mixed();
    core_setup(1);
    for (int p = 0; p < 64; p++) begin
      ref_model::weight[p] = 8'($urandom_range(1, 4));
      reg_write(REG_WEIGHT + 11'(p), 32'(ref_model::weight[p]));
    end
    for (int p = 0; p < 64; p++)
      reg_expect(REG_WEIGHT + 11'(p), '1, 32'(ref_model::weight[p]), $sformatf("WEIGHT(%0d)", p));
    learn_flows(300, 1);
    measure_start();
    traffic(short_run ? 300 : 3000, 30);
    wait (source_queue.size() == 0);
    measure_stop();
    wait_drained();
    wait_cycles(50);
    check_loads(0, 63);
    check_decay(3);
    settle_decay();
    heavy_loads();
  endtask

  // Every counter is charged past HEAVY_MARK by hits, so that the update lane and the pick both
  // work on counters with their upper bits set
  localparam longint HEAVY_MARK  = 64'h2100_0000;
  localparam int     CLOSE_MARGIN = 1 << 18;
  localparam int     HEAVY_PICKS  = 48;

  task automatic heavy_loads();
    flow_t bound [64];
    bit [63:0] holds;
    longint planned [64];
    longint charge;
    longint least;
    longint second;
    int port;
    int sent;
    int close_picks;
    flow_t f;

    // Counters settled at DECAY = 1 hold 1 or 0 and keep that value, so the model follows exactly
    phase = "heavy weights";
    for (int p = 0; p < 64; p++) ref_model::load_total[p] = 64'(ref_model::load_total[p] != 0);
    reg_write(REG_DECAY, 32'd0);
    least_check = 1;
    for (int p = 0; p < 64; p++) begin
      ref_model::weight[p] = 8'(240 + p % 16);
      reg_write(REG_WEIGHT + 11'(p), 32'(ref_model::weight[p]));
    end
    for (int p = 0; p < 64; p++)
      reg_expect(REG_WEIGHT + 11'(p), '1, 32'(ref_model::weight[p]), $sformatf("WEIGHT(%0d)", p));

    // One flow on each port
    phase = "heavy binding";
    holds = '0;
    for (int i = 0; i < 16; i++) begin
      for (int g = 0; g < 4; g++) begin
        f = flow_maker::random_flow(g);
        send(f, 0, EXPECT_LEARNED, PORT_LEAST);
        wait_drained();
        port = int'(decision_of[last_tag][21:16]);
        if (holds[port]) fail($sformatf("port %0d picked twice while ports of its group held no flow", port));
        holds[port] = 1;
        bound[port] = f;
      end
    end

    // Full-length hits until each counter has taken one above HEAVY_MARK
    phase = "heavy hits";
    for (int p = 0; p < 64; p++) planned[p] = longint'(ref_model::load_total[p]);
    do begin
      sent = 0;
      for (int p = 0; p < 64; p++) begin
        charge = 16383 * longint'(ref_model::weight[p]);
        if (planned[p] >= HEAVY_MARK + charge) continue;
        send(bound[p], 0, EXPECT_HIT, p, 16383);
        planned[p] += charge;
        sent++;
        if (source_queue.size() > 64) wait (source_queue.size() < 32);
      end
    end while (sent > 0);
    wait_drained();
    for (int p = 0; p < 64; p++)
      if (ref_model::load_total[p] < HEAVY_MARK + 16383 * longint'(ref_model::weight[p]))
        fail($sformatf("LOAD(%0d) model %0d: no hit above %0d", p, ref_model::load_total[p], HEAVY_MARK));

    // New flows picked one at a time in each group
    phase = "heavy picks";
    close_picks = 0;
    for (int i = 0; i < HEAVY_PICKS; i++) begin
      for (int g = 0; g < 4; g++) begin
        least = -1;
        second = -1;
        for (int p = g * 16; p < g * 16 + 16; p++) begin
          if (least < 0 || longint'(ref_model::load_total[p]) < least) begin
            second = least;
            least = longint'(ref_model::load_total[p]);
          end else if (second < 0 || longint'(ref_model::load_total[p]) < second)
            second = longint'(ref_model::load_total[p]);
        end
        if (second - least < CLOSE_MARGIN) close_picks++;
        send(flow_maker::random_flow(g), 0, EXPECT_LEARNED, PORT_LEAST);
      end
      wait_drained();
    end
    $display("NOTE %s: %0d of %0d heavy picks within %0d of the next port", test_name, close_picks,
             HEAVY_PICKS * 4, CLOSE_MARGIN);
    if (close_picks == 0) fail("no heavy pick within a close margin of the next port");

    // least_check stays set, so the end checks read every LOAD back against the model
  endtask

  // ----------------------------------------------------------------
  // all_hit
  // ----------------------------------------------------------------

  task automatic run_all_hit();
    core_setup(1);
    learn_flows(256, 1);
    wait_cycles(100);
    phase_expect = EXPECT_HIT;
    measure_start();
    traffic(short_run ? 300 : 3000, 0);
    wait (source_queue.size() == 0);
    measure_stop();
    wait_drained();
    phase_expect = EXPECT_ANY;
    sweep_chase();
  endtask

  // Bank 0 rows looked up just ahead of a sweep at AGE_PERIOD = 1. The stream takes every row
  // in turn, each twice, at random gaps, so it drifts against the sweep and runs a few rows ahead
  // of it now and then. A row the sweep finds buffered must not be read in a second time, and
  // new flows must still be learned and their inserts finish after the stream.
  localparam int CHASE_PASSES = 4;

  task automatic sweep_chase();
    flow_t by_row [256];
    int hits_before;
    int hits;

    phase = "sweep chase: learn";
    for (int r = 0; r < 256; r++) begin
      by_row[r] = flow_maker::flow_at(0, r, $urandom_range(3));
      send(by_row[r], 1, EXPECT_LEARNED);
    end
    wait_idle();

    phase = "sweep chase";
    reg_write(REG_AGE_LIMIT, 32'd0);
    reg_write(REG_AGE_PERIOD, 32'd1);
    hits_before = ref_model::count_kind[0];
    for (int n = 0; n < CHASE_PASSES * 256; n++) begin
      send(by_row[n % 256], $urandom_range(2, 6), EXPECT_HIT);
      if (n > 0) send(by_row[(n - 1) % 256], $urandom_range(2, 6), EXPECT_HIT);
      if (source_queue.size() > 64) wait (source_queue.size() < 32);
    end
    wait_drained();
    hits = ref_model::count_kind[0] - hits_before;
    $display("NOTE %s: %0d hits on bank 0 rows with the sweep at AGE_PERIOD 1", test_name, hits);
    if (hits != 2 * CHASE_PASSES * 256 - 1)
      fail($sformatf("%0d hits in the sweep chase, %0d descriptors sent", hits, 2 * CHASE_PASSES * 256 - 1));

    phase = "sweep chase: learn after";
    learn_flows(16, 1);
    wait_idle();
    reg_write(REG_AGE_PERIOD, 32'd64);
    reg_write(REG_AGE_LIMIT, 32'd100);
  endtask

  // ----------------------------------------------------------------
  // backpressure
  // ----------------------------------------------------------------

  // Each stalling phase is followed by a ready one, long enough to measure the latency again
  task automatic stall_phase(int source, int sink, int count);
    source_rate = source;
    sink_rate = sink;
    traffic(count, 25);
    wait_drained();
    source_rate = 100;
    sink_rate = 100;
    traffic(short_run ? 60 : 200, 25);
    wait_drained();
  endtask

  task automatic run_backpressure();
    bit [31:0] data;
    int owed;
    core_setup(1);
    learn_flows(100, 1);

    phase = "ready";
    traffic(short_run ? 60 : 200, 25);
    wait_drained();
    phase = "sink 60%";
    stall_phase(80, 60, short_run ? 300 : 1000);
    phase = "sink 10%";
    stall_phase(80, 10, short_run ? 100 : 250);
    phase = "sink 85%";
    stall_phase(100, 85, short_run ? 100 : 800);

    // Sink stopped: the buffer fills and desc_ready must fall before it overflows
    phase = "sink stopped";
    sink_rate = 0;
    traffic(60, 25);
    wait_cycles(200);
    owed = pending.size();
    $display("NOTE %s: %0d decisions owed with the sink stopped", test_name, owed);
    sink_rate = 100;
    wait_drained();

    // RUN cleared: the descriptors in flight are decided and no more are taken
    phase = "run off";
    for (int i = 0; i < 200; i++) send(flow_maker::random_flow($urandom_range(3)));
    wait_cycles(5);
    reg_write(REG_CTRL, 32'd0);
    run_off = 1;
    wait_cycles(30);
    if (pending.size() != 0) fail($sformatf("%0d decisions still owed 30 cycles after RUN was cleared", pending.size()));
    if (source_queue.size() == 0) fail("run off phase sent every descriptor before RUN was cleared");
    wait_cycles(100);
    reg_expect(REG_CTRL, '1, 32'd0, "CTRL after RUN was cleared");
    run_off = 0;
    reg_write(REG_CTRL, 32'd1);
    wait_drained();
  endtask

  // ----------------------------------------------------------------
  // port_down
  // ----------------------------------------------------------------

  // A hit on a down port while the tracker is full. Rebinds of flows held in one bank
  // outrun that bank's maintenance cycles, so their entries pile up.
  task automatic failover_tracker_full();
    flow_t batch [$];
    flow_t chosen [$];
    flow_t by_bank [4][$];
    flow_t x;
    bit [63:0] sig;
    bit [63:0] record;
    bit [63:0] seen [bit [63:0]];
    bit [31:0] data;
    bit [63:0] links;
    int old_port [bit [63:0]];
    bit [15:0] probes [$];
    bit [63:0] probe_sig [$];
    flow_t probe;
    int refused;
    int best;
    int peak;
    bit polling;

    phase = "C2 learn";
    for (int round = 0; round < 3; round++) begin
      batch.delete();
      for (int i = 0; i < 48; i++) batch.push_back(flow_maker::random_flow(3));
      learn_placed(batch);
      foreach (batch[i]) begin
        sig = flow_maker::flow_sig(batch[i]);
        if (ref_model::flow_last[sig] < 60) by_bank[place_bank[sig]].push_back(batch[i]);
      end
    end
    best = 0;
    for (int b = 1; b < 4; b++) if (by_bank[b].size() > by_bank[best].size()) best = b;
    for (int i = 0; i < by_bank[best].size() && i < 32; i++) chosen.push_back(by_bank[best][i]);
    foreach (chosen[i]) old_port[flow_maker::flow_sig(chosen[i])] = ref_model::flow_last[flow_maker::flow_sig(chosen[i])];
    x = chosen[0];

    // A sweep of one row per cycle takes maintenance cycles from the rebinds
    phase = "C2 burst";
    links = '1;
    links[59:48] = '0;
    set_links(links);
    reg_write(REG_AGE_PERIOD, 32'd1);
    wait_cycles(20);
    peak = 0;
    polling = 1;
    fork
      begin
        for (int round = 0; round < 2; round++)
          foreach (chosen[i]) begin
            if (round == 0 && i >= 12 && i % 2 == 0) begin
              probe = flow_maker::random_flow(0);
              send(probe);
              probes.push_back(last_tag);
              probe_sig.push_back(flow_maker::flow_sig(probe));
            end
            send(chosen[i], 0, EXPECT_HIT, ref_model::rendezvous_port(flow_maker::flow_sig(chosen[i]), 3));
            if (i % 4 == 3) send(x, 0, EXPECT_HIT, ref_model::rendezvous_port(flow_maker::flow_sig(x), 3));
          end
        wait_drained();
        polling = 0;
      end
      while (polling) begin
        reg_read(REG_CSTATUS, data);
        if (int'(data[5:2]) > peak) peak = int'(data[5:2]);
      end
    join
    reg_write(REG_AGE_PERIOD, 32'd64);
    if (peak > 12) fail($sformatf("CSTATUS shows %0d tracker entries in use, 12 exist", peak));
    refused = 0;
    foreach (probes[i]) if (decision_of[probes[i]][DEC_NOT_LEARNED]) refused++;
    $display("NOTE %s: C2 burst on bank %0d with %0d flows: tracker peak %0d of 12, %0d of %0d new flows refused an entry",
             test_name, best, chosen.size(), peak, refused, probes.size());

    // Every flow written once, on the rendezvous port
    phase = "C2 failover";
    foreach (chosen[i]) send(chosen[i], 10, EXPECT_HIT, ref_model::rendezvous_port(flow_maker::flow_sig(chosen[i]), 3));
    wait_idle();
    foreach (chosen[i]) send(chosen[i], 10, EXPECT_BOUND, ref_model::rendezvous_port(flow_maker::flow_sig(chosen[i]), 3));
    wait_idle();
    // New flows of the burst left LEARN or NOT_LEARNED records among the failovers
    wait_records(chosen.size() + probes.size());
    for (int i = 0; i < chosen.size() + probes.size(); i++) begin
      read_record(record);
      if (record[63:60] != 4'd3) begin
        bit named;
        named = 0;
        foreach (probes[k])
          if (decision_of[probes[k]][DEC_LEARNED] && record[63:60] == 4'd1 ||
              decision_of[probes[k]][DEC_NOT_LEARNED] && record[63:60] == 4'd5)
            if (probe_sig[k][31:0] == record[31:0]) named = 1;
        if (!named) fail($sformatf("record %h in the C2 burst is neither a FAILOVER nor one of a new flow", record));
        continue;
      end
      sig = '0;
      foreach (chosen[k]) begin
        bit [63:0] candidate;
        candidate = flow_maker::flow_sig(chosen[k]);
        if (candidate[31:0] == record[31:0]) sig = candidate;
      end
      if (sig == 0) fail($sformatf("FAILOVER record %h names no flow that was rebound", record));
      if (seen.exists(sig)) fail($sformatf("FAILOVER record %h for the second time", record));
      seen[sig] = sig;
      if (int'(record[59:58]) != place_bank[sig] || int'(record[57:50]) != place_row[sig] ||
          int'(record[49:47]) != place_slot[sig])
        fail($sformatf("FAILOVER record %h: slot %0d/%0d/%0d, flow learned in %0d/%0d/%0d", record, record[59:58],
                       record[57:50], record[49:47], place_bank[sig], place_row[sig], place_slot[sig]));
      if (int'(record[46:41]) != ref_model::rendezvous_port(sig, 3) || int'(record[40:35]) != old_port[sig] ||
          record[34:32] != 0)
        fail($sformatf("FAILOVER record %h: port %0d from %0d, expected %0d from %0d", record, record[46:41],
                       record[40:35], ref_model::rendezvous_port(sig, 3), old_port[sig]));
    end
    if (seen.size() != chosen.size()) fail($sformatf("%0d FAILOVER records for %0d flows", seen.size(), chosen.size()));
    reg_expect(REG_CNT_FAILOVER, '1, 32'(chosen.size()), "CNT_FAILOVER, one rebind write per flow");
    set_links('1);
    wait_cycles(20);
  endtask

  task automatic run_port_down();
    bit [63:0] links;
    bit done;
    core_setup(1);
    failover_tracker_full();
    learn_flows(short_run ? 150 : 400, 1);
    revisit(known, EXPECT_HIT);

    // Links down
    phase = "links down";
    links = '1;
    links[3] = 0;
    links[17] = 0;
    links[18] = 0;
    links[40] = 0;
    set_links(links);
    revisit(known, EXPECT_HIT);

    // Ports disabled over the ring
    phase = "disabled";
    set_enable(~(64'd1 << 5 | 64'd1 << 33 | 64'd1 << 60));
    revisit(known, EXPECT_HIT);
    learn_flows(40, 1);

    // A whole group down
    phase = "group down";
    links = links & ~group_bits(2);
    set_links(links);
    revisit(known, EXPECT_ANY);
    for (int i = 0; i < 10; i++) send(flow_maker::random_flow(2));
    wait_drained();

    // Back up, then changes while traffic runs
    phase = "flapping";
    links = '1;
    links[40] = 0;
    set_links(links);
    revisit(known, EXPECT_ANY);
    done = 0;
    fork
      begin
        traffic(short_run ? 300 : 800, 10);
        wait_drained();
        done = 1;
      end
      begin
        while (!done) begin
          wait_cycles($urandom_range(40, 120));
          links[$urandom_range(63)] = 1'($urandom_range(99) < 70);
          if (links[15:0] == 0) links[0] = 1;
          set_links(links);
        end
      end
    join
    set_enable('1);
    set_links('1);
    revisit(known, EXPECT_ANY);
  endtask

  // ----------------------------------------------------------------
  // table_full
  // ----------------------------------------------------------------

  task automatic wait_move_idle();
    bit [31:0] data;
    int n;
    n = 0;
    do begin
      reg_read(REG_CSTATUS, data);
      n++;
      if (n > 100) fail("move search never finished (CSTATUS[1])");
    end while (data[1]);
  endtask

  task automatic run_table_full();
    flow_t fill [$];
    flow_t extra [$];
    flow_t every [$];
    flow_t f;
    flow_t g;
    int rows [2];
    rows[0] = $urandom_range(255);
    rows[1] = (rows[0] + 1 + $urandom_range(253)) % 256;
    wait_init();
    set_equal_seeds();
    core_setup(1);

    // Fill both rows of all four banks
    phase = "fill";
    for (int r = 0; r < 2; r++)
      for (int i = 0; i < 4 * SLOTS; i++) begin
        f = flow_maker::flow_in_row(rows[r], 1);
        fill.push_back(f);
        send(f, 6, EXPECT_LEARNED);
      end
    wait_drained();
    wait_cycles(200);

    // Flows beyond the rows, more than the filter holds, each sent once no search runs
    phase = "beyond";
    for (int i = 0; i < 40; i++) begin
      f = flow_maker::flow_in_row(rows[i % 2], 1);
      extra.push_back(f);
      wait_move_idle();
      send(f, 0, EXPECT_PENDING, ref_model::rendezvous_port(flow_maker::flow_sig(f), 1));
      wait_drained();
    end

    // Two at once: the second finds the search running
    f = flow_maker::flow_in_row(rows[0], 1);
    g = flow_maker::flow_in_row(rows[1], 1);
    extra.push_back(f);
    extra.push_back(g);
    wait_move_idle();
    send(f, 0, EXPECT_PENDING, ref_model::rendezvous_port(flow_maker::flow_sig(f), 1));
    send(g, 0, EXPECT_NOT_LEARNED, ref_model::rendezvous_port(flow_maker::flow_sig(g), 1));
    wait_drained();

    // Every flow of the filter, oldest first, no search running
    phase = "filter";
    wait_move_idle();
    for (int i = extra.size() - 16; i < extra.size(); i++) begin
      f = extra[i];
      if (!ref_model::filter_sure(flow_maker::flow_sig(f), cycle)) fail("bench: model filter lost a flow");
      send(f, 0, EXPECT_NOT_LEARNED, ref_model::rendezvous_port(flow_maker::flow_sig(f), 1));
    end
    wait_drained();

    for (int round = 0; round < (short_run ? 1 : 4); round++) begin
      revisit(fill, EXPECT_HIT);
      revisit(extra, EXPECT_ANY);
      every = fill;
      foreach (extra[i]) every.push_back(extra[i]);
      revisit(every, EXPECT_ANY);
    end
    tracker_depth(fill, rows, short_run ? 4 : 32);
    wait_idle();
    print_counters();
    reg_expect(REG_CNT_MOVE_OK, '1, 32'd0, "CNT_MOVE_OK (every destination row is full)");
    reg_expect(REG_CNT_MOVE_FAIL, '1, 32'(kind_count(2)), "CNT_MOVE_FAIL (one per learn_pending decision)");
  endtask

  // Rebinds of flows of one bank outrun its maintenance cycles while every bank sweeps a row per
  // cycle, so the tracker stays nearly full. Each wave takes down the half of group 1 that holds
  // these flows, so all of them are rebound again, among new flows of every group and repeats of
  // recent new flows. A move search on a full row runs through the three waves of a round. A new
  // flow refused an entry found all 12 in use.
  task automatic tracker_depth(flow_t fill [$], int rows [2], int rounds);
    flow_t chosen [$];
    flow_t made [$];
    flow_t known_flow [bit [31:0]];
    flow_t f;
    bit [63:0] sig;
    bit [63:0] record;
    bit [63:0] links;
    bit [15:0] fresh [$];
    int bank;
    int left;
    int reads;
    int refused;
    int searches;

    // Flows of one bank, other than bank 0 whose row each search reads first, from the fill
    // flows' LEARN records, the oldest in the log, and from 48 more flows of group 1
    phase = "deep tracker";
    bank = $urandom_range(1, 3);
    foreach (fill[i]) begin
      sig = flow_maker::flow_sig(fill[i]);
      known_flow[sig[31:0]] = fill[i];
    end
    foreach (fill[i]) begin
      read_record(record);
      if (record[63:60] != 4'd1 || !known_flow.exists(record[31:0]))
        fail($sformatf("record %h: expected the LEARN record of a fill flow", record));
      if (int'(record[59:58]) == bank) chosen.push_back(known_flow[record[31:0]]);
    end
    known_flow.delete();
    for (int i = 0; i < 48; i++) begin
      do f = flow_maker::random_flow(1);
      while (flow_maker::row_of(f) == rows[0] || flow_maker::row_of(f) == rows[1]);
      sig = flow_maker::flow_sig(f);
      known_flow[sig[31:0]] = f;
      send(f, 6, EXPECT_LEARNED);
    end
    wait_drained();
    wait_cycles(100);
    left = 48;
    for (reads = 0; left > 0 && reads < 64; reads++) begin
      read_record(record);
      if (record[63:60] == 4'd1 && known_flow.exists(record[31:0])) begin
        if (int'(record[59:58]) == bank) chosen.push_back(known_flow[record[31:0]]);
        left--;
      end
    end
    if (left > 0) fail($sformatf("%0d LEARN records of new flows missing", left));

    searches = kind_count(2);
    reg_write(REG_AGE_PERIOD, 32'd1);
    for (int round = 0; round < rounds; round++) begin
      wait_idle();

      // The search takes its victim entries while the waves queue behind it
      send(flow_maker::flow_in_row(rows[$urandom_range(1)], $urandom_range(3)));
      for (int wave = 0; wave < 3; wave++) begin
        links = '1;
        links[16 + 8*((3*round + wave) % 2) +: 8] = '0;
        set_links(links);
        for (int k = 0; k < chosen.size() + 8; k++) begin
          if (k < chosen.size()) send(chosen[k], k == 0 ? $urandom_range(0, 12) : 0, EXPECT_HIT);
          if (k < 10 || (k % 2 == 0 && k < chosen.size())) continue;
          do f = flow_maker::random_flow($urandom_range(3));
          while (flow_maker::row_of(f) == rows[0] || flow_maker::row_of(f) == rows[1]);
          made.push_back(f);
          send(f);
          fresh.push_back(last_tag);
          if (made.size() % 3 == 0 && made.size() > 10) send(made[made.size() - 1 - $urandom_range(1, 6)]);
        end
        wait (source_queue.size() == 0);
      end
      wait_drained();
    end
    reg_write(REG_AGE_PERIOD, 32'd64);
    set_links('1);
    wait_idle();

    refused = 0;
    foreach (fresh[i]) if (decision_of[fresh[i]][DEC_NOT_LEARNED]) refused++;
    searches = kind_count(2) - searches;
    $display("NOTE %s: deep tracker on bank %0d with %0d flows: %0d of %0d new flows refused an entry, %0d move searches",
             test_name, bank, chosen.size(), refused, fresh.size(), searches);
    if (refused == 0) fail("tracker never full: no new flow was refused an entry");
    if (searches == 0) fail("no move search started while the tracker was deep");

    // Bindings written from deep entries
    revisit(made, EXPECT_ANY);
    revisit(chosen, EXPECT_HIT);
  endtask

  // ----------------------------------------------------------------
  // core_reset
  // ----------------------------------------------------------------

  task automatic first_cycle_access();
    bit [1:0] op;
    bit [31:0] data;
    ring_take();
    ring_put(frame(OP_READ, RING_ID, REG_ENABLE_LO, 32'd0), 0);
    ring_wait_response(REG_ENABLE_LO, op, data);
    ring_give();
    if (op == OP_OK && data != 32'hFFFF_FFFF)
      fail($sformatf("ENABLE_LO read just after core reset gave %h, reset value ffffffff", data));
    $display("NOTE %s: core register access in the first ring cycle after reset: %s", test_name,
             op == OP_OK ? "RESP_OK" : "RESP_NACK");
  endtask

  task automatic run_core_reset();
    int lengths [3];
    int row;
    bit done;
    bit reset_done;
    bit [1:0] op;
    bit [31:0] data;
    lengths[0] = 1;
    lengths[1] = 3;
    lengths[2] = 600;
    reset_done = 0;
    core_setup(1);
    set_irq_en(1);
    reg_write(REG_STATUS, 32'd1);
    learn_flows(100, 1);
    for (int k = 0; k < 3; k++) begin
      phase = $sformatf("core reset of %0d cycles", lengths[k]);
      done = 0;
      fork
        begin
          traffic(short_run ? 200 : 600, 30);
          done = 1;
        end
        begin
          wait_cycles(150);
          if (lengths[k] > 100) begin
            fork
              core_reset(lengths[k]);
              begin
                wait_cycles(200);
                ring_access(0, REG_CTRL, 32'd0, op, data);
                if (op != OP_NACK) fail("core register access during core reset not answered RESP_NACK");
                reg_expect(REG_STATUS, 32'h4, 32'h4, "STATUS core in reset");
                reg_expect(REG_ID, '1, ID_VALUE, "ID during core reset");
              end
            join
          end else core_reset(lengths[k]);

          // Every port in the first cycle after the reset
          link_up[7] <= 0;
          ref_model::state_change(cycle + 1, cycle + 1, link_up & ~(64'd1 << 7), enable_model);
          sink_rate = 50;
          first_cycle_access();
          wait_cycles(20);
          set_links('1);
          sink_rate = 100;
          reset_done = 1;
        end
      join_none
      wait (reset_done);
      reset_done = 0;
      wait_init();
      reg_expect(REG_CTRL, '1, 32'd0, "CTRL after core reset");
      reg_expect(REG_ENABLE_HI, '1, 32'hFFFF_FFFF, "ENABLE_HI after core reset");
      reg_expect(REG_DECAY, 32'hF, 32'd4, "DECAY after core reset");
      reg_expect(REG_STATUS, 32'h3, 32'h1, "STATUS: CORE_RESET_SEEN set, log empty");
      if (irq !== 1'b1) fail("irq low with CORE_RESET_SEEN set and IRQ_EN");
      reg_write(REG_STATUS, 32'd1);
      repeat (3) @(posedge ring_clk);
      if (irq !== 1'b0) fail("irq high after CORE_RESET_SEEN was cleared with an empty log");
      check_loads(0, 7);
      core_setup(1);
      wait (done);
      wait_drained();
    end
    set_irq_en(0);

    // Moves and refreshes on an emptied table
    phase = "moves after reset";
    core_reset(20);
    wait_cycles(10);
    wait_init();
    core_setup(1);
    reg_write(REG_AGE_PERIOD, 32'd0);

    // Unpinned, so that stepping B ages the pair as A does
    flow_maker::pin_choice = 0;
    moves_through_queue(row);
    refresh_pairs(0, row);
    flow_maker::pin_choice = -1;
  endtask

  // ----------------------------------------------------------------
  // Moves through every place of a bank's command queue
  // ----------------------------------------------------------------

  // Bank 0 is sent one INSERT per LEARN record of the bank and one READ per
  // move, whose REPLACE is logged as a LEARN. The sweep is off, so no REFRESH
  // is sent. Spacer inserts steer that count, so that the five REPLACEs of
  // bank 0 take the five places of its command queue in turn.
  localparam int QUEUE_PLACES = 5;

  task automatic moves_through_queue(output int full_row);
    flow_t placed [$];
    flow_t target;
    flow_t victim;
    flow_t batch [$];
    bit [63:0] target_sig;
    bit [63:0] victim_sig;
    bit [63:0] sig;
    int rows [4];
    int avoid [4];
    int need [4];
    int want [4];
    int attempt;
    int victim_slot;
    int dest;
    int row;
    int slot;
    int moves;
    int bank;
    int wanted;
    int rounds;

    for (int b = 0; b < 4; b++) learns_in_bank[b] = 0;
    moves = 0;
    for (int place = 0; place < QUEUE_PLACES + 2; place++) begin

      // Target with its four rows full
      // Bank 0 moves take dense signatures and bank 1 moves sparse ones, so
      // that the REPLACEs carry signature bits of both values.
      phase = $sformatf("move %0d fill", place);
      attempt = place < QUEUE_PLACES ? 0 : 1;
      do begin
        target = flow_maker::random_flow(flow_maker::rand_range(3));
        target_sig = flow_maker::flow_sig(target);
      end while (attempt == 0 ? $countones(target_sig) < 44 : $countones(target_sig) > 20);
      for (int b = 0; b < 4; b++) begin
        rows[b] = flow_maker::row_in(target, ref_model::default_seed[b]);
        avoid[b] = -1;
        need[b] = SLOTS;
      end
      fill_rows(rows, need, avoid, placed);

      // Bank 1 moves: every later row of the attempt 0 flow full
      if (attempt == 1) begin
        victim = flow_by_sig[table_sig[0][rows[0]][int'(target_sig[2:0]) % SLOTS]];
        want[0] = -1;
        for (int j = 1; j < 4; j++) want[j] = flow_maker::row_in(victim, ref_model::default_seed[j]);
        fill_rows(want, need, rows, placed);
      end

      // Victim of attempt k, slot sig[2:0] + k of bank k
      victim_slot = (int'(target_sig[2:0]) + attempt) % SLOTS;
      victim_sig = table_sig[attempt][rows[attempt]][victim_slot];
      victim = flow_by_sig[victim_sig];
      dest = -1;
      for (int j = 1; j < 4 && dest < 0; j++) begin
        bank = (attempt + j) % 4;
        if (!row_full(bank, flow_maker::row_in(victim, ref_model::default_seed[bank]))) dest = bank;
      end
      if (dest < 0) fail("bench: the victim has no room in a later bank");

      // Spacers aimed at the banks in turn
      phase = $sformatf("move %0d spacers", place);
      rounds = 0;
      while (attempt == 0 && (learns_in_bank[0] + moves + 1) % QUEUE_PLACES != place) begin
        wanted = ((place - learns_in_bank[0] - moves - 1) % QUEUE_PLACES + QUEUE_PLACES) % QUEUE_PLACES;
        batch.delete();
        for (int i = 0; wanted > 0; i++) begin
          bank = (last_learn_bank + 1 + i) % 4;
          do row = $urandom_range(255); while (row == rows[bank]);
          batch.push_back(filler(bank, row, rows));
          if (bank == 0) wanted--;
        end
        learn_placed(batch, 1);
        foreach (batch[i]) placed.push_back(batch[i]);
        rounds++;
        if (rounds > 10) fail("bench: spacers never reached bank 0");
      end

      // Target and its LEARN record
      phase = $sformatf("move %0d", place);
      flow_by_sig[target_sig] = target;
      awaiting[target_sig[31:0]] = target_sig;
      send(target, 0, EXPECT_PENDING, ref_model::rendezvous_port(target_sig, int'(target.group)));
      wait_idle();
      table_used[attempt][rows[attempt]][victim_slot] = 0;
      take_learn(0, sig);
      if (sig != target_sig || place_bank[sig] != attempt || place_row[sig] != rows[attempt] ||
          place_slot[sig] != victim_slot)
        fail($sformatf("move of %h wrote %h to bank %0d row %0d slot %0d, expected bank %0d row %0d slot %0d",
                       target_sig, sig, place_bank[sig], place_row[sig], place_slot[sig], attempt, rows[attempt],
                       victim_slot));
      moves++;
      reg_expect(REG_CNT_MOVE_OK, '1, 32'(moves), "CNT_MOVE_OK after a move with room for the victim");

      // Victim copied to its first later row with room
      row = flow_maker::row_in(victim, ref_model::default_seed[dest]);
      slot = lowest_free(dest, row);
      table_used[dest][row][slot] = 1;
      table_sig[dest][row][slot] = victim_sig;
      place_bank[victim_sig] = dest;
      place_row[victim_sig] = row;
      place_slot[victim_sig] = slot;
      placed.push_back(target);
    end

    // Every flow keeps its port
    phase = "after moves";
    full_row = rows[0];
    shuffle(placed);
    foreach (placed[i]) begin
      send(placed[i], 0, EXPECT_BOUND, PORT_SAME);
      if (source_queue.size() > 64) wait (source_queue.size() < 32);
    end
    wait_idle();
  endtask

  // ----------------------------------------------------------------
  // Refreshes in pairs
  // ----------------------------------------------------------------

  // Two flows of one row are hit back to back every one and a half sweeps.
  // Every hit then finds the sweep has passed since the last refresh, and
  // each pair of hits queues exactly two refreshes, so both flows must stay
  // at AGE_LIMIT = 3. Every other flow of the table ages out meanwhile.
  localparam int PAIR_PERIOD = 6;

  task automatic refresh_pairs(int bank, int row);
    flow_t pair [2];
    int sweep;
    phase = "refresh pairs";
    for (int i = 0; i < 2; i++) pair[i] = flow_by_sig[table_sig[bank][row][i]];
    sweep = 256 * PAIR_PERIOD;
    aging_used = 1;
    reg_write(REG_AGE_LIMIT, 32'd3);
    reg_write(REG_AGE_PERIOD, 32'(PAIR_PERIOD));
    for (int round = 0; round < 5; round++) begin
      foreach (pair[i]) send(pair[i], 0, EXPECT_BOUND, PORT_SAME);
      wait_drained();
      if (round < 4) wait_cycles(sweep * 3 / 2);
    end
    reg_write(REG_AGE_PERIOD, 32'd0);
    reg_write(REG_AGE_LIMIT, 32'd100);
  endtask

  // ----------------------------------------------------------------
  // ring_reset
  // ----------------------------------------------------------------

  task automatic ring_reset(int cycles, bit probe);
    log_exact = 0;
    irq_en_settling = 1;
    @(negedge ring_clk);
    ring_rst_n <= 0;
    irq_en_model = 0;
    // Synchronizer, registered reset and output flop: five cycles before the outputs must be low
    repeat (5) @(posedge ring_clk);
    if (cycles > 5) begin
      ring_quiet = 1;
      if (probe) begin
        ring_put(frame(OP_READ, RING_ID, REG_ID, 32'd0), 0);
        ring_put(frame(OP_READ, RING_ID, REG_CTRL, 32'd0), 0);
      end
      repeat (cycles - 9) @(negedge ring_clk);
    end
    @(negedge ring_clk);
    ring_rst_n <= 1;
    @(posedge ring_clk);
    ring_quiet = 0;
    irq_en_settling = 0;
    if (!probe) repeat (4) @(posedge ring_clk);
  endtask

  task automatic run_ring_reset();
    bit done;
    bit [1:0] op;
    bit [31:0] data;
    int n;
    core_setup(1);
    learn_flows(100, 1);
    done = 0;
    fork
      begin
        traffic(short_run ? 400 : 2500, 30);
        wait_drained();
        done = 1;
      end
      begin
        phase = "ring reset of 1 cycle";
        set_irq_en(1);
        ring_reset(1, 0);
        reg_expect(REG_IRQ_EN, '1, 32'd0, "IRQ_EN after a one-cycle ring reset");
        reg_expect(REG_CTRL, '1, 32'd1, "CTRL after a ring reset");
        phase = "ring reset of 30 cycles";
        set_irq_en(1);
        ring_reset(30, 1);

        // Access in the first ring cycle after the reset
        ring_take();
        ring_put(frame(OP_READ, RING_ID, REG_ID, 32'd0), 0);
        n = 0;
        while (n < 40 && ring_responses.size() == 0) begin
          @(posedge ring_clk);
          n++;
        end
        if (ring_responses.size() > 0) begin
          ring_wait_response(REG_ID, op, data);
          if (op != OP_OK || data != ID_VALUE)
            fail($sformatf("ID read just after ring reset answered op %0d data %h", op, data));
          $display("NOTE %s: access in the first ring cycle after ring reset answered", test_name);
        end else $display("NOTE %s: access in the first ring cycle after ring reset ignored", test_name);
        ring_give();
        reg_expect(REG_IRQ_EN, '1, 32'd0, "IRQ_EN after ring reset");
        reg_expect(REG_STATUS, 32'h5, 32'h0, "STATUS after ring reset");
        reg_expect(REG_CTRL, '1, 32'd1, "CTRL after a ring reset");
        reg_expect(REG_ID, '1, ID_VALUE, "ID");
      end
    join
  endtask

  // ----------------------------------------------------------------
  // ring_log
  // ----------------------------------------------------------------

  int log_drop_model;

  task automatic read_record(output bit [63:0] record);
    bit [31:0] low;
    bit [31:0] high;
    reg_read(REG_LOG_LO, low);
    reg_read(REG_LOG_HI, high);
    record = {high, low};
    log_taken++;
  endtask

  // A LEARN record names a learned flow, its port and its row in the bank
  task automatic check_learn_record(bit [63:0] record, ref bit [63:0] seen [$]);
    bit found;
    bit [63:0] sig;
    int bank;
    if (record[63:60] != 4'd1) fail($sformatf("record %h: type %0d, expected LEARN", record, record[63:60]));
    if (record[40:32] != 0) fail($sformatf("record %h: old_port and bits 34:32 of a LEARN record not 0", record));
    found = 0;
    foreach (ref_model::flow_last[s])
      if (s[31:0] == record[31:0] && ref_model::flow_state[s] == FLOW_LEARNED) begin
        found = 1;
        sig = s;
      end
    if (!found) fail($sformatf("LEARN record %h names no learned flow", record));
    foreach (seen[i]) if (seen[i] == sig) fail($sformatf("LEARN record %h seen twice", record));
    seen.push_back(sig);
    if (record[46:41] != ref_model::flow_last[sig])
      fail($sformatf("LEARN record %h: port %0d, decided port %0d", record, record[46:41], ref_model::flow_last[sig]));
    bank = int'(record[59:58]);
    if (record[57:50] != bank_row[sig][8*bank +: 8])
      fail($sformatf("LEARN record %h: row %h in bank %0d, index hash gives %h", record, record[57:50], bank,
                     bank_row[sig][8*bank +: 8]));
  endtask

  bit [31:0] bank_row [bit [63:0]];

  task automatic learn_logged(int count, ref flow_t made [$]);
    flow_t f;
    bit [298:0] key;
    bit [63:0] sig;
    for (int i = 0; i < count; i++) begin
      f = flow_maker::random_flow($urandom_range(3));
      key = fold_key(f);
      sig = ref_model::sig_of_key(key);
      for (int b = 0; b < 4; b++)
        bank_row[sig][8*b +: 8] = ref_model::base_of_key(key) ^ ref_model::bank_hash(ref_model::default_seed[b], sig);
      made.push_back(f);
      send(f, 4, EXPECT_LEARNED);
    end
    wait_drained();
  endtask

  task automatic wait_records(int count);
    bit [31:0] data;
    int n;
    n = 0;
    do begin
      reg_read(REG_STATUS, data);
      n++;
      if (n > 100) fail($sformatf("log holds %0d records, expected %0d", data[10:4], count));
    end while (int'(data[10:4]) < count);
    if (int'(data[10:4]) != count) fail($sformatf("log holds %0d records, expected %0d", data[10:4], count));
    if (data[31:11] != 0 || data[3:1] != {1'b0, 1'b0, count != 0})
      fail($sformatf("STATUS %h with %0d records in the log", data, count));
  endtask

  // All ones, a pattern, then the value to leave behind, each read back under the field's mask
  task automatic read_write(bit [10:0] address, bit [31:0] mask, bit [31:0] leave);
    bit [31:0] pattern;
    pattern = $urandom;
    reg_write(address, 32'hFFFF_FFFF);
    reg_expect(address, '1, mask, $sformatf("register %h after writing all ones", address));
    reg_write(address, pattern);
    reg_expect(address, '1, pattern & mask, $sformatf("register %h after writing %h", address, pattern));
    reg_write(address, leave);
    reg_expect(address, '1, leave, $sformatf("register %h restored", address));
  endtask

  // ----------------------------------------------------------------
  // Event log pointers across resets
  // ----------------------------------------------------------------

  // Records made and read before each reset, so that both pointers stand
  // away from 0 on an empty log whose next slot holds a record already read
  localparam int SKEW_RECORDS = 3;

  // Reads go out every 5 ring cycles, so five start offsets put one read in
  // every ring cycle after the reset
  localparam int SKEW_OFFSETS = 5;

  // Ring cycles of reads after the reset starts, past the end of the clear
  localparam int SKEW_READS_AFTER = 16;

  // Crossing that tb/flb_log_skew.sv holds late, and whether that model is bound
  int log_skew;
  bit log_skew_bound = 0;

  task automatic log_at_pointer(int count);
    flow_t made [$];
    bit [63:0] seen [$];
    bit [63:0] record;
    learn_logged(count, made);
    wait_records(count);
    for (int i = 0; i < count; i++) begin
      read_record(record);
      check_learn_record(record, seen);
    end
  endtask

  // The log was empty before the reset, which empties it, and nothing is
  // learned meanwhile
  task automatic empty_log_read(bit [10:0] address, longint start);
    bit [1:0] op;
    bit [31:0] data;
    string name;
    name = address == REG_STATUS ? "STATUS" : address == REG_LOG_LO ? "LOG_LO" : "LOG_HI";
    ring_put(frame(OP_READ, RING_ID, address, $urandom), 0);
    ring_wait_response(address, op, data);
    if (op != OP_OK)
      fail($sformatf("%s read sent %0d ring cycles after the reset began answered op %0d", name,
                     ring_put_at - start, op));
    if (address == REG_STATUS && (data[10:4] != 0 || data[1]))
      fail($sformatf("STATUS %h read sent %0d ring cycles after the reset began: %0d records in a log that was empty",
                     data, ring_put_at - start, data[10:4]));
    if (address != REG_STATUS && data != 0)
      fail($sformatf("%s reads %h, sent %0d ring cycles after the reset began on an empty log", name, data,
                     ring_put_at - start));
  endtask

  // STATUS, LOG_LO and LOG_HI in turn, from before a core reset to past the end of its clear
  task automatic reads_across_core_reset(int skew, int offset, int length);
    bit [10:0] address [3];
    longint start;
    bit done;
    address = '{REG_STATUS, REG_LOG_LO, REG_LOG_HI};
    start = ring_cycle + offset;
    done = 0;
    log_skew = skew;
    fork
      begin
        ring_take();
        for (int n = 0; !done; n++) empty_log_read(address[n % 3], start);
        ring_give();
      end
      begin
        repeat (offset) @(posedge ring_clk);
        core_reset(length);
        repeat (SKEW_READS_AFTER) @(posedge ring_clk);
        done = 1;
      end
    join
    wait_init();
    log_skew = SKEW_NONE;
    core_setup(1);
  endtask

  // The ring side answers nothing in its own reset, so the reads follow it
  task automatic reads_after_ring_reset(int skew, int length);
    bit [10:0] address [3];
    longint start;
    address = '{REG_STATUS, REG_LOG_LO, REG_LOG_HI};
    start = ring_cycle;
    log_skew = skew;
    ring_reset(length, 0);
    ring_take();
    for (int n = 0; n < 6; n++) empty_log_read(address[n % 3], start);
    ring_give();
    log_skew = SKEW_NONE;
  endtask

  // Core resets of 1 and 2 edges start 8 to 13 clk edges after a core read's
  // frame is driven. Those from 9 to 12 reach the core logic while the read
  // waits in the bridge unanswered, and the span leaves an edge either side
  // for the phase of the two clocks.
  localparam int OPEN_READ_FIRST = 8;
  localparam int OPEN_READ_LAST  = 13;

  int open_read_nacks;
  int open_read_answers;

  // The AGE_LIMIT read before each reset leaves 100 as the last read data,
  // which no answer to ENABLE_LO (all ones) can carry
  task automatic open_read_reset(int edges, int length);
    bit [1:0] op;
    bit [31:0] data;
    reg_expect(REG_AGE_LIMIT, '1, 32'(AGE_LIMIT_RESET), "AGE_LIMIT before an open core read");
    ring_take();
    fork
      ring_put(frame(OP_READ, RING_ID, REG_ENABLE_LO, $urandom), 0);
      begin
        @(negedge ring_clk);
        repeat (edges) @(negedge clk);
        core_reset(length);
      end
    join
    ring_wait_response(REG_ENABLE_LO, op, data);
    ring_give();
    if (op == OP_OK && data != 32'hFFFF_FFFF)
      fail($sformatf("ENABLE_LO read, core reset of %0d cycles %0d edges after its frame: RESP_OK with %h%s, expected RESP_NACK",
                     length, edges, data, data == 32'(AGE_LIMIT_RESET) ? " (the AGE_LIMIT read before it)" : ""));
    if (op == OP_NACK) open_read_nacks++;
    else open_read_answers++;
  endtask

  task automatic open_reads_across_core_reset();
    open_read_nacks = 0;
    open_read_answers = 0;
    log_skew = SKEW_CORE_REQUEST;
    for (int length = 1; length <= 2; length++)
      for (int edges = OPEN_READ_FIRST; edges <= OPEN_READ_LAST; edges++) open_read_reset(edges, length);
    log_skew = SKEW_NONE;
    $display("NOTE %s: core reads met by a core reset: %0d RESP_NACK, %0d RESP_OK with the value before the reset",
             test_name, open_read_nacks, open_read_answers);
    wait_init();
    core_setup(1);
  endtask

  // Each crossing of the two clear handshakes is held a cycle late in turn
  task automatic log_skew_resets();
    if (log_skew_bound) $display("NOTE %s: event log skew model bound", test_name);
    else $display("NOTE %s: event log skew model absent, resets without skew", test_name);
    phase = "core reset, clear request late";
    for (int offset = 0; offset < SKEW_OFFSETS; offset++) begin
      log_at_pointer(SKEW_RECORDS);
      reads_across_core_reset(SKEW_CORE_REQUEST, offset, 1 + offset % 3);
    end
    phase = "core reset, open core read";
    open_reads_across_core_reset();
    phase = "core reset, write pointer late";
    log_at_pointer(SKEW_RECORDS);
    reads_across_core_reset(SKEW_WRITE_POINTER, 2, 2);
    phase = "ring reset, clear request late";
    log_at_pointer(SKEW_RECORDS);
    reads_after_ring_reset(SKEW_RING_REQUEST, 1);
    phase = "ring reset, read pointer late";
    log_at_pointer(SKEW_RECORDS);
    reads_after_ring_reset(SKEW_READ_POINTER, 3);
    log_at_pointer(SKEW_RECORDS);
    reg_write(REG_STATUS, 32'd1);
  endtask

  task automatic run_ring_log();
    bit [31:0] data;
    bit [1:0] op;
    bit [1:0] op2;
    bit [31:0] data2;
    bit [63:0] record;
    bit [63:0] seen [$];
    flow_t made [$];
    flow_t f;

    // Ring-side registers
    phase = "ring registers";
    reg_expect(REG_ID, '1, ID_VALUE, "ID");
    reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS CORE_RESET_SEEN after power-on");
    reg_expect(REG_IRQ_EN, '1, 32'd0, "IRQ_EN");
    if (irq !== 1'b0) fail("irq high with IRQ_EN clear");
    set_irq_en(1);
    if (irq !== 1'b1) fail("irq low with IRQ_EN and CORE_RESET_SEEN");
    reg_write(REG_STATUS, 32'hFFFF_FFFE);
    reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS after writing 0 to bit 0");
    reg_write(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h7F7, 32'h0, "STATUS after W1C");
    repeat (3) @(posedge ring_clk);
    if (irq !== 1'b0) fail("irq high after W1C with an empty log");

    // Core-side reset values
    phase = "core registers";
    wait_init();
    reg_expect(REG_CTRL, '1, 32'd0, "CTRL");
    reg_expect(REG_ENABLE_LO, '1, 32'hFFFF_FFFF, "ENABLE_LO");
    reg_expect(REG_ENABLE_HI, '1, 32'hFFFF_FFFF, "ENABLE_HI");
    reg_expect(REG_AGE_LIMIT, 32'h7F, 32'd100, "AGE_LIMIT");
    reg_expect(REG_AGE_PERIOD, 32'hFFFF, 32'd64, "AGE_PERIOD");
    reg_expect(REG_RSEED, '1, RSEED_RESET, "RSEED");
    for (int b = 0; b < 4; b++) begin
      reg_expect(REG_SEED_LO + 11'(2*b), '1, ref_model::default_seed[b][31:0], $sformatf("SEED_LO(%0d)", b));
      reg_expect(REG_SEED_LO + 11'(2*b + 1), '1, ref_model::default_seed[b][63:32], $sformatf("SEED_HI(%0d)", b));
    end
    reg_expect(REG_WEIGHT + 11'd63, 32'hFF, 32'd1, "WEIGHT(63)");
    reg_expect(REG_DECAY, 32'hF, 32'd4, "DECAY");
    reg_expect(REG_LOAD + 11'd0, '1, 32'd0, "LOAD(0)");
    for (int a = 0; a < 9; a++) reg_expect(REG_CNT_LEARNED + 11'(a), '1, 32'd0, $sformatf("counter %h", REG_CNT_LEARNED + a));

    // Read-write fields, unlisted bits read 0
    reg_write(REG_AGE_LIMIT, 32'd77);
    reg_expect(REG_AGE_LIMIT, 32'h7F, 32'd77, "AGE_LIMIT written");
    read_write(REG_IRQ_EN, 32'h1, 32'd1);
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, '1, 32'd0, "CTRL after writing 0 to RUN");
    read_write(REG_ENABLE_LO, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    read_write(REG_ENABLE_HI, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    read_write(REG_AGE_LIMIT, 32'h7F, 32'd100);
    read_write(REG_AGE_PERIOD, 32'hFFFF, 32'd64);
    read_write(REG_RSEED, 32'hFFFF_FFFF, RSEED_RESET);
    for (int b = 0; b < 4; b++) begin
      read_write(REG_SEED_LO + 11'(2*b), 32'hFFFF_FFFF, ref_model::default_seed[b][31:0]);
      read_write(REG_SEED_LO + 11'(2*b + 1), 32'hFFFF_FFFF, ref_model::default_seed[b][63:32]);
    end
    read_write(REG_WEIGHT, 32'hFF, 32'd1);
    read_write(REG_WEIGHT + 11'd42, 32'hFF, 32'd1);
    read_write(REG_WEIGHT + 11'd63, 32'hFF, 32'd1);
    read_write(REG_DECAY, 32'hF, 32'd4);
    reg_expect(11'h0F0, '1, 32'd0, "unmapped ring-side address");
    reg_write(11'h0F0, 32'h1234_5678);
    reg_expect(11'h0F0, '1, 32'd0, "unmapped address after a write");
    reg_expect(11'h7FF, '1, 32'd0, "unmapped core-side address");
    reg_write(11'h7FF, 32'hCAFE_F00D);
    reg_expect(11'h7FF, '1, 32'd0, "unmapped core-side address after a write");

    // Frames for other stations pass, a request between them is answered
    phase = "forwarding";
    ring_take();
    ring_put(frame(OP_READ, RING_ID + 3'd1, 11'h000, 32'h1111_1111), 1);
    ring_put(frame(OP_WRITE, RING_ID - 3'd1, 11'h100, 32'h2222_2222), 1);
    ring_put(frame(OP_READ, RING_ID, REG_ID, 32'd0), 0);
    ring_put(frame(OP_OK, RING_ID + 3'd2, 11'h101, 32'h3333_3333), 1);
    ring_put(frame(OP_NACK, RING_ID + 3'd3, 11'h7FF, 32'h4444_4444), 1);
    ring_wait_response(REG_ID, op, data);
    if (op != OP_OK || data != ID_VALUE) fail($sformatf("ID read among forwarded frames: op %0d data %h", op, data));

    // Second request while a core access is open
    ring_put(frame(OP_READ, RING_ID, REG_CTRL, 32'd0), 0);
    ring_put(frame(OP_READ, RING_ID, REG_AGE_LIMIT, 32'd0), 0);
    ring_wait_response(REG_CTRL, op, data);
    ring_wait_response(REG_AGE_LIMIT, op2, data2);
    ring_give();
    if (op != OP_OK || data != 0) fail($sformatf("CTRL read answered op %0d data %h", op, data));
    if (op2 != OP_NACK) fail($sformatf("request behind an open core access answered op %0d, expected RESP_NACK", op2));

    // Reads with a data field
    phase = "read data field";
    ring_take();
    ring_put(frame(OP_READ, RING_ID, REG_AGE_LIMIT, 32'h5A5A_5A2A), 0);
    ring_wait_response(REG_AGE_LIMIT, op, data);
    ring_put(frame(OP_READ, RING_ID, REG_RSEED, 32'h0123_4567), 0);
    ring_wait_response(REG_RSEED, op2, data2);
    ring_give();
    if (op != OP_OK || data != 32'd100) fail($sformatf("AGE_LIMIT read with data answered op %0d data %h", op, data));
    if (op2 != OP_OK || data2 != RSEED_RESET) fail($sformatf("RSEED read with data answered op %0d data %h", op2, data2));
    reg_expect(REG_AGE_LIMIT, 32'h7F, 32'd100, "AGE_LIMIT after a read with a data field");
    reg_expect(REG_RSEED, '1, RSEED_RESET, "RSEED after a read with a data field");

    // LEARN records
    phase = "learn records";
    core_setup(1);
    learn_logged(10, made);
    wait_records(10);
    reg_expect(REG_STATUS, 32'h2, 32'h2, "STATUS log not empty");
    if (irq !== 1'b1) fail("irq low with records in the log");
    for (int i = 0; i < 10; i++) begin
      read_record(record);
      check_learn_record(record, seen);
    end
    reg_expect(REG_STATUS, 32'h7F2, 32'h0, "STATUS after the log was read");
    repeat (3) @(posedge ring_clk);
    if (irq !== 1'b0) fail("irq high after the log was read empty");
    reg_expect(REG_LOG_LO, '1, 32'd0, "LOG_LO of an empty log");

    // Log full
    phase = "log full";
    learn_logged(80, made);
    wait_cycles(100);
    wait_records(64);
    reg_expect(REG_CNT_LOG_DROP, '1, 32'd16, "CNT_LOG_DROP with 80 records into 64");
    log_drop_model = 16;
    seen.delete();
    for (int i = 0; i < 64; i++) begin
      read_record(record);
      check_learn_record(record, seen);
    end
    wait_records(0);

    // Records arriving around the last read
    phase = "R1 last read";
    for (int delay = 0; delay < 60; delay += 4) begin
      made.delete();
      seen.delete();
      learn_logged(2, made);
      wait_records(2);
      read_record(record);
      check_learn_record(record, seen);
      reg_read(REG_LOG_LO, data);
      f = flow_maker::random_flow($urandom_range(3));
      fork
        reg_read(REG_LOG_HI, data2);
        begin
          bit [298:0] key;
          bit [63:0] sig;
          wait_cycles(delay);
          key = fold_key(f);
          sig = ref_model::sig_of_key(key);
          for (int b = 0; b < 4; b++)
            bank_row[sig][8*b +: 8] = ref_model::base_of_key(key) ^ ref_model::bank_hash(ref_model::default_seed[b], sig);
          send(f, 0, EXPECT_LEARNED);
          wait_drained();
        end
      join
      check_learn_record({data2, data}, seen);
      wait_records_min(1);
      repeat (3) @(posedge ring_clk);
      if (irq !== 1'b1) fail($sformatf("irq low with a record written %0d cycles after the last read began", delay));
      wait_records(1);
      read_record(record);
      check_learn_record(record, seen);
      repeat (3) @(posedge ring_clk);
      if (irq !== 1'b0) fail("irq high after the log was read empty");
    end
    reg_expect(REG_CNT_LOG_DROP, '1, 32'(log_drop_model), "CNT_LOG_DROP after the race");

    // Core reset against an open core access
    phase = "C5 open access";
    for (int delay = 0; delay < 30; delay += 3) begin
      fork
        begin
          ring_access(0, REG_CSTATUS, 32'd0, op, data);
          if (op == OP_NACK) $display("NOTE %s: core reset %0d ns after the request: RESP_NACK", test_name, delay);
        end
        begin
          #(delay * 1.0);
          core_reset(300);
        end
      join
      wait_init();
      reg_write(REG_STATUS, 32'd1);
    end
    wait_records(0);
    core_setup(1);
    log_skew_resets();
    traffic(50, 100);
    wait_drained();
  endtask

  // ----------------------------------------------------------------
  // table_race
  // ----------------------------------------------------------------

  task automatic run_table_race();
    flow_t row_flows [$];
    flow_t probes [$];
    flow_t f;
    flow_t g;
    flow_t u;
    flow_t c3_first;
    flow_t c3_second;
    bit [63:0] links;
    bit [31:0] data;
    int rows [5];
    for (int i = 0; i < 5; i++) rows[i] = (37 * i + $urandom_range(30)) % 256;
    wait_init();
    set_equal_seeds();
    core_setup(1);

    // C3: the group is part of the key
    phase = "C3";
    // Both kept clear of the rows that the later cases fill
    do begin
      f = flow_maker::random_flow(0);
      g = f;
      g.group = 2'd3;
    end while (flow_maker::row_of(f) < 200 || flow_maker::row_of(g) < 200);
    send(f, 0, EXPECT_LEARNED);
    c3_first = f;
    c3_second = g;
    send(g, 0, EXPECT_LEARNED);
    send(f, 0, EXPECT_HIT);
    send(g, 0, EXPECT_HIT);
    wait_drained();

    // R3: two inserts meeting on a row with two free slots, then one
    phase = "R3 inserts";
    for (int c = 0; c < 2; c++) begin
      row_flows.delete();
      for (int i = 0; i < 4 * SLOTS - 2 + c; i++) begin
        f = flow_maker::flow_in_row(rows[c], 1);
        row_flows.push_back(f);
        send(f, 6, EXPECT_LEARNED);
      end
      wait_drained();
      f = flow_maker::flow_in_row(rows[c], 1);
      g = flow_maker::flow_in_row(rows[c], 1);
      send(f, 20, EXPECT_LEARNED);
      send(g, 0, c == 0 ? EXPECT_LEARNED : EXPECT_NO_LEARN);
      row_flows.push_back(f);
      if (c == 0) row_flows.push_back(g);
      send(flow_maker::flow_in_row(rows[c], 1), 0, EXPECT_NO_LEARN);
      wait_drained();
      revisit(row_flows, EXPECT_HIT);
      revisit(row_flows, EXPECT_HIT);
    end

    // R2: lookups of the row around an insert of a new flow
    phase = "R2 insert";
    row_flows.delete();
    for (int i = 0; i < 8; i++) begin
      f = flow_maker::flow_in_row(rows[2], 2);
      row_flows.push_back(f);
      send(f, 6, EXPECT_LEARNED);
    end
    wait_drained();
    for (int d = 0; d < 20; d++) begin
      f = flow_maker::flow_in_row(rows[2], 2);
      send(f, 30, EXPECT_LEARNED);
      send(row_flows[d % 8], d, EXPECT_HIT);
      send(f, d / 2, EXPECT_HIT);
      send(row_flows[(d + 3) % 8], 0, EXPECT_HIT);
      row_flows.push_back(f);
    end
    wait_drained();
    revisit(row_flows, EXPECT_HIT);

    // R2: lookups around a refresh of the row
    phase = "R2 refresh";
    // The refresh passes a row every 256 cycles at AGE_PERIOD = 1, so a gap of 44 moves each
    // probe as far along the sweep as a gap of 300 would
    reg_write(REG_AGE_PERIOD, 32'd1);
    wait_cycles(700);
    for (int d = 0; d < 20; d++) begin
      send(row_flows[d], 44, EXPECT_HIT);
      send(row_flows[d + 1], d, EXPECT_HIT);
      send(row_flows[d], 0, EXPECT_HIT);
    end
    wait_drained();
    reg_write(REG_AGE_PERIOD, 32'd64);

    // R2, R3: lookups and a rebind around a move search on a full row
    phase = "R2 R3 move";
    row_flows.delete();
    for (int i = 0; i < 4 * SLOTS; i++) begin
      f = flow_maker::flow_in_row(rows[3], 3);
      row_flows.push_back(f);
      send(f, 6, EXPECT_LEARNED);
    end
    wait_drained();
    links = '1;
    for (int d = 0; d < 16; d++) begin
      send(flow_maker::flow_in_row(rows[3], 3), 200, EXPECT_NO_LEARN);
      send(row_flows[(2*d) % (4 * SLOTS)], d, EXPECT_HIT);
      send(row_flows[(2*d + 1) % (4 * SLOTS)], 0, EXPECT_HIT);
      send(row_flows[(2*d + 5) % (4 * SLOTS)], 2, EXPECT_HIT);
      if (d % 4 == 3) begin
        wait_drained();
        links[48 + $urandom_range(15)] = 0;
        fork
          begin
            wait_cycles(d);
            set_links(links);
          end
          begin
            send(flow_maker::flow_in_row(rows[3], 3), 0, EXPECT_NO_LEARN);
            for (int k = 0; k < 4 * SLOTS; k += 3) send(row_flows[k], 0, EXPECT_HIT);
            wait_drained();
          end
        join
      end
    end
    wait_drained();
    revisit(row_flows, EXPECT_HIT);
    links = '1;
    set_links(links);
    revisit(row_flows, EXPECT_HIT);

    // C1: a hash-decided flow learned on its rendezvous port once a slot ages out
    phase = "C1 aging";
    flow_maker::pin_choice = 0;
    row_flows.delete();
    for (int i = 0; i < 4 * SLOTS; i++) begin
      f = flow_maker::flow_in_row(rows[4], 0);
      row_flows.push_back(f);
      send(f, 6, EXPECT_LEARNED);
    end
    $display("NOTE %s: C1 row %0d, tags from %h, C3 rows %0d %0d", test_name, rows[4], next_tag - 16'(4 * SLOTS),
             flow_maker::row_of(c3_first), flow_maker::row_of(c3_second));
    wait_drained();
    u = flow_maker::flow_in_row(rows[4], 0);
    send(u, 0, EXPECT_NO_LEARN);
    wait_drained();
    probes = row_flows;
    void'(probes.pop_front());
    aging_used = 1;
    reg_write(REG_AGE_LIMIT, 32'd3);
    reg_write(REG_AGE_PERIOD, 32'd1);
    for (int round = 0; round < 40 && ref_model::flow_state[flow_maker::flow_sig(u)] != FLOW_LEARNED; round++) begin
      foreach (probes[i]) send(probes[i], 0, EXPECT_HIT);
      send(u, 0, EXPECT_ANY);
      wait_drained();
      wait_cycles(60);
    end
    flow_maker::pin_choice = -1;
    if (ref_model::flow_state[flow_maker::flow_sig(u)] != FLOW_LEARNED)
      fail("hash-decided flow not learned after a slot of its row aged out");
    reg_read(REG_CNT_AGED, data);
    $display("FIGURE aged %0d", data);
    if (data == 0) fail("CNT_AGED is 0 after a slot aged out");
    reg_write(REG_AGE_PERIOD, 32'd0);
    print_counters();
  endtask

  // ----------------------------------------------------------------
  // table_move
  // ----------------------------------------------------------------

  // One move search with a contender for the last slot of the victim's destination row
  task automatic move_race(int contender_gap, ref flow_t placed [$], ref flow_t hashed [$], ref int moves);
    flow_t racers [$];
    flow_t target;
    flow_t victim;
    flow_t contender;
    bit [63:0] target_sig;
    bit [63:0] victim_sig;
    bit [63:0] contender_sig;
    bit [63:0] sig;
    bit [31:0] data;
    bit [31:0] decision;
    int rows [4];
    int contender_rows [4];
    int avoid [4];
    int want [4];
    int need [4];
    int victim_slot;
    int dest;
    int dest_row;
    int fallback;
    int bank;
    int target_port;
    bit [15:0] contender_tag;
    int row;
    int slot;
    bit [31:0] move_ok;
    bit [31:0] move_fail;

    // Four rows of one new flow filled with flows that name them
    phase = "fill";
    target = flow_maker::random_flow(1);
    target_sig = flow_maker::flow_sig(target);
    for (int b = 0; b < 4; b++) begin
      rows[b] = flow_maker::row_in(target, ref_model::default_seed[b]);
      avoid[b] = -1;
    end
    for (int b = 0; b < 4; b++) need[b] = SLOTS;
    fill_rows(rows, need, avoid, placed);

    // The first attempt reads bank 0; its victim is copied to the first later bank with room
    victim_slot = int'(target_sig[2:0]) % SLOTS;
    victim_sig = table_sig[0][rows[0]][victim_slot];
    victim = flow_by_sig[victim_sig];
    dest = -1;
    fallback = -1;
    for (int j = 1; j < 4; j++) begin
      avoid[j] = flow_maker::row_in(victim, ref_model::default_seed[j]);
      if (!row_full(j, avoid[j])) begin
        if (dest < 0) dest = j;
        else if (fallback < 0) fallback = j;
      end
    end
    if (fallback < 0) fail("bench: the victim has room in fewer than two other banks");
    dest_row = avoid[dest];

    // Counterexample 1: one free slot left in the victim's destination row, and a contender
    // whose other three rows are full. Both are filled in one pass, so fillers of the other
    // banks keep clear of the destination row.
    phase = "contender rows";
    contender = flow_maker::flow_at(dest, dest_row, $urandom_range(3));
    contender_sig = flow_maker::flow_sig(contender);
    for (int b = 0; b < 4; b++) begin
      contender_rows[b] = flow_maker::row_in(contender, ref_model::default_seed[b]);
      want[b] = b == dest ? dest_row : contender_rows[b];
      need[b] = b == dest ? SLOTS - 1 : SLOTS;
    end
    avoid[dest] = dest_row;
    fill_rows(want, need, avoid, placed);
    if ($countones(table_used[dest][dest_row]) != SLOTS - 1) fail("bench: the contended row filled up");
    $display("NOTE %s: %0d flows fill rows %0d %0d %0d %0d; victim slot %0d goes to bank %0d row %0d, else bank %0d",
             test_name, placed.size(), rows[0], rows[1], rows[2], rows[3], victim_slot, dest, dest_row, fallback);

    // learn_pending, a tracker hit, the contender and new flows of the same row
    phase = "move";
    for (int i = 0; i < 6; i++) racers.push_back(flow_maker::flow_at(dest, dest_row, $urandom_range(3)));
    target_port = ref_model::rendezvous_port(target_sig, 1);
    flow_by_sig[target_sig] = target;
    awaiting[target_sig[31:0]] = target_sig;
    flow_by_sig[contender_sig] = contender;
    awaiting[contender_sig[31:0]] = contender_sig;
    send(target, 0, EXPECT_PENDING, target_port);
    send(target, 3, EXPECT_BOUND, target_port);
    send(contender, contender_gap);
    contender_tag = last_tag;
    foreach (racers[i]) send_learn(racers[i], 1, PORT_ANY);
    wait_idle();
    decision = decision_of[contender_tag];
    $display("NOTE %s: counterexample 1: contender sent %0d cycles behind the target, decided %s", test_name,
             contender_gap, ref_model::kind_name(decision));
    if (!decision[DEC_LEARNED] && !decision[DEC_PENDING]) awaiting.delete(contender_sig[31:0]);

    // The victim's old slot now holds the new flow
    table_used[0][rows[0]][victim_slot] = 0;
    reg_read(REG_STATUS, data);
    for (int i = 0; i < int'(data[10:4]); i++)
      take_learn(0, sig, decision[DEC_PENDING] ? contender_sig : '0, decision[DEC_NOT_LEARNED] ? contender_sig : '0);
    if (decision[DEC_PENDING] && awaiting.exists(contender_sig[31:0])) awaiting.delete(contender_sig[31:0]);
    if (awaiting.size() != 0) fail($sformatf("%0d LEARN records missing after the move", awaiting.size()));
    if (place_bank[target_sig] != 0 || place_row[target_sig] != rows[0] || place_slot[target_sig] != victim_slot)
      fail($sformatf("move wrote bank %0d row %0d slot %0d, expected bank 0 row %0d slot %0d", place_bank[target_sig],
                     place_row[target_sig], place_slot[target_sig], rows[0], victim_slot));
    if (decision[DEC_LEARNED] && !(place_bank[contender_sig] == dest && place_row[contender_sig] == dest_row))
      fail("contender learned outside the only row with room");

    // The COPY is not logged: it took the last slot of its row unless a new flow was placed there first
    bank = row_full(dest, dest_row) ? fallback : dest;
    row = flow_maker::row_in(victim, ref_model::default_seed[bank]);
    slot = lowest_free(bank, row);
    if (slot < 0) fail("bench: no room left for the victim's copy");
    table_used[bank][row][slot] = 1;
    table_sig[bank][row][slot] = victim_sig;
    place_bank[victim_sig] = bank;
    place_row[victim_sig] = row;
    place_slot[victim_sig] = slot;

    // The target's move succeeded; a contender decided learn_pending started one more search
    moves += decision[DEC_PENDING] ? 2 : 1;
    reg_read(REG_CNT_MOVE_OK, move_ok);
    reg_read(REG_CNT_MOVE_FAIL, move_fail);
    if (move_ok + move_fail != 32'(moves) || (!decision[DEC_PENDING] && move_fail != 0))
      fail($sformatf("CNT_MOVE_OK %0d and CNT_MOVE_FAIL %0d after %0d searches, all of the targets moved", move_ok,
                     move_fail, moves));
    placed.push_back(target);
    foreach (racers[i]) placed.push_back(racers[i]);
    if (decision[DEC_LEARNED]) placed.push_back(contender);
    else hashed.push_back(contender);
  endtask

  // One move search whose victim is looked up back to back, from the cycle after the target until
  // CSTATUS[1] reads the search finished. Its lookups meet the READ, the victim entry's allocation
  // and the REPLACE, and each must hit on the victim's own port. The victim is chosen off its
  // rendezvous port, so that a decision taken from the wrong source shows as a port.
  task automatic victim_stream(int offset, ref flow_t placed [$]);
    flow_t target;
    flow_t victim;
    bit [63:0] target_sig;
    bit [63:0] victim_sig;
    bit [63:0] sig;
    bit [31:0] data;
    bit [15:0] target_tag;
    bit [15:0] first_tag;
    bit searching;
    int rows [4];
    int avoid [4];
    int need [4];
    int full_row;
    int victim_slot;
    int victim_port;
    int victim_rendezvous;
    int dest;
    int row;
    int slot;
    int sent;
    int polls;
    longint at;

    // Target on a bank 0 row that the races left full
    phase = "victim stream fill";
    full_row = -1;
    for (int r = 0; r < 256 && full_row < 0; r++) if (row_full(0, r)) full_row = r;
    if (full_row < 0) fail("bench: no full row in bank 0");
    do begin
      target = flow_maker::flow_at(0, full_row, flow_maker::rand_range(3));
      target_sig = flow_maker::flow_sig(target);
      victim_slot = int'(target_sig[2:0]) % SLOTS;
      victim_sig = table_sig[0][full_row][victim_slot];
      victim = flow_by_sig[victim_sig];
      victim_port = int'(ref_model::flow_last[victim_sig]);
      victim_rendezvous = ref_model::rendezvous_port(victim_sig, int'(victim.group));
    end while (victim_rendezvous == victim_port || flow_by_sig.exists(target_sig) ||
               ref_model::filter_maybe(target_sig, cycle));

    // Other three rows of the target, clear of the victim's rows
    for (int b = 0; b < 4; b++) begin
      rows[b] = flow_maker::row_in(target, ref_model::default_seed[b]);
      avoid[b] = b == 0 ? -1 : flow_maker::row_in(victim, ref_model::default_seed[b]);
      need[b] = SLOTS;
    end
    fill_rows(rows, need, avoid, placed);
    dest = -1;
    for (int j = 1; j < 4 && dest < 0; j++)
      if (!row_full(j, flow_maker::row_in(victim, ref_model::default_seed[j]))) dest = j;
    if (dest < 0) fail("bench: the victim has no room in a later bank");
    wait_idle();

    // Target, then the victim at every slot the source may take
    phase = "victim stream";
    flow_by_sig[target_sig] = target;
    awaiting[target_sig[31:0]] = target_sig;
    send(target, 0, EXPECT_PENDING, ref_model::rendezvous_port(target_sig, int'(target.group)));
    target_tag = last_tag;
    send(victim, offset, EXPECT_BOUND, victim_port);
    first_tag = last_tag;
    sent = 1;
    searching = 1;
    fork
      while (searching) begin
        if (source_queue.size() < 2) begin
          send(victim, 0, EXPECT_BOUND, victim_port);
          sent++;
        end
        @(posedge clk);
      end
      begin
        wait_accepted(target_tag, at);
        wait_cycles(16);
        polls = 0;
        do begin
          reg_read(REG_CSTATUS, data);
          polls++;
          if (polls > 50) fail("move search never finished (CSTATUS[1])");
        end while (data[1]);
        searching = 0;
      end
    join
    wait_idle();
    $display("NOTE %s: victim %h on port %0d, rendezvous port %0d: %0d descriptors, the first at target + %0d cycles",
             test_name, victim_sig, victim_port, victim_rendezvous, sent, accept_at[first_tag] - accept_at[target_tag]);

    // The target took the victim's slot and the victim its first later row with room
    table_used[0][full_row][victim_slot] = 0;
    take_learn(0, sig);
    if (sig != target_sig || place_bank[sig] != 0 || place_row[sig] != full_row || place_slot[sig] != victim_slot)
      fail($sformatf("move of %h wrote %h to bank %0d row %0d slot %0d, expected bank 0 row %0d slot %0d", target_sig,
                     sig, place_bank[sig], place_row[sig], place_slot[sig], full_row, victim_slot));
    row = flow_maker::row_in(victim, ref_model::default_seed[dest]);
    slot = lowest_free(dest, row);
    table_used[dest][row][slot] = 1;
    table_sig[dest][row][slot] = victim_sig;
    place_bank[victim_sig] = dest;
    place_row[victim_sig] = row;
    place_slot[victim_sig] = slot;
    placed.push_back(target);
  endtask

  task automatic run_table_move();
    flow_t placed [$];
    flow_t hashed [$];
    flow_t bound [$];
    flow_t f;
    int moves;
    int first_gap;
    int port;
    longint at;
    core_setup(1);

    // Contenders at three spacings behind the target, offset by the seed
    moves = 0;
    first_gap = $urandom_range(0, 3);
    for (int k = 0; k < 3; k++) move_race(first_gap + 4*k, placed, hashed, moves);
    victim_stream(first_gap % 3, placed);

    // Every flow keeps its port
    phase = "after move";
    bound = placed;
    shuffle(bound);
    foreach (bound[i]) begin
      send(bound[i], 0, EXPECT_BOUND, PORT_SAME);
      if (source_queue.size() > 64) wait (source_queue.size() < 32);
    end
    foreach (hashed[i]) send(hashed[i], 0, EXPECT_ANY, PORT_SAME);
    wait_idle();

    // Counterexample 3: the second descriptor of a new flow at every spacing
    phase = "counterexample 3";
    bound.delete();
    for (int d = 0; d < 40; d++) begin
      f = flow_maker::random_flow($urandom_range(3));
      bound.push_back(f);
      send(f, 0, EXPECT_LEARNED, PORT_LEAST);
      send(f, d, EXPECT_BOUND, PORT_SAME);
      wait_drained();
      wait_cycles(12);
    end

    // Counterexample 4: the port of a decided descriptor drops between edge 8 and the decision.
    // Edges 7 and 8 may still reach the hit merge, so those decisions are held only to the model.
    phase = "counterexample 4";
    for (int e = 7; e <= 15; e++) begin
      f = flow_maker::random_flow($urandom_range(3));
      port = ref_model::least_port(int'(f.group));
      send(f, 0, e >= 9 ? EXPECT_LEARNED : EXPECT_ANY, e >= 9 ? port : PORT_ANY);
      wait_accepted(last_tag, at);
      links_at(at + e, ~(64'd1 << port));
      wait_drained();
      wait_cycles(20);
      set_links('1);
      wait_cycles(20);

      f = bound[e];
      port = int'(ref_model::flow_last[flow_maker::flow_sig(f)]);
      send(f, 0, e >= 9 ? EXPECT_BOUND : EXPECT_HIT, e >= 9 ? port : PORT_ANY);
      wait_accepted(last_tag, at);
      links_at(at + e, ~(64'd1 << port));
      wait_drained();
      wait_cycles(20);
      set_links('1);
      wait_cycles(20);
    end
  endtask

  // ----------------------------------------------------------------
  // hash_pinned
  // ----------------------------------------------------------------

  localparam int PINNED_ROWS   = 3;
  localparam int PINNED_FLOWS  = 64;
  localparam int PINNED_LIMIT  = 2;
  localparam int PINNED_PERIOD = 8;
  localparam int PINNED_ROUND  = 600;

  // Candidate flows drawn for the near misses of the filter
  localparam int NEAR_DRAWS = 160000;

  // New flows with three of their four filter bits put and the fourth never put. Each must get a
  // least-loaded pick, so a bit that is set without a put shows as a pick on the rendezvous port.
  // Every bit that was never put is aimed at by one flow, in the array in use since the core
  // reset. A flow whose rendezvous port is the least loaded at the draw is passed over, because
  // it could not tell the two rules apart.
  task automatic filter_near_misses(int rows [PINNED_ROWS]);
    flow_t f;
    bit [63:0] sig;
    bit aimed [FILTER_WAYS][256];
    int unput;
    int way;
    int missing;
    int sent;
    bit skip;

    phase = "filter near misses";
    unput = 0;
    for (int w = 0; w < FILTER_WAYS; w++)
      for (int i = 0; i < 256; i++) begin
        aimed[w][i] = 0;
        if (ref_model::filter_bit_put[w][i] < 0) unput++;
      end
    sent = 0;
    for (int draw = 0; draw < NEAR_DRAWS && sent < unput; draw++) begin
      f = flow_maker::random_flow(flow_maker::rand_range(3));
      sig = flow_maker::flow_sig(f);
      missing = 0;
      way = 0;
      for (int w = 0; w < FILTER_WAYS; w++)
        if (ref_model::filter_bit_put[w][ref_model::filter_index(sig, w)] < 0) begin
          missing++;
          way = w;
        end
      if (missing != 1 || aimed[way][ref_model::filter_index(sig, way)]) continue;
      skip = ref_model::rendezvous_port(sig, int'(f.group)) == ref_model::least_port(int'(f.group));
      foreach (rows[r]) if (flow_maker::row_of(f) == rows[r]) skip = 1;
      if (skip) continue;
      aimed[way][ref_model::filter_index(sig, way)] = 1;
      send(f, 0, EXPECT_LEARNED);
      sent++;
      if (source_queue.size() > 64) wait (source_queue.size() < 32);
    end
    wait_drained();
    $display("NOTE %s: %0d of %0d filter bits never put were aimed at by a flow with the other three put",
             test_name, sent, unput);
  endtask

  // Flows decided by the hash while their rows are full are kept live, and must keep their
  // rendezvous port when aging frees a slot and they are learned
  task automatic run_hash_pinned();
    flow_t fill [$];
    flow_t hashed [$];
    flow_t f;
    bit [63:0] sig;
    int rows [PINNED_ROWS];
    int rendezvous_of [bit [63:0]];
    int learned;
    int rounds;
    int deadline;
    bit [31:0] data;

    wait_init();
    set_equal_seeds();
    core_setup(1);

    // Candidate rows full, with unpinned fillers so that they age out in stepping B too
    phase = "fill";
    flow_maker::pin_choice = 0;
    rows[0] = $urandom_range(255);
    for (int r = 1; r < PINNED_ROWS; r++) rows[r] = (rows[r - 1] + 1 + $urandom_range(80)) % 256;
    for (int r = 0; r < PINNED_ROWS; r++)
      for (int i = 0; i < 4 * SLOTS; i++) begin
        f = flow_maker::flow_in_row(rows[r], $urandom_range(3));
        fill.push_back(f);
        send(f, 6, EXPECT_LEARNED);
      end
    wait_drained();
    wait_cycles(200);
    flow_maker::pin_choice = -1;

    // More flows than the old 16-entry filter held, all decided by the hash
    phase = "hash decided";
    for (int i = 0; i < PINNED_FLOWS; i++) begin
      f = flow_maker::flow_in_row(rows[i % PINNED_ROWS], $urandom_range(3));
      sig = flow_maker::flow_sig(f);
      hashed.push_back(f);
      rendezvous_of[sig] = ref_model::rendezvous_port(sig, int'(f.group));
      send(f, 0, EXPECT_NO_LEARN, rendezvous_of[sig]);
    end
    wait_drained();
    wait_move_idle();
    filter_near_misses(rows);

    // Fillers left idle age out, hashed flows stay live and take the freed slots
    phase = "aging";
    aging_used = 1;
    reg_write(REG_AGE_LIMIT, 32'(PINNED_LIMIT));
    reg_write(REG_AGE_PERIOD, 32'(PINNED_PERIOD));
    deadline = (PINNED_LIMIT + 2) * 256 * PINNED_PERIOD / PINNED_ROUND + 4;
    rounds = 0;
    do begin
      foreach (hashed[i]) begin
        sig = flow_maker::flow_sig(hashed[i]);
        send(hashed[i], 0, EXPECT_ANY, rendezvous_of[sig]);
      end
      wait_drained();
      learned = 0;
      foreach (hashed[i]) if (ref_model::flow_state[flow_maker::flow_sig(hashed[i])] == FLOW_LEARNED) learned++;
      rounds++;
      if (learned < hashed.size()) wait_cycles(PINNED_ROUND);
    end while (learned < hashed.size() && rounds < deadline);
    $display("FIGURE pinned_learned %0d", learned);
    $display("NOTE %s: %0d of %0d hash-decided flows learned on their rendezvous port after %0d rounds",
             test_name, learned, hashed.size(), rounds);
    if (learned < hashed.size())
      fail($sformatf("%0d of %0d hash-decided flows learned after %0d rounds of %0d cycles", learned, hashed.size(),
                     rounds, PINNED_ROUND));
    reg_read(REG_CNT_AGED, data);
    if (data < 32'(hashed.size() / SLOTS))
      fail($sformatf("CNT_AGED %0d, too few fillers aged out for %0d flows", data, hashed.size()));

    // Learned flows hit on the same port
    phase = "bound";
    for (int round = 0; round < 2; round++)
      foreach (hashed[i]) begin
        sig = flow_maker::flow_sig(hashed[i]);
        send(hashed[i], 0, EXPECT_BOUND, rendezvous_of[sig]);
      end
    wait_drained();
    reg_write(REG_AGE_PERIOD, 32'd0);
    reg_write(REG_AGE_LIMIT, 32'd100);
  endtask

  // ----------------------------------------------------------------
  // filter_turn
  // ----------------------------------------------------------------

  localparam int TURN_LIMIT  = 2;
  localparam int TURN_ROUND  = 8000;
  localparam int TURN_LIVE   = 32;
  localparam int TURN_IDLE   = 32;
  localparam int TURN_PROBES = 8;
  localparam int TURN_COUNT  = 3;

  // Hash-decided flows made in the first period, half sent every round and half left idle.
  // Two rows stay full, so their live flows go on being decided by the filter across every
  // turn. The fillers of the other two age out, so their live flows are learned on the
  // rendezvous port and their idle flows, sent after the second turn, get a pick.
  task automatic run_filter_turn();
    flow_t kept [$];
    flow_t live [$];
    flow_t idle [$];
    flow_t f;
    bit [63:0] sig;
    bit [63:0] live_sig [TURN_LIVE];
    bit [15:0] live_tag [TURN_LIVE];
    longint live_put [TURN_LIVE];
    bit [31:0] decision;
    int rows [4];
    int rendezvous_of [bit [63:0]];
    bit learned_once [bit [63:0]];
    int across [TURN_COUNT];
    int freed_learned;
    int probes_held;
    int idle_picked;
    int idle_sent;
    int rounds;
    int least;
    longint round_start;
    longint hash_end;
    longint probe_at;
    longint idle_at;
    longint accept;

    wait_init();
    set_equal_seeds();
    core_setup(1);
    aging_used = 1;

    // The new limit is taken at the first turn, which still comes at the reset values. Every
    // put of the run comes well after the write, so the first period alone holds them.
    reg_write(REG_AGE_LIMIT, 32'(TURN_LIMIT));

    // Unpinned fillers, so that they age out in stepping B too
    phase = "fill";
    flow_maker::pin_choice = 0;
    rows[0] = $urandom_range(255);
    for (int r = 1; r < 4; r++) rows[r] = (rows[r - 1] + 1 + $urandom_range(60)) % 256;
    for (int r = 0; r < 4; r++)
      for (int i = 0; i < 4 * SLOTS; i++) begin
        f = flow_maker::flow_in_row(rows[r], $urandom_range(3));
        if (r < 2) kept.push_back(f);
        send(f, 6, EXPECT_LEARNED);
      end
    wait_drained();
    wait_cycles(200);

    phase = "hash decided";
    for (int i = 0; i < TURN_LIVE + TURN_IDLE; i++) begin
      if (i < TURN_LIVE) begin
        f = flow_maker::flow_in_row(rows[i % 4], $urandom_range(3));
        live.push_back(f);
      end else begin
        f = flow_maker::flow_in_row(rows[2 + i % 2], $urandom_range(3));
        idle.push_back(f);
      end
      sig = flow_maker::flow_sig(f);
      rendezvous_of[sig] = ref_model::rendezvous_port(sig, int'(f.group));
      send(f, 0, EXPECT_NO_LEARN, rendezvous_of[sig]);
    end
    wait_drained();
    wait_move_idle();
    hash_end = cycle;
    probe_at = hash_end + 4 * ref_model::turn_bound(hash_end);
    foreach (live[i]) live_sig[i] = flow_maker::flow_sig(live[i]);

    foreach (across[k]) across[k] = 0;
    freed_learned = 0;
    probes_held = 0;
    idle_picked = 0;
    idle_sent = 0;
    idle_at = -1;
    rounds = 0;
    forever begin
      round_start = cycle;

      // Kept fillers refreshed, live flows sent again
      phase = "live";
      foreach (kept[i]) send(kept[i], 3, EXPECT_BOUND);
      foreach (live[i]) begin
        live_put[i] = ref_model::filter_sig_put.exists(live_sig[i]) ? ref_model::filter_sig_put[live_sig[i]] : -1;
        send(live[i], 3, EXPECT_ANY, rendezvous_of[live_sig[i]]);
        live_tag[i] = last_tag;
      end
      wait_drained();

      // Live flows decided by the filter across a turn, and learned once their rows had room
      foreach (live[i]) begin
        decision = decision_of[live_tag[i]];
        accept = accept_at[live_tag[i]];
        if (decision[DEC_NOT_LEARNED] && live_put[i] >= 0)
          for (int k = 0; k < TURN_COUNT; k++)
            if (live_put[i] < ref_model::turn_lo(k) && accept > ref_model::turn_hi(k)) across[k]++;
        if (decision[DEC_LEARNED] && !learned_once.exists(live_sig[i])) begin
          learned_once[live_sig[i]] = 1;
          freed_learned++;
        end
      end

      // Idle flows past twice the short period but inside the first period: still held
      if (idle_sent == 0 && cycle >= probe_at) begin
        phase = "first period";
        for (int i = 0; i < TURN_PROBES; i++) begin
          sig = flow_maker::flow_sig(idle[i]);
          if (!ref_model::filter_sure(sig, cycle)) fail("bench: model filter lost an idle flow in the first period");
          least = ref_model::least_port(int'(idle[i].group));
          send(idle[i], 24, EXPECT_LEARNED, rendezvous_of[sig]);
          wait_drained();
          if (least != rendezvous_of[sig]) probes_held++;
        end
        idle_sent = TURN_PROBES;
      end

      // Idle flows past the second turn after their put: new flows, learned by a pick
      if (idle_sent == TURN_PROBES && cycle > ref_model::turn_hi(1)) begin
        phase = "idle";
        idle_at = cycle;
        for (int i = TURN_PROBES; i < idle.size(); i++) begin
          sig = flow_maker::flow_sig(idle[i]);
          if (ref_model::filter_maybe(sig, cycle)) begin
            send(idle[i], 24, EXPECT_ANY);
            wait_drained();
            continue;
          end
          least = ref_model::least_port(int'(idle[i].group));
          send(idle[i], 24, EXPECT_LEARNED, PORT_LEAST);
          wait_drained();
          if (least != rendezvous_of[sig]) idle_picked++;
        end
        idle_sent = idle.size();
      end

      rounds++;
      if (ref_model::turns.size() > TURN_COUNT && cycle > ref_model::turn_hi(TURN_COUNT - 1) + TURN_ROUND) break;
      while (cycle < round_start + TURN_ROUND) @(posedge clk);
    end

    // Sweep off, so that no record is made while the counters are read
    reg_write(REG_AGE_PERIOD, 32'd0);
    wait_cycles(200);
    flow_maker::pin_choice = -1;

    for (int k = 0; k < TURN_COUNT; k++)
      $display("NOTE %s: turn %0d at cycles %0d to %0d, %0d to %0d after the core reset's release", test_name, k + 1,
               ref_model::turn_lo(k), ref_model::turn_hi(k), ref_model::turn_lo(k) - core_release,
               ref_model::turn_hi(k) - core_release);
    for (int k = 0; k < TURN_COUNT; k++)
      $display("FIGURE turn_%0d_kept %0d", k + 1, across[k]);
    $display("FIGURE turn_freed_learned %0d", freed_learned);
    $display("FIGURE turn_first_period_held %0d", probes_held);
    $display("FIGURE turn_idle_picked %0d", idle_picked);
    $display("NOTE %s: %0d rounds of %0d cycles, first period probed at cycle %0d, idle flows sent from cycle %0d",
             test_name, rounds, TURN_ROUND, probe_at, idle_at);
    for (int k = 0; k < TURN_COUNT; k++)
      if (across[k] == 0) fail($sformatf("no live flow was decided by the filter across turn %0d", k + 1));
    if (freed_learned < TURN_LIVE / 2)
      fail($sformatf("%0d of %0d live flows of the aged rows learned on their rendezvous port", freed_learned,
                     TURN_LIVE / 2));
    if (probes_held == 0) fail("no idle flow of the first period could tell the filter from a pick");
    if (idle_picked == 0) fail("no idle flow past the second turn was learned off its rendezvous port");
  endtask

  // ----------------------------------------------------------------
  // port_disabled (stepping B)
  // ----------------------------------------------------------------

  task automatic need_stepping_b();
    if (!ref_model::stepping_b) fail($sformatf("run %s is a run of stepping B (+stepping=b)", test_name));
  endtask

  function automatic int count_rebound();
    return ref_model::count_kind[4];
  endfunction

  // A disabled port keeps its flows and takes no new ones, and only a link going down rebinds
  task automatic run_port_disabled();
    bit [63:0] disabled;
    bit [63:0] used;
    bit [63:0] links;
    bit [31:0] failover_before;
    bit [31:0] data;
    int on_disabled;
    int rebound_before;
    need_stepping_b();
    core_setup(1);
    learn_flows(short_run ? 100 : 240, 1);

    // Two ports of each group that hold flows
    disabled = '0;
    foreach (known[i]) begin
      int port;
      port = int'(ref_model::flow_last[flow_maker::flow_sig(known[i])]);
      if ($countones(disabled & group_bits(port / 16)) < 2) disabled[port] = 1;
    end
    on_disabled = 0;
    foreach (known[i]) if (disabled[ref_model::flow_last[flow_maker::flow_sig(known[i])]]) on_disabled++;

    phase = "disabled";
    reg_read(REG_CNT_FAILOVER, failover_before);
    rebound_before = count_rebound();
    set_enable(~disabled);
    for (int round = 0; round < 2; round++) begin
      foreach (known[i]) send(known[i], 0, EXPECT_BOUND, PORT_SAME);
      wait_drained();
    end
    learn_flows(short_run ? 40 : 120, 1);
    wait_idle();
    reg_expect(REG_CNT_FAILOVER, '1, failover_before, "CNT_FAILOVER with ports disabled and links up");
    if (count_rebound() != rebound_before)
      fail($sformatf("%0d rebound decisions with ports disabled and links up", count_rebound() - rebound_before));
    $display("NOTE %s: %0d ports disabled, %0d flows bound to them kept their port", test_name,
             $countones(disabled), on_disabled);
    if (on_disabled == 0) fail("no flow bound to a disabled port");

    // The link of a disabled port and of an enabled one go down
    phase = "link down";
    used = '0;
    foreach (known[i]) used[ref_model::flow_last[flow_maker::flow_sig(known[i])]] = 1;
    links = '1;
    for (int p = 0; p < 64; p++) if (disabled[p]) begin
      links[p] = 0;
      break;
    end
    for (int p = 63; p >= 0; p--) if (!disabled[p] && used[p]) begin
      links[p] = 0;
      break;
    end
    set_links(links);
    revisit(known, EXPECT_HIT);
    revisit(known, EXPECT_HIT);
    wait_idle();
    reg_read(REG_CNT_FAILOVER, data);
    $display("NOTE %s: %0d rebound decisions and %0d rebind writes after two links went down", test_name,
             count_rebound() - rebound_before, data - failover_before);
    if (count_rebound() == rebound_before) fail("no flow rebound when the link of its port went down");

    // Enabled again and links up
    phase = "restored";
    set_enable('1);
    set_links('1);
    revisit(known, EXPECT_HIT);
  endtask

  // ----------------------------------------------------------------
  // pinned_aging (stepping B)
  // ----------------------------------------------------------------

  localparam int AGING_FLOWS  = 48;
  localparam int AGING_PERIOD = 8;

  task automatic run_pinned_aging();
    flow_t pinned [$];
    flow_t loose [$];
    flow_t f;
    need_stepping_b();
    core_setup(1);

    phase = "learn";
    for (int i = 0; i < 2 * AGING_FLOWS; i++) begin
      flow_maker::pin_choice = i % 2;
      f = flow_maker::random_flow($urandom_range(3));
      if (i % 2) pinned.push_back(f);
      else loose.push_back(f);
      send(f, 4, EXPECT_LEARNED);
    end
    wait_drained();
    flow_maker::pin_choice = -1;

    // Two whole sweeps at AGE_LIMIT = 1 age out every unpinned flow
    phase = "aging";
    aging_used = 1;
    reg_write(REG_AGE_LIMIT, 32'd1);
    reg_write(REG_AGE_PERIOD, 32'(AGING_PERIOD));
    wait_cycles(2 * 256 * AGING_PERIOD + 400);
    reg_write(REG_AGE_PERIOD, 32'd0);
    reg_expect(REG_CNT_AGED, '1, 32'(loose.size()), "CNT_AGED, unpinned flows only");

    // Pinned flows still hit, unpinned ones are new again
    phase = "after aging";
    foreach (pinned[i]) send(pinned[i], 0, EXPECT_BOUND, PORT_SAME);
    wait_drained();
    foreach (loose[i]) ref_model::forget(flow_maker::flow_sig(loose[i]));
    foreach (loose[i]) send(loose[i], 4, EXPECT_LEARNED);
    wait_drained();
    reg_write(REG_AGE_LIMIT, 32'd100);
  endtask

  // ----------------------------------------------------------------
  // Runs and their end checks
  // ----------------------------------------------------------------

  task automatic run_named(string name);
    case (name)
      "workload":      run_workload();
      "all_miss":      run_all_miss();
      "mixed":         run_mixed();
      "all_hit":       run_all_hit();
      "backpressure":  run_backpressure();
      "port_down":     run_port_down();
      "table_full":    run_table_full();
      "core_reset":    run_core_reset();
      "ring_reset":    run_ring_reset();
      "ring_log":      run_ring_log();
      "table_race":    run_table_race();
      "table_move":    run_table_move();
      "hash_pinned":   run_hash_pinned();
      "filter_turn":   run_filter_turn();
      "port_disabled": run_port_disabled();
      "pinned_aging":  run_pinned_aging();
      default:         fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic end_checks();
    wait_drained();
    check_counters();
    if (least_check) check_loads(0, 63);
    repeat (20) @(posedge clk);
    if (ring_responses.size() != 0)
      fail($sformatf("%0d ring responses nobody asked for", ring_responses.size()));
    if (ring_forward_owed.size() != 0) fail("forwarded ring frames missing");
    $display("NOTE %s: ended at cycle %0d with every check held", test_name, cycle);
  endtask

  // The second run starts from a core reset, as the first did. The ring side keeps running, and
  // the bench forgets the flows and placements of the first run.
  task automatic between_runs();
    phase = "between runs";
    source_rate = 100;
    sink_rate = 100;
    phase_expect = EXPECT_ANY;
    flow_maker::pin_choice = -1;
    set_irq_en(0);
    set_links('1);
    core_reset(40);
    wait_cycles(10);
    known.delete();
    flow_by_sig.delete();
    awaiting.delete();
    place_bank.delete();
    place_row.delete();
    place_slot.delete();
    for (int b = 0; b < 4; b++) begin
      learns_in_bank[b] = 0;
      for (int r = 0; r < 256; r++) table_used[b][r] = '0;
    end
    last_learn_bank = 3;
    aging_used = 0;
    least_check = 1;
    wait_init();
    reg_write(REG_STATUS, 32'd1);
    reg_expect(REG_STATUS, 32'h7F3, 32'h0, "STATUS between runs: log empty, CORE_RESET_SEEN cleared");
    log_exact = 1;
  endtask

  // ----------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------

  initial begin
    #(4_000_000);
    fail("watchdog: run did not finish in 4 ms");
  end

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------

  initial begin
    #0;
    ref_model::init_hashes();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    flow_maker::rng_state = 64'(seed);
    failed = 0;
    phase = "start";
    latency_max = 0;
    cpd_worst = 0.0;
    cpd_printed = 0;
    measuring = 0;
    least_check = 1;
    phase_expect = EXPECT_ANY;
    ring_lock = 0;
    ring_quiet = 0;
    irq_en_settling = 0;
    ring_side_latency = 0;
    log_skew = SKEW_NONE;
    xcheck_armed = 0;
    ring_xcheck_armed = 0;
    judged = 0;
    stall_seen = 0;
    latency_samples = 0;
    last_stall = -1000;
    accepted_one_back = 0;
    accepted_two_back = 0;
    run_off = 0;
    core_resets_seen = 0;
    aging_used = 0;
    log_exact = 0;
    log_taken = 0;
    accepted_total = 0;
    decided_total = 0;
    gap_loaded = 0;
    gap_left = 0;
    ref_model::stepping_b = $test$plusargs("stepping=b");
    first_name = test_name;
    power_on();
    run_named(test_name);
    end_checks();
    if (then_name != "") begin
      between_runs();
      test_name = then_name;
      run_named(test_name);
      end_checks();
      test_name = {first_name, "+", then_name};
    end
    $display("NOTE %s: %0d accepted, %0d decided: hit %0d learned %0d learn_pending %0d not_learned %0d rebound %0d no_port %0d",
             test_name, accepted_total, decided_total, ref_model::count_kind[0], ref_model::count_kind[1], ref_model::count_kind[2],
             ref_model::count_kind[3], ref_model::count_kind[4], ref_model::count_kind[5]);
    $display("NOTE %s: latency measured on %0d decisions clear of sink stalls", test_name, latency_samples);
    if (decided_total > 0 && latency_samples == 0) fail("no decision was clear of sink stalls, latency not measured");
    if (ref_model::count_picks_checked > 0)
      $display("NOTE %s: %0d picks checked, least margin to the tolerance %0d", test_name,
               ref_model::count_picks_checked, ref_model::worst_pick_slack);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (cpd_printed) $display("FIGURE cycles_per_descriptor %0.4f", cpd_worst);
    $display("BENCH PASS");
    $finish;
  end

endmodule
