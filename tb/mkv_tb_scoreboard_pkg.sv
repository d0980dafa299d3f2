// Bench scoreboard
`timescale 1ns/1ps

package mkv_tb_scoreboard_pkg;

  import mkv_ref_pkg::*;
  import mkv_tb_env_pkg::*;

  // Versions of each region since rst_n, version 0 standing for unwritten
  typedef struct {
    bit           written;
    logic [255:0] value;
  } version_t;

  version_t versions[REGIONS][$];
  int committed[REGIONS];

  // Updates accepted and not yet done, in order
  typedef struct {
    int     region;
    int     version;
    longint accepted;
  } owed_t;

  owed_t updates_owed[$];
  longint overdue_reported = -1;

  // Lane configuration on the ring side, and every version the clk side may still use
  typedef struct {
    logic [4:0] value;
    real        effective;
  } config_version_t;

  config_version_t configs[4][$];
  logic [4:0] ring_config[4];

  // Requests owed a result, by queue pair
  typedef struct {
    logic [191:0] request;
    int           lane;
    int           version_floor;
    int           config_floor;
    longint       accepted;
  } entry_t;

  entry_t expected[int][$];
  int outstanding;
  int max_outstanding;

  // Counters of the whole run
  longint accepted_count;
  longint results_count;
  longint updates_accepted;
  longint updates_done;
  longint accepted_in_lane[4];
  longint lost_count;
  int update_limit = 32;
  int max_update_latency;

  // Counters since rst_n, as the status fields show them, with the time of each result
  int lane_results[4];
  real lane_result_at[4][$];
  int done_since_reset;
  real last_activity;

  // Outcome of each tag, for runs that look at single checks
  int latency_of_tag[int];
  logic [3:0] status_of_tag[int];
  longint accepted_of_tag[int];
  real accepted_at_of_tag[int];
  real taken_at_of_tag[int];

  function automatic string describe(logic [191:0] result);
    return $sformatf("{key %08h qpn %06h tag %03h status %0d offset %016h table %014h}",
                     result[31:0], result[55:32], result[67:56], result[71:68], result[135:72],
                     result[191:136]);
  endfunction

  // Reset of the model
  function automatic void reset_regions();
    for (int region = 0; region < REGIONS; region++) begin
      versions[region].delete();
      versions[region].push_back('{written: 1'b0, value: '0});
      committed[region] = 0;
    end
    updates_owed.delete();
  endfunction

  function automatic void reset_configs();
    for (int lane = 0; lane < 4; lane++) begin
      configs[lane].delete();
      configs[lane].push_back('{value: 5'd0, effective: 0.0});
      ring_config[lane] = 5'd0;
    end
  endfunction

  // Drop what rst_n lets the block lose, once the clk domain is in reset
  function automatic void flush(real at);
    if (outstanding != 0 || updates_owed.size() != 0)
      note($sformatf("rst_n drops %0d results and %0d updates owed", outstanding,
                     updates_owed.size()));
    lost_count += outstanding;
    expected.delete();
    outstanding = 0;
    reset_regions();
    for (int lane = 0; lane < 4; lane++) begin
      lane_results[lane] = 0;
      lane_result_at[lane].delete();
    end
    done_since_reset = 0;
    last_activity = at;
  endfunction

  // Configuration versions
  function automatic void add_config(int lane, logic [4:0] value, real effective);
    configs[lane].push_back('{value: value, effective: effective});
  endfunction

  function automatic int config_floor_at(int lane, real at);
    for (int index = configs[lane].size() - 1; index > 0; index--)
      if (configs[lane][index].effective <= at)
        return index;
    return 0;
  endfunction

  function automatic logic [4:0] config_at(int lane, real at);
    return configs[lane][config_floor_at(lane, at)].value;
  endfunction

  // Request accepted at the coming edge
  function automatic void accept_request(logic [191:0] request, real at);
    entry_t entry;
    int qpn;
    qpn = int'(request[55:32]);
    entry.request = request;
    entry.lane = int'(lane_of(request[55:32]));
    entry.version_floor = request[31:8] < REGIONS ? committed[request[31:8]] : 0;
    entry.config_floor = config_floor_at(entry.lane, at);
    entry.accepted = cycle;
    expected[qpn].push_back(entry);
    accepted_of_tag[int'(request[191:180])] = cycle;
    accepted_at_of_tag[int'(request[191:180])] = at;
    outstanding++;
    accepted_count++;
    accepted_in_lane[entry.lane]++;
    if (outstanding > max_outstanding)
      max_outstanding = outstanding;
  endfunction

  // Any version from the floor on may be seen, and any configuration from its floor on
  function automatic bit result_allowed(entry_t entry, logic [191:0] result,
                                        output logic [191:0] wanted);
    int region;
    int last_version;
    bit first;
    logic [191:0] candidate;
    first = 1'b1;
    wanted = '0;
    region = entry.request[31:8] < REGIONS ? int'(entry.request[31:8]) : -1;
    last_version = region < 0 ? entry.version_floor : versions[region].size() - 1;
    for (int version = entry.version_floor; version <= last_version; version++) begin
      for (int index = entry.config_floor; index < configs[entry.lane].size(); index++) begin
        if (region < 0)
          candidate = check(entry.request, '0, 1'b0, configs[entry.lane][index].value);
        else
          candidate = check(entry.request, versions[region][version].value,
                            versions[region][version].written, configs[entry.lane][index].value);
        if (first)
          wanted = candidate;
        first = 1'b0;
        if (candidate == result)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Result taken at the coming edge
  function automatic void take_result(int port, logic [191:0] result, real at);
    entry_t entry;
    int qpn;
    logic [191:0] wanted;
    results_count++;
    last_activity = at;
    if ($isunknown(result)) begin
      fail($sformatf("res%0d_data has unknown bits", port));
      return;
    end
    qpn = int'(result[55:32]);
    if (!expected.exists(qpn) || expected[qpn].size() == 0) begin
      fail($sformatf("res%0d: result with no request owed %s", port, describe(result)));
      return;
    end
    entry = expected[qpn].pop_front();
    outstanding--;
    lane_results[entry.lane]++;
    lane_result_at[entry.lane].push_back(at);
    latency_of_tag[int'(result[67:56])] = int'(cycle - entry.accepted);
    status_of_tag[int'(result[67:56])] = result[71:68];
    taken_at_of_tag[int'(result[67:56])] = at;
    if (!result_allowed(entry, result, wanted))
      fail($sformatf("res%0d: request accepted in cycle %0d, expected %s, got %s", port,
                     entry.accepted, describe(wanted), describe(result)));
  endfunction

  // Results of a lane taken at or before a time, counted since rst_n
  function automatic int lane_results_by(int lane, real at);
    int count;
    count = 0;
    foreach (lane_result_at[lane][i])
      if (lane_result_at[lane][i] <= at)
        count++;
    return count;
  endfunction

  // Updates
  function automatic void accept_update(logic [9:0] index, logic [255:0] data);
    versions[index].push_back('{written: 1'b1, value: data});
    updates_owed.push_back('{region: int'(index), version: versions[index].size() - 1,
                             accepted: cycle});
    updates_accepted++;
  endfunction

  function automatic void update_done(real at);
    owed_t owed;
    int latency;
    updates_done++;
    done_since_reset++;
    last_activity = at;
    if (updates_owed.size() == 0) begin
      fail("upd_done with no update owed");
      return;
    end
    owed = updates_owed.pop_front();
    latency = int'(cycle - owed.accepted);
    if (latency > max_update_latency)
      max_update_latency = latency;
    if (latency > update_limit)
      fail($sformatf("update of region %0d accepted in cycle %0d done after %0d cycles, limit %0d",
                     owed.region, owed.accepted, latency, update_limit));
    if (owed.version > committed[owed.region])
      committed[owed.region] = owed.version;
  endfunction

  function automatic void check_overdue();
    if (updates_owed.size() == 0)
      return;
    if (cycle - updates_owed[0].accepted > update_limit
        && updates_owed[0].accepted != overdue_reported) begin
      overdue_reported = updates_owed[0].accepted;
      fail($sformatf("update of region %0d accepted in cycle %0d not done within %0d cycles",
                     updates_owed[0].region, updates_owed[0].accepted, update_limit));
    end
  endfunction

  function automatic bit quiet();
    return outstanding == 0 && updates_owed.size() == 0;
  endfunction

  // Result of a tag that a run wants to see
  function automatic void expect_status(int tag, logic [3:0] status, string what);
    if (!status_of_tag.exists(tag))
      fail($sformatf("%s: no result for tag 0x%03h", what, tag));
    else if (status_of_tag[tag] !== status)
      fail($sformatf("%s: status %0d, case written for %0d", what, status_of_tag[tag], status));
  endfunction

  function automatic void expect_hit(int tag, string what);
    if (!latency_of_tag.exists(tag))
      fail($sformatf("%s: no result for tag 0x%03h", what, tag));
    else if (latency_of_tag[tag] != 9)
      fail($sformatf("%s: tag 0x%03h took %0d cycles, a hit takes 9", what, tag, latency_of_tag[tag]));
  endfunction

  function automatic void expect_latency(int tag, int cycles, string what);
    if (!latency_of_tag.exists(tag))
      fail($sformatf("%s: no result for tag 0x%03h", what, tag));
    else if (latency_of_tag[tag] != cycles)
      fail($sformatf("%s: tag 0x%03h took %0d cycles, expected %0d", what, tag, latency_of_tag[tag], cycles));
  endfunction

  function automatic void expect_miss(int tag, string what);
    if (!latency_of_tag.exists(tag))
      fail($sformatf("%s: no result for tag 0x%03h", what, tag));
    else if (latency_of_tag[tag] <= 9)
      fail($sformatf("%s: tag 0x%03h took %0d cycles, the region cannot be cached", what, tag,
                     latency_of_tag[tag]));
  endfunction

  function automatic void summary();
    note($sformatf("summary: %0d accepted, %0d results, %0d lost to rst_n, %0d updates done, %0d errors",
                   accepted_count, results_count, lost_count, updates_done, errors));
  endfunction

endpackage
