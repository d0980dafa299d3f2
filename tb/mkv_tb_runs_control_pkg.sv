// Runs of the ring and the resets
`timescale 1ns/1ps

package mkv_tb_runs_control_pkg;

  import mkv_ref_pkg::*;
  import mkv_tb_env_pkg::*;
  import mkv_tb_scoreboard_pkg::*;
  import mkv_tb_stim_pkg::*;

  localparam logic [3:0][4:0] CONFIG_A = {5'b1_1111, 5'b1_0000, 5'b0_0110, 5'b0_0001};
  localparam logic [3:0][4:0] CONFIG_B = {5'b0_0000, 5'b0_1111, 5'b1_1001, 5'b1_1110};

  // Probe every configuration bit of every lane, then let the status settle
  task automatic probe(string what);
    push_probes();
    drain(what);
    #(8.0 * ring_period);
    wait_cycles(1);
  endtask

  // Results from each lane in known numbers
  task automatic lane_traffic(int region, int count0, int count1, int count2, int count3);
    int counts[4];
    counts = '{count0, count1, count2, count3};
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < counts[lane]; i++)
        push_request(request_of(qpn_in_lane(lane, i % 3), region), i % 2);
  endtask

  task automatic run_ring();
    logic [99:0] pattern;
    logic [99:0] data_out;

    power_up();

    // Cleared ring, then a pattern through all 100 bits
    ring_read();
    pattern = {4'hA, 32'hDEAD_BEEF, 64'h0123_4567_89AB_CDEF};
    ring_shift(pattern, data_out);
    ring_read();
    note("ring cleared by ring_rst_n and 100 bits long");

    // Known traffic, so that the status fields can be read back
    write_probe_region();
    for (int region = 0; region < 4; region++)
      write_region(200 + region, valid_context());
    drain("ring writes");
    lane_traffic(200, 37, 11, 3, 0);
    lane_traffic(201, 0, 2, 5, 9);
    drain("ring traffic");
    wait_cycles(40);
    ring_configure(CONFIG_A);
    wait_config();
    probe("probes with configuration A");
    ring_configure(CONFIG_B);
    wait_config();
    probe("probes with configuration B");

    // An update without shifting exchanges back to the previous configuration
    ring_update();
    wait_config();
    probe("probes after an update alone");
    ring_update();
    wait_config();
    probe("probes after a second update alone");

    // Shift and update together: the shift wins
    pattern = {4'h5, random32(), random64()};
    ring_shift(pattern, data_out, 1'b1);
    wait_config();
    probe("probes after shift with update");
    ring_read();

    // Status after more traffic and updates
    for (int region = 0; region < 6; region++)
      write_region(300 + region, valid_context());
    drain("ring writes");
    lane_traffic(300, 4, 40, 17, 1);
    drain("ring traffic");
    wait_cycles(40);
    ring_configure('0);
    wait_config();
    probe("probes with defaults");
    ring_read();
    note($sformatf("ring: %0d status fields read back", status_fields_checked));
    if (status_fields_checked < 20)
      fail($sformatf("only %0d status fields read back", status_fields_checked));
    status_in_traffic();
  endtask

  // Updates while two lanes return a result every cycle. The held count reaches the ring side
  // only through the two stages of the request synchronizer, so a status field shows its counter
  // as it stood two ring_clk edges or more before the update, and at most six ring_clk cycles
  // before it. A result is taken two clk cycles after the lane counts it, and the upper bound
  // allows two more.
  task automatic status_in_traffic();
    localparam int ROUNDS = 12;
    logic [99:0] data_out;
    logic [15:0] status;
    int lanes[2];
    int newest;
    int oldest;
    int moving;
    longint start;
    real update_at;

    for (int round = 0; round < ROUNDS; round++) begin
      lanes[0] = round % 4;
      lanes[1] = (round + 2) % 4;
      wait_ring_cycles(round % 3);
      start = cycle + 2;
      for (int i = 0; i < 48; i++)
        push_pair(1'b1, request_of(qpn_in_lane(lanes[0], i % 3), 300), 1'b1,
                  request_of(qpn_in_lane(lanes[1], i % 3), 300), start + i);
      wait_cycles(26);
      ring_update();
      update_at = $realtime + ring_period / 2.0;
      drain("status traffic");
      ring_shift({4'(random32()), random32(), random64()}, data_out);

      moving = 0;
      for (int lane = 0; lane < 4; lane++) begin
        status = data_out[lane_lsb(lane) + 5 +: 16];
        newest = lane_results_by(lane, update_at - 2.0 * ring_period + 4.0 * clk_period);
        oldest = lane_results_by(lane, update_at - 6.0 * ring_period);
        if (newest != oldest)
          moving++;
        if (int'(status) > newest)
          fail($sformatf("round %0d: lane %0d status %0d is newer than two ring_clk edges before the update allow (%0d)",
                         round, lane, status, newest));
        else if (int'(status) < oldest)
          fail($sformatf("round %0d: lane %0d status %0d is older than six ring_clk cycles before the update (%0d)",
                         round, lane, status, oldest));
      end
      if (moving < 2)
        fail($sformatf("round %0d: only %0d status fields moved around the update, so the case was not made", round,
                       moving));
    end
    note($sformatf("status during traffic: %0d updates done", ROUNDS));
  endtask

  // Phase update_timing of run ring. Each round makes one update alone, 11 to 14 ring_clk cycles
  // after the one before, which swaps every lane between deny 0100 and deny 0000, while one lane
  // takes a remote read (access bit 2) in every cycle, so every update changes the reads' outcome.
  //
  // The bound is counted in edges of both clocks. With no transfer on its way, the toggle flips at
  // the ring_clk edge after the one at which the update acts. The clk side loads the new
  // configuration at the third clk edge after the flip and the lane's configuration register
  // takes it at the fourth. A request accepted at clk edge A enters the stage 6 register at edge
  // A + 5, and stage 6 compares it with deny in the cycle that follows, so every request accepted
  // from 5 cycles before that fourth edge on must see the new configuration. One clk edge is added
  // for a synchronizer sample that misses the flip, which puts the bound 5 cycles before the fifth
  // clk edge after the flip. Requests accepted earlier may see either configuration.
  localparam int TIMING_ROUNDS = 20;
  localparam logic [4:0] TIMING_DENY = 5'b0_0100;

  int timing_lane;
  bit timing_stop;
  int timing_tags[$];
  int timing_lane_of_tag[int];

  function automatic logic [191:0] remote_read(int lane, int number);
    return make_request(24'(probe_region), 8'h3C, qpn_in_lane(lane, number), 24'h00C0DE,
                        64'h0000_4000_0000_0100, 32'h40, 4'b0100, next_tag());
  endfunction

  // Offer one remote read a cycle into the lane of the round until the rounds are done
  task automatic timing_reads();
    logic [191:0] read;
    int count;
    while (!timing_stop) begin
      while (room(2)) begin
        read = remote_read(timing_lane, 920 + count % 3);
        timing_tags.push_back(int'(read[191:180]));
        timing_lane_of_tag[int'(read[191:180])] = timing_lane;
        push_request(read, count % 2);
        count++;
      end
      @(clk_tick);
    end
  endtask

  task automatic run_update_timing();
    int lane_of_round[TIMING_ROUNDS];
    logic [3:0] old_status[TIMING_ROUNDS];
    logic [3:0] new_status[TIMING_ROUNDS];
    real act_at[TIMING_ROUNDS];
    real bound_at[TIMING_ROUNDS];
    real flip_at;
    real after_edge;
    real accepted_at;
    real window_end;
    real first_late;
    real last_old;
    logic [191:0] sample;
    logic [3:0] status;
    int checked;
    int late;
    int checked_all;
    int cycles_before;
    int tightest;
    int tag;

    power_up();
    write_probe_region();
    drain("probe region");
    ring_configure({4{TIMING_DENY}});
    wait_config();

    // Fill every lane's cache with the probe region, so that every read hits
    for (int lane = 0; lane < 4; lane++)
      push_request(remote_read(lane, 920), lane % 2);
    drain("update timing: caches filled");
    sample = remote_read(0, 920);
    find_edges();
    wait_ring_cycles(10);

    timing_stop = 1'b0;
    timing_lane = 0;
    timing_tags.delete();
    timing_lane_of_tag.delete();
    fork
      timing_reads();
      begin
        for (int round = 0; round < TIMING_ROUNDS; round++) begin
          timing_lane = round % 4;
          lane_of_round[round] = timing_lane;
          wait_ring_cycles(3 + round % 4);
          old_status[round] = check_status(sample, context_now[probe_region], 1'b1,
                                           lane_config_now(timing_lane));
          ring_update();
          new_status[round] = check_status(sample, context_now[probe_region], 1'b1,
                                           lane_config_now(timing_lane));

          // Count the bound from the update's own edge
          act_at[round] = $realtime + ring_period / 2.0;
          flip_at = edge_after(ring_rise, ring_period, act_at[round], 1);
          bound_at[round] = edge_after(clk_rise, clk_period, flip_at, 5) - 5.0 * clk_period;
          after_edge = flip_at - (edge_after(clk_rise, clk_period, flip_at, 1) - clk_period);
          note($sformatf("round %0d: lane %0d reads, the toggle flips %0.0f ps after a clk edge, bound %0.3f ns after the update's edge",
                         round, timing_lane, after_edge * 1000.0, bound_at[round] - act_at[round]));
          if (new_status[round] == old_status[round])
            fail($sformatf("bench: round %0d: the update leaves the outcome of a remote read at %0d, so the case was not made",
                           round, new_status[round]));
          wait_ring_cycles(6);
        end
        timing_stop = 1'b1;
      end
    join
    drain("update timing reads");

    // Reads accepted from the bound until the next update must have the new outcome
    tightest = -1;
    for (int round = 0; round < TIMING_ROUNDS; round++) begin
      window_end = round + 1 < TIMING_ROUNDS ? act_at[round + 1] : $realtime;
      checked = 0;
      late = 0;
      first_late = 0.0;
      last_old = 0.0;
      foreach (timing_tags[i]) begin
        tag = timing_tags[i];
        if (timing_lane_of_tag[tag] != lane_of_round[round] || !accepted_at_of_tag.exists(tag))
          continue;
        accepted_at = accepted_at_of_tag[tag];
        if (accepted_at < act_at[round] || accepted_at >= window_end)
          continue;
        if (!status_of_tag.exists(tag)) begin
          fail($sformatf("round %0d: no result for tag 0x%03h", round, tag));
          continue;
        end
        status = status_of_tag[tag];
        if (accepted_at < bound_at[round] - 0.001) begin
          if (status == old_status[round] && accepted_at > last_old)
            last_old = accepted_at;
          continue;
        end
        checked++;
        if (status == old_status[round]) begin
          if (late == 0)
            first_late = accepted_at;
          late++;
        end
      end
      if (late != 0)
        fail($sformatf("round %0d: %0d reads into lane %0d accepted at or after the bound got status %0d of the old configuration, the first %0d cycles after the bound, where the new one gives %0d",
                       round, late, lane_of_round[round], old_status[round],
                       $rtoi((first_late - bound_at[round]) / clk_period + 0.5), new_status[round]));
      checked_all += checked;
      if (checked == 0)
        fail($sformatf("round %0d: no read accepted between the bound and the next update, so the case was not made",
                       round));
      if (last_old > 0.0) begin
        cycles_before = $rtoi((bound_at[round] - last_old) / clk_period + 0.5);
        if (tightest < 0 || cycles_before < tightest)
          tightest = cycles_before;
      end
    end
    note($sformatf("update timing: %0d rounds, %0d reads, %0d of them checked after the bound, the latest old outcome %0d cycles before it",
                   TIMING_ROUNDS, timing_tags.size(), checked_all, tightest));
  endtask

  // Traffic with misses while a reset hits
  task automatic reset_in_traffic(bit main, bit ring, real low_ns, string what);
    bit stop;
    longint stalls_before;
    stalls_before = stall_cycles;
    fork
      begin
        while (!stop) begin
          while (room(4))
            push_pair(chance(90), request_of(qpn_in_lane(random_below(4), random_below(8)),
                                             random_below(64) * 7),
                      chance(90), request_of(qpn_in_lane(random_below(4), random_below(8)),
                                             random_below(64) * 7));
          if (updates.size() == 0 && chance(10))
            write_region(random_below(64) * 7, valid_context());
          @(clk_tick);
        end
      end
      begin
        set_ready(80, 80);
        wait_cycles(150);
        #0.2;
        reset_pulse(main, ring, low_ns);
        push_request(request_of(qpn_in_lane(random_below(4), 9), 7), 0);
        wait_cycles(100);
        stop = 1'b1;
      end
    join
    drain(what);
    note($sformatf("%s: %0d stalled cycles", what, stall_cycles - stalls_before));
    if (ring && !main && low_ns > 100.0 && stall_cycles == stalls_before)
      fail("req0_ready never fell while ring_rst_n held the lanes");
  endtask

  // Check both sides of the configuration once it has settled
  task automatic check_after_reset(string what);
    write_probe_region();
    drain(what);
    wait_config();
    probe(what);
  endtask

  task automatic run_resets();
    real shortest;
    shortest = min_reset_ns();
    power_up();
    check_after_reset("after power-up");

    // Each reset alone in mid-traffic, and together
    ring_configure(CONFIG_A);
    reset_in_traffic(1'b1, 1'b0, shortest, "rst_n alone in traffic");
    check_after_reset("configuration kept by rst_n");
    reset_in_traffic(1'b0, 1'b1, 300.0, "ring_rst_n alone in traffic");
    check_after_reset("defaults after ring_rst_n");
    ring_read();
    ring_configure(CONFIG_B);
    reset_in_traffic(1'b1, 1'b1, shortest, "both in traffic");
    check_after_reset("defaults after both");

    // Shortest resets, alone and together, with a request in the first cycle after each
    for (int kind = 1; kind <= 3; kind++) begin
      ring_configure(CONFIG_A);
      wait_config();
      wait_cycles(3);
      #0.3;
      reset_pulse(kind[0], kind[1], shortest);
      push_request(request_of(qpn_in_lane(kind, 9), probe_region), 1);
      check_after_reset($sformatf("shortest reset, rst_n %0d ring_rst_n %0d", kind[0], kind[1]));
    end

    checks_wait_for_ring_end();

    // A reset in each ring cycle of a configuration's way to the clk side
    for (int kind = 1; kind <= 3; kind++) begin
      for (int delay = 0; delay < 6; delay++) begin
        ring_configure(delay % 2 == 0 ? CONFIG_A : CONFIG_B);
        wait_ring_cycles(delay);
        #(ring_period / 2.0 + 0.5);
        reset_pulse(kind[0], kind[1], shortest);
        check_after_reset($sformatf("reset %0d ring cycles into a transfer, rst_n %0d ring_rst_n %0d",
                                    delay, kind[0], kind[1]));
      end
    end

    // R6: each reset alone and both, after an odd and an even number of updates since both resets
    for (int count = 1; count <= 2; count++) begin
      for (int kind = 1; kind <= 3; kind++) begin
        wait_cycles(3);
        #0.3;
        reset_pulse(1'b1, 1'b1, shortest);
        write_probe_region();
        drain("probe region");
        for (int i = 0; i < count; i++)
          ring_configure(i == count - 1 ? CONFIG_A : CONFIG_B);
        wait_config();
        probe($sformatf("%0d updates after both resets", count));
        #0.3;
        reset_pulse(kind[0], kind[1], shortest);
        check_after_reset($sformatf("%0d updates, then rst_n %0d ring_rst_n %0d", count, kind[0],
                                    kind[1]));

        // Read the ring side's configuration back through an exchange
        ring_update();
        ring_read();
      end
    end

    // An update in the ring cycle right after rst_n rises
    for (int phase = 0; phase < 2; phase++) begin
      ring_configure(CONFIG_A);
      ring_configure(CONFIG_B);
      wait_config();
      #(0.3 + 1.1 * phase);
      reset_pulse(1'b1, 1'b0, shortest);
      ring_update();
      check_after_reset($sformatf("update right after rst_n, phase %0d", phase));
    end

    held_through_ring_reset();
  endtask

  // A request offered as rst_n rises, in each lane. Its check waits for the first transfer from
  // the ring end of the lane's crossing, which leaves reset two ring_clk edges after the lane's
  // reset register (third clk edge) and then flips its toggle. The toggle loads at the third clk
  // edge after it, the hold register at the fourth, and stages 4 to 9 follow, so the result is
  // taken at the tenth clk edge after the toggle at the earliest. The check allows two edges less.
  task automatic checks_wait_for_ring_end();
    localparam int EDGES = 8;
    logic [191:0] request;
    real released;
    real lane_reset_at;
    real toggle_at;
    real earliest;
    real taken;
    int tag;

    for (int lane = 0; lane < 4; lane++) begin
      find_edges();
      wait_cycles(3);
      #0.3;
      reset_pulse(1'b1, 1'b0, min_reset_ns());
      released = $realtime;
      request = request_of(qpn_in_lane(lane, 12), probe_region);
      tag = int'(request[191:180]);
      push_request(request, lane % 2);
      drain($sformatf("lane %0d: first check after rst_n", lane));

      lane_reset_at = edge_after(clk_rise, clk_period, released, 3);
      toggle_at = edge_after(ring_rise, ring_period, lane_reset_at, 3);
      earliest = edge_after(clk_rise, clk_period, toggle_at, EDGES);
      if (!taken_at_of_tag.exists(tag)) begin
        fail($sformatf("lane %0d: no result for the check offered as rst_n rose", lane));
        continue;
      end
      taken = taken_at_of_tag[tag];
      note($sformatf("lane %0d: first check after rst_n taken %0.3f ns after the release, ring end toggles at %0.3f ns, earliest allowed %0.3f ns",
                     lane, taken - released, toggle_at - released, earliest - released));
      if (taken < earliest - 0.001)
        fail($sformatf("lane %0d: the check offered as rst_n rose was taken %0.3f ns after the release, before the configuration could cross (%0.3f ns)",
                       lane, taken - released, earliest - released));
    end
    check_after_reset("configuration after the first checks");
  endtask

  // Hits that deny refuses wait behind held results while ring_rst_n resets the configuration.
  // The oldest ones sit in the result path and the youngest in stage 6, with nothing behind it.
  // All of them must finish with the old configuration, and a request accepted once the default
  // is due must be checked with the default.
  task automatic held_through_ring_reset();
    localparam int HELD = 7;
    logic [3:0][4:0] lane_configs;
    logic [191:0] held[HELD];
    logic [191:0] later;
    logic [23:0] qpn;
    longint start;
    int tag;

    write_probe_region();
    drain("probe region");
    for (int lane = 0; lane < 4; lane++) begin
      lane_configs = '0;
      lane_configs[lane] = 5'b0_0001;
      ring_configure(lane_configs);
      wait_config();
      qpn = qpn_in_lane(lane, 910);
      single(qpn, probe_region, tag);

      // Local reads, three cycles apart, into a lane whose results are held
      ready_low[0] = 1'b1;
      ready_low[1] = 1'b1;
      start = cycle + 2;
      for (int i = 0; i < HELD; i++) begin
        held[i] = make_request(24'(probe_region), 8'h3C, qpn, 24'h00C0DE, 64'h0000_4000_0000_0100,
                               32'h40, 4'b0001, next_tag());
        push_request(held[i], i % 2, start + 3 * i);
      end
      wait_cycles(3 * HELD + 40);
      reset_pulse(1'b0, 1'b1, 300.0);
      wait_ring_usable();
      wait_config();
      later = make_request(24'(probe_region), 8'h3C, qpn, 24'h00C0DE, 64'h0000_4000_0000_0100,
                           32'h40, 4'b0001, next_tag());
      push_request(later, 0);
      wait_cycles(40);
      drain("held through a ring reset");
      for (int i = 0; i < HELD; i++)
        expect_status(int'(held[i][191:180]), 4'd5, $sformatf("lane %0d: held check %0d denied before ring_rst_n",
                                                            lane, i));
      expect_status(int'(later[191:180]), 4'd0, $sformatf("lane %0d: check accepted after the default", lane));
    end
    note("checks held through a ring reset: 4 lanes done");
  endtask

  // Ring run, phases after_reset and last_update
  // Whatever clk does, the first configuration transfer after a reset must arrive, and the last
  // configuration written must reach the clk side once clk runs again.

  // Bound on the results once clk runs again, in clk cycles from its first rising edge. The last
  // configuration is due within 4 clk, then 4 ring_clk, then 8 clk edges (at most 35 cycles at
  // 888 ps and 5 ns), an update without other traffic is done within 16 cycles, the requests are
  // offered by cycle 40 over 4 cycles, and a miss takes at most 19 cycles, some more where the
  // four lanes miss one region in its bank at once. That is under 100 cycles; 300 gives three times
  // as much, while a configuration that never reaches a lane lets it start no check at all.
  localparam int STOPPED_RESULT_CYCLES = 300;

  // Requests of the second phase are offered this many cycles after clk runs again, once the
  // configuration is due. Those of the first phase are offered in the cycle after it is due.
  localparam int STOPPED_OFFER_CYCLES = 40;

  real stopped_at;
  real restart_at;
  longint restart_cycle;
  real config_due;
  int stopped_cases;

  // Each case of the first phase reports at most a few errors of its own, and every case is to
  // be seen, so the limit of this run is above the bench's usual 20
  task automatic stopped_setup();
    max_errors = 60;
  endtask

  // Distance from a time to the nearest of the edges that fall every spacing from reference
  function automatic real edge_distance(real at, real reference, real spacing);
    real offset;
    offset = at - reference - spacing * $floor((at - reference) / spacing);
    return offset < spacing - offset ? offset : spacing - offset;
  endfunction

  // Go to a time 0.3 ns after a falling clk edge from which a pulse of low_ns starts and ends at
  // least 0.1 ns away from every edge of both clocks
  task automatic clear_of_edges(real low_ns);
    real ring_fall;
    real clk_fall;
    @(ring_tick);
    ring_fall = $realtime;
    forever begin
      @(clk_tick);
      clk_fall = $realtime;
      #0.3;
      if (edge_distance($realtime, ring_fall, ring_period / 2.0) > 0.1
          && edge_distance($realtime + low_ns, ring_fall, ring_period / 2.0) > 0.1
          && edge_distance($realtime + low_ns, clk_fall, clk_period / 2.0) > 0.1)
        break;
    end
  endtask

  // Stop clk after a number of rising edges: it falls half a period after the last one and stays
  // low, while ring_clk runs on
  task automatic stop_clk(int rises);
    repeat (rises) @(clk_rise_tick);
    clk_hold = 1'b1;
    stopped_at = $realtime;
    #(clk_period);
    note($sformatf("clk stopped low after %0d rising edges, ring_clk runs", rises));
  endtask

  // Run clk again. Every configuration sent while clk was stopped is due, in the model, once clk
  // has run 4 edges, then ring_clk 4 edges, then clk 8 edges, counted from the first rising edge
  // of clk; requests accepted from then on must see the last configuration written.
  task automatic run_clk();
    real ring_rise;
    real clk_fourth;
    real ring_fourth;
    @(ring_tick);
    ring_rise = $realtime + ring_period / 2.0;
    clk_hold = 1'b0;
    @(clk_rise_tick);
    restart_at = $realtime;
    restart_cycle = cycle;
    clk_fourth = restart_at + 3.0 * clk_period;
    ring_fourth = edge_after(ring_rise, ring_period, clk_fourth, 4);
    config_due = edge_after(restart_at, clk_period, ring_fourth, 8);
    for (int lane = 0; lane < 4; lane++)
      foreach (configs[lane][index])
        if (configs[lane][index].effective > stopped_at && configs[lane][index].effective < config_due)
          configs[lane][index].effective = config_due;
    if (config_due > restart_at + real'(STOPPED_OFFER_CYCLES - 1) * clk_period)
      fail($sformatf("bench: the configuration is due %0.3f ns after clk runs again, after the requests",
                     config_due - restart_at));
    note($sformatf("clk runs again after %0.3f ns stopped, configuration due %0.3f ns later",
                   restart_at - stopped_at, config_due - restart_at));
  endtask

  // Wait until every request is answered and every update done, but no later than a cycle
  task automatic settle(string what, longint deadline, output bit done, input bit report = 1'b1);
    set_ready(100, 100);
    while (!(driver_idle() && quiet()) && cycle < deadline)
      @(clk_tick);
    done = driver_idle() && quiet();
    if (!done && report)
      fail($sformatf("%s: %0d results and %0d updates still owed %0d cycles after clk ran again (limit %0d), %0d pairs unsent",
                     what, outstanding, updates_owed.size(), cycle - restart_cycle,
                     STOPPED_RESULT_CYCLES, pairs.size()));
  endtask

  // After a case that failed, both resets with both clocks running, so that the next case starts
  // clean
  task automatic recover(string what);
    bit done;
    note($sformatf("%s: both resets, to go on with the next case", what));
    clk_hold = 1'b0;
    pairs.delete();
    updates.delete();
    wait_cycles(3);
    #0.3;
    reset_pulse(1'b1, 1'b1, min_reset_ns());
    wait_cycles(60);
    restart_cycle = cycle;
    settle({what, ": after both resets"}, cycle + STOPPED_RESULT_CYCLES, done);
  endtask

  // Shift a configuration in and exchange it while clk is stopped. The status fields are left out
  // of the ring model's checks here, because after ring_rst_n alone they read 0 until the status
  // crossing has sent again, which needs clk.
  task automatic configure_while_stopped(logic [3:0][4:0] lane_configs);
    ring_configure(lane_configs);
    for (int lane = 0; lane < 4; lane++)
      ring_known[lane_lsb(lane) + 5 +: 16] = '0;
    ring_known[84 +: 16] = '0;
  endtask

  // A request inside a region with the given access types
  function automatic logic [191:0] request_with_access(logic [23:0] qpn, int region,
                                                       logic [3:0] access);
    logic [255:0] value;
    value = context_now[region];
    return make_request(24'(region), value[159:152], qpn, value[151:128], value[63:0] + 64'h100,
                        32'h40, access, next_tag());
  endfunction

  // Case A: a reset with both clocks running, clk stopped a few cycles after the release, and a
  // configuration written through the ring while it is stopped. Each lane must load it once clk
  // runs again and start checks with it. Before the reset the lanes hold another configuration,
  // so that each of the old, the default and the new one gives other results.
  localparam logic [4:0] STOPPED_BEFORE = 5'b0_1011;
  localparam logic [4:0] STOPPED_DENY = 5'b0_0100;

  task automatic reset_clk_stopped(bit main, bit ring, int rises);
    localparam logic [3:0] ACCESS[8] = '{4'b0100, 4'b0001, 4'b1100, 4'b0010,
                                         4'b0101, 4'b1000, 4'b1111, 4'b0000};
    string what;
    logic [191:0] request[8];
    int tag[8];
    int lane;
    bit done;
    longint start;
    int wrong;
    int missing;
    real last;
    logic [3:0] wanted;

    if (main && ring)
      what = "both resets";
    else if (main)
      what = "rst_n alone";
    else
      what = "ring_rst_n alone";
    what = $sformatf("%s, clk stopped %0d cycles after the release", what, rises);
    ring_configure({4{STOPPED_BEFORE}});
    wait_config();

    // Both resets or one of them for 30 ns, clk stopped a few cycles after the release, then
    // deny 0100 in every lane by 100 shifts and one update while ring_clk runs
    clear_of_edges(30.0);
    reset_pulse(main, ring, 30.0);
    stop_clk(rises);
    configure_while_stopped({4{STOPPED_DENY}});
    wait_ring_cycles(10);
    run_clk();

    // Region 0 allows every access; 8 requests on 8 queue pairs, two in each lane, in 4 cycles
    write_region(0, valid_context(4'hF));
    settle({what, ": region 0 written"}, restart_cycle + STOPPED_RESULT_CYCLES, done);
    if (!done) begin
      recover(what);
      return;
    end
    // The first of them at the first rising edge after the one at which the configuration is due
    // (a pair due in cycle restart_cycle + k is taken at the edge k + 1 periods after the restart)
    start = restart_cycle + longint'($floor((config_due - restart_at) / clk_period + 0.5));
    if (start <= cycle)
      start = cycle + 1;
    for (int i = 0; i < 8; i++) begin
      lane = (i + i / 4) % 4;
      request[i] = request_with_access(qpn_in_lane(lane, 700 + i), 0, ACCESS[i]);
      tag[i] = int'(request[i][191:180]);
    end
    for (int i = 0; i < 4; i++)
      push_pair(1'b1, request[2 * i], 1'b1, request[2 * i + 1], start + i);
    settle({what, ": 8 requests"}, restart_cycle + STOPPED_RESULT_CYCLES, done, 1'b0);

    // Outcome of deny 0100 for each access type
    wrong = 0;
    missing = 0;
    last = restart_at;
    for (int i = 0; i < 8; i++) begin
      wanted = ACCESS[i][2] ? STATUS_RIGHTS : STATUS_OK;
      if (!status_of_tag.exists(tag[i]))
        missing++;
      else begin
        if (restart_at + real'(accepted_of_tag[tag[i]] - restart_cycle + 1) * clk_period < config_due + 0.001)
          fail($sformatf("bench: %s: request %0d accepted before the configuration was due", what, i));
        if (status_of_tag[tag[i]] !== wanted) begin
          if (wrong == 0)
            fail($sformatf("%s: access %04b in lane %0d got status %0d, deny 0100 gives %0d", what,
                           ACCESS[i], (i + i / 4) % 4, status_of_tag[tag[i]], wanted));
          wrong++;
        end
        if (taken_at_of_tag[tag[i]] > last)
          last = taken_at_of_tag[tag[i]];
      end
    end
    if (missing != 0)
      fail($sformatf("%s: %0d of 8 results missing %0d cycles after clk ran again (limit %0d), so a lane started no check",
                     what, missing, cycle - restart_cycle, STOPPED_RESULT_CYCLES));
    else if (!done)
      fail($sformatf("%s: %0d results and %0d updates owed %0d cycles after clk ran again", what,
                     outstanding, updates_owed.size(), cycle - restart_cycle));
    if (wrong > 1)
      fail($sformatf("%s: %0d of 8 results with another status than deny 0100 gives", what, wrong));
    stopped_cases++;
    if (!done) begin
      recover(what);
      return;
    end
    note($sformatf("%s: 8 results with deny 0100, the last %0.0f cycles after clk ran again", what,
                   (last - restart_at) / clk_period));
  endtask

  task automatic run_reset_clk_stopped();
    power_up();
    for (int kind = 3; kind >= 1; kind--)
      for (int rises = 3; rises <= 11; rises++)
        reset_clk_stopped(kind[0], kind[1], rises);
    note($sformatf("resets with clk stopped after the release: %0d cases", stopped_cases));
  endtask

  // Case B: 1 to 4 configurations written through the ring while clk is stopped, 40 cycles after
  // both resets. The last one must be the one used once clk runs again. With two of them, deny
  // 0001 then deny 0110, a remote read of a region that allows every access fails RIGHTS.
  task automatic updates_clk_stopped(int count);
    localparam logic [4:0] SEQUENCE[4] = '{5'b1_1001, 5'b1_0000, 5'b0_0001, 5'b0_0110};
    string what;
    logic [191:0] remote_read;
    bit done;
    longint start;

    what = $sformatf("%0d updates while clk was stopped", count);
    clear_of_edges(30.0);
    reset_pulse(1'b1, 1'b1, 30.0);
    stop_clk(40);
    for (int i = 4 - count; i < 4; i++)
      configure_while_stopped({4{SEQUENCE[i]}});
    wait_ring_cycles(10);
    run_clk();

    write_probe_region();
    settle({what, ": probe region written"}, restart_cycle + STOPPED_RESULT_CYCLES, done);
    if (!done) begin
      recover(what);
      return;
    end
    start = restart_cycle + STOPPED_OFFER_CYCLES;
    if (start <= cycle)
      start = cycle + 1;
    remote_read = make_request(24'(probe_region), 8'h3C, qpn_in_lane(0, 800), 24'h00C0DE,
                               64'h0000_4000_0000_0100, 32'h40, 4'b0100, next_tag());
    push_request(remote_read, 0, start);

    // And every configuration bit of every lane against the model's last configuration
    push_probes(810);
    settle({what, ": remote read and probes"}, restart_cycle + STOPPED_RESULT_CYCLES, done);
    expect_status(int'(remote_read[191:180]), STATUS_RIGHTS,
                  $sformatf("%s: remote read in lane 0 with deny 0110 last", what));
    if (!done) begin
      recover(what);
      return;
    end
    note($sformatf("%s: the last configuration is used in every lane", what));
  endtask

  task automatic run_updates_clk_stopped();
    power_up();
    for (int count = 1; count <= 4; count++)
      updates_clk_stopped(count);
  endtask

  // Phase status_cleared of run ring. ring_rst_n alone is asserted with both clocks running and
  // clk is stopped before its release, so no status transfer can start and every status field
  // must read 0. The ring side's acknowledge flips every third ring_clk cycle while both clocks
  // run, so each case moves the assertion by one more ring_clk cycle to meet both of its values.
  localparam int CLEARED_CASES = 8;

  int cleared_stale;

  function automatic string describe_status(logic [99:0] vector);
    return $sformatf("top %0d, lanes %0d %0d %0d %0d", vector[84 +: 16],
                     vector[lane_lsb(0) + 5 +: 16], vector[lane_lsb(1) + 5 +: 16],
                     vector[lane_lsb(2) + 5 +: 16], vector[lane_lsb(3) + 5 +: 16]);
  endfunction

  function automatic bit status_known();
    bit known;
    known = ring_known[84 +: 16] == '1;
    for (int lane = 0; lane < 4; lane++)
      known &= ring_known[lane_lsb(lane) + 5 +: 16] == '1;
    return known;
  endfunction

  task automatic cleared_status(int delay);
    logic [99:0] data_out;
    bit stale;

    // Assert ring_rst_n alone, stop clk while it is low, then release it
    wait_ring_cycles(delay);
    #0.3;
    assert_resets(1'b0, 1'b1);
    #100.0;
    stop_clk(1);
    @(ring_tick);
    #0.3;
    release_resets(1'b0, 1'b1);

    // Exchange and read with clk stopped, the status fields checked here against 0
    ring_update();
    ring_known[84 +: 16] = '0;
    for (int lane = 0; lane < 4; lane++)
      ring_known[lane_lsb(lane) + 5 +: 16] = '0;
    ring_shift({4'(random32()), random32(), random64()}, data_out);
    stale = data_out[84 +: 16] != '0;
    for (int lane = 0; lane < 4; lane++)
      stale |= data_out[lane_lsb(lane) + 5 +: 16] != '0;
    if (stale) begin
      cleared_stale++;
      fail($sformatf("ring_rst_n %0d ring_clk cycles after the last read: status %s read with clk stopped since the reset, where every field reads 0 until the first transfer",
                     delay, describe_status(data_out)));
    end else begin
      note($sformatf("ring_rst_n %0d ring_clk cycles after the last read: every status field reads 0 with clk stopped",
                     delay));
    end

    // Run clk again, after which the first transfer brings the counts back
    run_clk();
    wait_ring_cycles(10);
    ring_update();
    if (!status_known())
      fail($sformatf("bench: ring_rst_n %0d ring_clk cycles after the last read: the status fields are not settled for the read after clk ran again",
                     delay));
    ring_read();
  endtask

  task automatic run_cleared_status();
    power_up();

    // Counts in every node
    for (int region = 0; region < 4; region++)
      write_region(400 + region, valid_context());
    drain("status writes");
    lane_traffic(400, 9, 4, 6, 3);
    drain("status traffic");
    wait_cycles(40);
    ring_update();
    if (!status_known() || done_since_reset == 0 || lane_results[0] == 0 || lane_results[1] == 0
        || lane_results[2] == 0 || lane_results[3] == 0)
      fail($sformatf("bench: status %s before the resets, so the case was not made",
                     describe_status(ring_model)));
    ring_read();

    cleared_stale = 0;
    for (int delay = 0; delay < CLEARED_CASES; delay++)
      cleared_status(delay);
    note($sformatf("status after ring_rst_n with clk stopped: %0d cases, %0d of them stale",
                   CLEARED_CASES, cleared_stale));
  endtask

endpackage
