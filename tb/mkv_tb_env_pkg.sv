// Bench environment
`timescale 1ns/1ps

package mkv_tb_env_pkg;

  // Run settings
  real clk_period = 0.888;
  real ring_period = 5.0;
  string test_name = "workload";
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  // Time base, advanced by the top after its work at each falling edge
  longint cycle;
  event clk_tick;
  event ring_tick;

  // Rising edges of clk, and a hold that stops clk low: while clk_hold is set, clk falls as due and
  // then stays low, and once it is cleared clk rises again on its own grid of edges
  event clk_rise_tick;
  bit clk_hold;

  // Pins that the tasks drive
  logic rst_n_drive = 1'b0;
  logic ring_rst_n_drive = 1'b0;
  logic ring_in_drive = 1'b0;
  logic ring_shift_drive = 1'b0;
  logic ring_update_drive = 1'b0;
  logic ring_out_seen;

  // Errors and progress
  int errors;
  int max_errors = 20;

  // Phase of a run that holds more than one, named in every message
  string phase_name;
  int errors_before_phase;

  function automatic string run_label();
    return phase_name == "" ? test_name : {test_name, "/", phase_name};
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s: %s", $realtime, run_label(), message);
  endfunction

  // Count the limit from the start of the phase, so that errors of an earlier phase do not cut a
  // later one short
  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR %s, cycle %0d: %s", $realtime, run_label(), cycle, message);
    if (errors - errors_before_phase >= max_errors) begin
      $display("%s: stopped after %0d errors", run_label(), errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Own generator, so that runs repeat exactly on RTL and on netlists
  function automatic void set_seed(longint unsigned seed);
    random_state = seed * 64'h2545_F491_4F6C_DD1D + 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // Request pairs, presented on req0 and req1 until each valid half is taken
  typedef struct {
    bit           valid0;
    bit           valid1;
    logic [191:0] data0;
    logic [191:0] data1;
    longint       not_before;
    longint       after_done;
  } pair_t;

  pair_t pairs[$];

  // Context updates
  typedef struct {
    logic [9:0]   index;
    logic [255:0] data;
    longint       not_before;
  } update_t;

  update_t updates[$];

  // Result ready, drawn afresh every cycle
  int ready_percent[2] = '{100, 100};
  bit ready_low[2];

  // Driver state, kept by the top
  bit requests_showing;
  bit update_showing;
  longint stall_cycles;

  function automatic void push_pair(bit valid0, logic [191:0] data0, bit valid1, logic [191:0] data1,
                                    longint not_before = 0, longint after_done = 0);
    pair_t pair;
    pair.valid0 = valid0;
    pair.valid1 = valid1;
    pair.data0 = data0;
    pair.data1 = data1;
    pair.not_before = not_before;
    pair.after_done = after_done;
    pairs.push_back(pair);
  endfunction

  function automatic void push_request(logic [191:0] data, int port = 0, longint not_before = 0,
                                       longint after_done = 0);
    if (port == 0)
      push_pair(1'b1, data, 1'b0, '0, not_before, after_done);
    else
      push_pair(1'b0, '0, 1'b1, data, not_before, after_done);
  endfunction

  function automatic void push_idle(int count);
    for (int i = 0; i < count; i++)
      push_pair(1'b0, '0, 1'b0, '0);
  endfunction

  function automatic void push_update(logic [9:0] index, logic [255:0] data, longint not_before = 0);
    update_t update;
    update.index = index;
    update.data = data;
    update.not_before = not_before;
    updates.push_back(update);
  endfunction

  function automatic void set_ready(int percent0, int percent1);
    ready_percent[0] = percent0;
    ready_percent[1] = percent1;
    ready_low[0] = 1'b0;
    ready_low[1] = 1'b0;
  endfunction

  function automatic bit driver_idle();
    return pairs.size() == 0 && updates.size() == 0 && !requests_showing && !update_showing;
  endfunction

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(clk_tick);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(ring_tick);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      @(clk_tick);
  endtask

  task automatic wait_requests_sent(int limit = 20000);
    longint start;
    start = cycle;
    while (pairs.size() != 0 || requests_showing) begin
      if (cycle - start > limit) begin
        fail($sformatf("requests not taken within %0d cycles, %0d pairs left", limit, pairs.size()));
        return;
      end
      @(clk_tick);
    end
  endtask

endpackage
