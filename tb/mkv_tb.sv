// Memory key validation testbench
`timescale 1ns/1ps

module mkv_tb;

  import mkv_tb_env_pkg::*;
  import mkv_tb_scoreboard_pkg::*;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  logic         req0_valid = 1'b0;
  logic [191:0] req0_data = '0;
  logic         req0_ready;
  logic         req1_valid = 1'b0;
  logic [191:0] req1_data = '0;
  logic         req1_ready;
  logic         res0_valid;
  logic [191:0] res0_data;
  logic         res0_ready = 1'b0;
  logic         res1_valid;
  logic [191:0] res1_data;
  logic         res1_ready = 1'b0;
  logic         upd_valid = 1'b0;
  logic [9:0]   upd_index = '0;
  logic [255:0] upd_data = '0;
  logic         upd_ready;
  logic         upd_done;
  logic         ring_in;
  logic         ring_shift;
  logic         ring_update;
  logic         ring_out;
  logic [28:0]  scan_out;

  assign rst_n = rst_n_drive;
  assign ring_rst_n = ring_rst_n_drive;
  assign ring_in = ring_in_drive;
  assign ring_shift = ring_shift_drive;
  assign ring_update = ring_update_drive;

  mkv_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req0_valid  (req0_valid),
    .req0_data   (req0_data),
    .req0_ready  (req0_ready),
    .req1_valid  (req1_valid),
    .req1_data   (req1_data),
    .req1_ready  (req1_ready),
    .res0_valid  (res0_valid),
    .res0_data   (res0_data),
    .res0_ready  (res0_ready),
    .res1_valid  (res1_valid),
    .res1_data   (res1_data),
    .res1_ready  (res1_ready),
    .upd_valid   (upd_valid),
    .upd_index   (upd_index),
    .upd_data    (upd_data),
    .upd_ready   (upd_ready),
    .upd_done    (upd_done),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // Count clk edges seen with rst_n low
  int low_edges;
  bit armed;
  bit flushed;

  always @(posedge clk) begin
    if (!rst_n)
      low_edges++;
    else
      low_edges = 0;
  end

  // Ring side view for the tasks
  always @(negedge ring_clk) begin
    ring_out_seen = ring_out;
    -> ring_tick;
  end

  always @(posedge clk)
    -> clk_rise_tick;

  // Driver state
  pair_t        pair_now;
  bit           show0;
  bit           show1;
  update_t      update_now;
  bit           show_update;
  bit           last_valid[2];
  bit           last_taken[2];
  logic [191:0] last_data[2];
  bit           rst_n_seen_low;
  int           late_entries;
  longint       watchdog_cycles = 400000;
  bit           started;
  int           seed_value;

  function automatic bit pair_due(pair_t pair);
    return pair.not_before <= cycle && updates_done >= pair.after_done;
  endfunction

  // Work of one cycle, done at the falling edge for the rising edge that follows: outputs are
  // stable here and inputs change half a cycle away from the sampling edge, also on netlists
  always @(negedge clk) begin : cycle_work
    real at;
    bit in_reset;
    bit accept0;
    bit accept1;
    bit take0;
    bit take1;
    at = $realtime + clk_period / 2.0;

    // Judge outputs once the clk domain is surely in reset, and from then on
    in_reset = !rst_n && low_edges >= 4;
    if (in_reset)
      armed = 1'b1;
    if (in_reset && !flushed) begin
      flush(at);
      flushed = 1'b1;
    end
    if (rst_n)
      flushed = 1'b0;

    if (armed && $isunknown({req0_ready, req1_ready, res0_valid, res1_valid, upd_ready, upd_done}))
      fail("unknown value on a control output");
    if (in_reset && (req0_ready || req1_ready || upd_ready || res0_valid || res1_valid || upd_done)) begin
      late_entries++;
      if (late_entries > 2)
        errors++;
      else
        fail($sformatf("%0d edges after rst_n fell: req_ready %b%b upd_ready %b res_valid %b%b upd_done %b, all must be low",
                     low_edges, req0_ready, req1_ready, upd_ready, res0_valid, res1_valid, upd_done));
    end
    if (armed && rst_n && req0_ready !== req1_ready)
      fail("req0_ready and req1_ready differ");

    // Results held under back pressure
    for (int port = 0; port < 2; port++) begin
      logic valid_now;
      logic [191:0] data_now;
      valid_now = port == 0 ? res0_valid : res1_valid;
      data_now = port == 0 ? res0_data : res1_data;
      if (armed && rst_n && !rst_n_seen_low && last_valid[port] && !last_taken[port]) begin
        if (!valid_now)
          fail($sformatf("res%0d_valid fell before the result was taken", port));
        else if (data_now !== last_data[port])
          fail($sformatf("res%0d_data changed before the result was taken", port));
      end
    end
    rst_n_seen_low = !rst_n;

    // Next request pair
    if (!show0 && !show1 && pairs.size() != 0 && pair_due(pairs[0])) begin
      pair_now = pairs.pop_front();
      show0 = pair_now.valid0;
      show1 = pair_now.valid1;
    end
    req0_valid = show0;
    req1_valid = show1;
    req0_data = show0 ? pair_now.data0 : {6{random32()}};
    req1_data = show1 ? pair_now.data1 : {6{random32()}};

    // Next update
    if (!show_update && updates.size() != 0 && updates[0].not_before <= cycle) begin
      update_now = updates.pop_front();
      show_update = 1'b1;
    end
    upd_valid = show_update;
    upd_index = show_update ? update_now.index : 10'(random32());
    upd_data = show_update ? update_now.data : {8{random32()}};

    // Result ready
    res0_ready = !ready_low[0] && random_below(100) < ready_percent[0];
    res1_ready = !ready_low[1] && random_below(100) < ready_percent[1];

    // Transfers at the coming edge, req0 ahead of req1 and res0 ahead of res1. Any that a
    // late entry into reset lets through has been reported above and is left out.
    if (armed && !in_reset) begin
      if (show_update && upd_ready) begin
        accept_update(upd_index, upd_data);
        show_update = 1'b0;
      end
      if ((show0 || show1) && rst_n && !req0_ready)
        stall_cycles++;
      accept0 = show0 && req0_ready;
      accept1 = show1 && req1_ready;
      if (accept0)
        accept_request(req0_data, at);
      if (accept1)
        accept_request(req1_data, at);
      show0 = show0 && !accept0;
      show1 = show1 && !accept1;
      take0 = res0_valid && res0_ready;
      take1 = res1_valid && res1_ready;
      if (take0)
        take_result(0, res0_data, at);
      if (take1)
        take_result(1, res1_data, at);
      if (upd_done)
        update_done(at);
      check_overdue();
      last_valid[0] = res0_valid;
      last_valid[1] = res1_valid;
      last_taken[0] = take0;
      last_taken[1] = take1;
      last_data[0] = res0_data;
      last_data[1] = res1_data;
    end
    requests_showing = show0 || show1;
    update_showing = show_update;

    cycle++;
    if (cycle % 8192 == 0)
      note($sformatf("cycle %0d: %0d accepted, %0d results, %0d owed, %0d updates done", cycle,
                     accepted_count, results_count, outstanding, updates_done));
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
    -> clk_tick;
  end

  // Settings, clocks and the run
  initial begin : run
    string name;
    real period;
    $timeformat(-9, 3, " ns", 12);
    if ($value$plusargs("test=%s", name))
      test_name = name;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    set_seed(longint'(seed_value));
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    note($sformatf("seed %0d, clk period %0.3f ns, ring_clk period %0.3f ns", seed_value,
                   clk_period, ring_period));

    fork
      forever begin
        #(clk_period / 2.0);
        if (clk)
          clk = 1'b0;
        else if (!clk_hold)
          clk = 1'b1;
      end
      begin
        #1.37;
        forever begin
          ring_clk = 1'b1;
          #(ring_period / 2.0);
          ring_clk = 1'b0;
          #(ring_period / 2.0);
        end
      end
    join_none

    if (!(test_name inside {"workload", "latency", "random", "one_lane", "starvation", "races", "full",
                            "backpressure", "failures", "unwritten", "ring", "resets"})) begin
      fail($sformatf("no run named %s", test_name));
      close_run();
    end
    started = 1'b1;
  end

  // One process for each run, which keeps each compiled unit small
  initial begin wait (started); if (test_name == "workload") begin mkv_tb_runs_traffic_pkg::run_workload(); close_run(); end end
  initial begin wait (started); if (test_name == "latency") begin mkv_tb_runs_traffic_pkg::run_latency(); close_run(); end end
  initial begin wait (started); if (test_name == "random") begin mkv_tb_runs_traffic_pkg::run_random(); close_run(); end end
  initial begin wait (started); if (test_name == "starvation") begin mkv_tb_runs_traffic_pkg::run_starvation(); close_run(); end end
  initial begin wait (started); if (test_name == "full") begin mkv_tb_runs_cases_pkg::run_full(); close_run(); end end
  initial begin wait (started); if (test_name == "backpressure") begin mkv_tb_runs_cases_pkg::run_backpressure(); close_run(); end end
  initial begin wait (started); if (test_name == "failures") begin mkv_tb_runs_checks_pkg::run_failures(); close_run(); end end
  initial begin wait (started); if (test_name == "unwritten") begin mkv_tb_runs_checks_pkg::run_unwritten(); close_run(); end end
  initial begin wait (started); if (test_name == "resets") begin mkv_tb_runs_control_pkg::run_resets(); close_run(); end end

  // Runs of two phases
  initial begin
    wait (started);
    if (test_name == "one_lane") begin
      mkv_tb_runs_traffic_pkg::run_one_lane();
      start_phase("random_qp");
      mkv_tb_runs_traffic_pkg::run_random_qp();
      close_run();
    end
  end

  // Ring: shifts, updates and status, the time an update takes to reach a check, updates while
  // clk is stopped, after each reset and several in one stop, and status after ring_rst_n while
  // clk is stopped
  initial begin
    wait (started);
    if (test_name == "ring") begin
      mkv_tb_runs_control_pkg::run_ring();
      start_phase("update_timing");
      mkv_tb_runs_control_pkg::run_update_timing();
      mkv_tb_runs_control_pkg::stopped_setup();
      start_phase("after_reset");
      mkv_tb_runs_control_pkg::run_reset_clk_stopped();
      start_phase("last_update");
      mkv_tb_runs_control_pkg::run_updates_clk_stopped();
      start_phase("status_cleared");
      mkv_tb_runs_control_pkg::run_cleared_status();
      close_run();
    end
  end

  // Run the appends ahead of the races. The races also catch a broken fill path and stop the run
  // at their error limit, which would leave the appends' own checks unseen.
  initial begin
    wait (started);
    if (test_name == "races") begin
      start_phase("append_fill");
      mkv_tb_runs_cases_pkg::run_append_fill();
      start_phase("");
      mkv_tb_runs_cases_pkg::run_races();
      close_run();
    end
  end

  // Start a phase of a run, named in messages unless it is the run's own. Every run task begins
  // with power_up, which applies both resets. The generator and the tags restart as at time 0,
  // so that the phase makes the same requests as a run of its own, and no outcome of an earlier
  // tag is left to match a check.
  task automatic start_phase(string name);
    if (!quiet())
      fail($sformatf("phase ends with %0d results and %0d updates owed", outstanding,
                     updates_owed.size()));
    phase_name = name;
    errors_before_phase = errors;
    set_seed(longint'(seed_value));
    mkv_tb_stim_pkg::tag_counter = 0;
    latency_of_tag.delete();
    status_of_tag.delete();
    accepted_of_tag.delete();
    accepted_at_of_tag.delete();
    taken_at_of_tag.delete();
    note($sformatf("phase start, seed %0d, both resets next", seed_value));
  endtask

  // Close the run
  task automatic close_run();
    if (!quiet())
      fail($sformatf("run ends with %0d results and %0d updates owed", outstanding,
                     updates_owed.size()));
    if (late_entries > 2)
      note($sformatf("%0d cycles with outputs high after the third edge of rst_n low, each counted as an error",
                     late_entries));
    summary();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
