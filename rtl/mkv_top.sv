// Memory key validation top

module mkv_top
  import mkv_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Request streams
  input  logic                   req0_valid,
  input  logic [REQ_W-1:0]       req0_data,
  output logic                   req0_ready,
  input  logic                   req1_valid,
  input  logic [REQ_W-1:0]       req1_data,
  output logic                   req1_ready,

  // Result streams
  output logic                   res0_valid,
  output logic [RES_W-1:0]       res0_data,
  input  logic                   res0_ready,
  output logic                   res1_valid,
  output logic [RES_W-1:0]       res1_data,
  input  logic                   res1_ready,

  // Context update
  input  logic                   upd_valid,
  input  logic [REGION_W-1:0]    upd_index,
  input  logic [CTX_W-1:0]       upd_data,
  output logic                   upd_ready,
  output logic                   upd_done,

  // Configuration ring
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in,
  input  logic                   ring_shift,
  input  logic                   ring_update,
  output logic                   ring_out,

  // Scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);


  localparam int LANE_SCAN_CHAINS = LANES * LANE_SCAN;

  // Size the lane queues for two requests a cycle on random queue pairs.
  // Ready leaves room in every queue for two requests of unknown lane at each
  // of the next two edges, less the sends that its credits promise. Six
  // entries hold ready low in under 1% of cycles of such a load, and four in
  // about 7%.
  localparam int QUEUE_DEPTH = 6;
  // Kept, so that synthesis names the two reset registers after these wires.
  (* keep *) logic                 top_rst_n;
  (* keep *) logic                 top_ring_rst_n;
  logic [LANES-1:0]                lane_rst_n;
  logic [LANES-1:0]                lane_ring_rst_n;

  logic                            request_ready;
  logic                            port0_valid;
  logic [1:0]                      port0_lane;
  logic [REQ_W-1:0]                port0_data;
  logic                            port1_valid;
  logic [1:0]                      port1_lane;
  logic [REQ_W-1:0]                port1_data;
  logic [LANES-1:0]                room;

  logic [LANES-1:0]                in_valid;
  logic [LANES-1:0][REQ_W-1:0]     in_data;
  logic [LANES-1:0]                in_credit;
  logic [LANES-1:0]                out_valid;
  logic [LANES-1:0][RES_W-1:0]     out_data;
  logic [LANES-1:0]                out_credit;
  logic [LANES-1:0]                rfq_valid;
  logic [LANES-1:0][REGION_W-1:0]  rfq_region;
  logic [LANES-1:0][SLOT_W-1:0]    rfq_slot;
  logic [LANES-1:0]                rfq_credit;
  logic [LANES-1:0]                fill_valid;
  logic [LANES-1:0]                fill_inval;
  logic [LANES-1:0][SLOT_W-1:0]    fill_slot;
  logic [LANES-1:0][REGION_W-1:0]  fill_region;
  logic [LANES-1:0][CTX_W-1:0]     fill_data;

  logic [LANES-1:0]                refill_valid;
  logic [LANES-1:0][REGION_W-1:0]  refill_region;
  logic [LANES-1:0][SLOT_W-1:0]    refill_slot;
  logic [LANES-1:0]                refill_grant;
  logic [LANES-1:0]                bank_grant [BANKS];

  logic                            block_reads;
  logic                            update_grant;
  logic [REGION_W-1:0]             update_index;
  logic [CTX_W-1:0]                update_data;
  logic                            inval_sent;

  logic [BANKS-1:0]                return_valid;
  logic [BANKS-1:0]                return_inval;
  logic [BANKS-1:0][1:0]           return_lane;
  logic [BANKS-1:0][SLOT_W-1:0]    return_slot;
  logic [BANKS-1:0][REGION_W-1:0]  return_region;
  logic [BANKS-1:0][CTX_W-1:0]     return_data;

  logic [LANES-1:0]                candidate_valid;
  logic [LANES-1:0][RES_W-1:0]     candidate_data;
  logic [LANES-1:0]                take;

  logic                            ring_in_q;
  logic                            ring_shift_q;
  logic                            ring_update_q;
  logic [LANES:0]                  ring_chain;

  // Resets
  mkv_reset_ctrl u_reset_ctrl (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .top_rst_n(top_rst_n),
    .top_ring_rst_n(top_ring_rst_n),
    .lane_rst_n(lane_rst_n),
    .lane_ring_rst_n(lane_ring_rst_n)
  );

  // Request ports
  mkv_top_request u_request (
    .clk(clk),
    .rst_n(top_rst_n),
    .req0_valid(req0_valid),
    .req0_data(req0_data),
    .req1_valid(req1_valid),
    .req1_data(req1_data),
    .ready(request_ready),
    .room(room),
    .port0_valid(port0_valid),
    .port0_lane(port0_lane),
    .port0_data(port0_data),
    .port1_valid(port1_valid),
    .port1_lane(port1_lane),
    .port1_data(port1_data)
  );

  assign req0_ready = request_ready;
  assign req1_ready = request_ready;

  // Lane queues, refill queues and result buffers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mkv_top_lane_queue #(
      .DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst_n(top_rst_n),
      .scan_en(scan_en),
      .write0(port0_valid && port0_lane == 2'(lane)),
      .write1(port1_valid && port1_lane == 2'(lane)),
      .port0_data(port0_data),
      .port1_data(port1_data),
      .ready(request_ready),
      .room(room[lane]),
      .in_valid(in_valid[lane]),
      .in_data(in_data[lane]),
      .in_credit(in_credit[lane])
    );

    mkv_top_refill_queue u_refill_queue (
      .clk(clk),
      .rst_n(top_rst_n),
      .rfq_valid(rfq_valid[lane]),
      .rfq_region(rfq_region[lane]),
      .rfq_slot(rfq_slot[lane]),
      .rfq_credit(rfq_credit[lane]),
      .head_valid(refill_valid[lane]),
      .head_region(refill_region[lane]),
      .head_slot(refill_slot[lane]),
      .grant(refill_grant[lane])
    );

    mkv_top_result_buffer u_result_buffer (
      .clk(clk),
      .rst_n(top_rst_n),
      .scan_en(scan_en),
      .out_valid(out_valid[lane]),
      .out_data(out_data[lane]),
      .out_credit(out_credit[lane]),
      .candidate_valid(candidate_valid[lane]),
      .candidate_data(candidate_data[lane]),
      .take(take[lane])
    );

    always_comb begin
      refill_grant[lane] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        refill_grant[lane] = refill_grant[lane] | bank_grant[bank][lane];
      end
    end
  end

  // Update register
  mkv_top_update u_update (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .upd_valid(upd_valid),
    .upd_index(upd_index),
    .upd_data(upd_data),
    .upd_ready(upd_ready),
    .upd_done(upd_done),
    .reads_pending(|refill_valid),
    .block_reads(block_reads),
    .grant(update_grant),
    .index(update_index),
    .data(update_data),
    .inval_sent(inval_sent)
  );

  // Banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    mkv_top_bank #(
      .BANK(bank)
    ) u_bank (
      .clk(clk),
      .rst_n(top_rst_n),
      .scan_en(scan_en),
      .request_valid(refill_valid),
      .request_region(refill_region),
      .request_slot(refill_slot),
      .grant(bank_grant[bank]),
      .block_reads(block_reads),
      .update_grant(update_grant && update_index[1:0] == 2'(bank)),
      .update_index(update_index),
      .update_data(update_data),
      .return_valid(return_valid[bank]),
      .return_inval(return_inval[bank]),
      .return_lane(return_lane[bank]),
      .return_slot(return_slot[bank]),
      .return_region(return_region[bank]),
      .return_data(return_data[bank])
    );
  end

  // Return crossbar
  mkv_top_crossbar u_crossbar (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .return_valid(return_valid),
    .return_inval(return_inval),
    .return_lane(return_lane),
    .return_slot(return_slot),
    .return_region(return_region),
    .return_data(return_data),
    .fill_valid(fill_valid),
    .fill_inval(fill_inval),
    .fill_slot(fill_slot),
    .fill_region(fill_region),
    .fill_data(fill_data),
    .inval_sent(inval_sent)
  );

  // Result merge
  mkv_top_merge u_merge (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .candidate_valid(candidate_valid),
    .candidate_data(candidate_data),
    .take(take),
    .res0_valid(res0_valid),
    .res0_data(res0_data),
    .res0_ready(res0_ready),
    .res1_valid(res1_valid),
    .res1_data(res1_data),
    .res1_ready(res1_ready)
  );

  // Register the ring inputs
  always_ff @(posedge ring_clk) begin
    if (!top_ring_rst_n) begin
      ring_shift_q <= 1'b0;
      ring_update_q <= 1'b0;
    end else begin
      ring_shift_q <= ring_shift;
      ring_update_q <= ring_update;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_in_q <= ring_in;
  end

  mkv_ring_top_node u_ring_node (
    .clk(clk),
    .rst_n(top_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(top_ring_rst_n),
    .ring_in(ring_in_q),
    .ring_shift(ring_shift_q),
    .ring_update(ring_update_q),
    .ring_out(ring_chain[0]),
    .count_event(upd_done)
  );

  assign ring_out = ring_chain[LANES];

  // Lanes, chained on the ring from the top node

  mkv_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_rst_n[0]),
    .ring_clk(ring_clk),
    .ring_rst_n(lane_ring_rst_n[0]),
    .in_valid(in_valid[0]),
    .in_data(in_data[0]),
    .in_credit(in_credit[0]),
    .out_valid(out_valid[0]),
    .out_data(out_data[0]),
    .out_credit(out_credit[0]),
    .rfq_valid(rfq_valid[0]),
    .rfq_region(rfq_region[0]),
    .rfq_slot(rfq_slot[0]),
    .rfq_credit(rfq_credit[0]),
    .fill_valid(fill_valid[0]),
    .fill_inval(fill_inval[0]),
    .fill_slot(fill_slot[0]),
    .fill_region(fill_region[0]),
    .fill_data(fill_data[0]),
    .ring_in(ring_chain[0]),
    .ring_shift(ring_shift_q),
    .ring_update(ring_update_q),
    .ring_out(ring_chain[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0*LANE_SCAN +: LANE_SCAN]),
    .scan_out(scan_out[0*LANE_SCAN +: LANE_SCAN])
  );

  mkv_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_rst_n[1]),
    .ring_clk(ring_clk),
    .ring_rst_n(lane_ring_rst_n[1]),
    .in_valid(in_valid[1]),
    .in_data(in_data[1]),
    .in_credit(in_credit[1]),
    .out_valid(out_valid[1]),
    .out_data(out_data[1]),
    .out_credit(out_credit[1]),
    .rfq_valid(rfq_valid[1]),
    .rfq_region(rfq_region[1]),
    .rfq_slot(rfq_slot[1]),
    .rfq_credit(rfq_credit[1]),
    .fill_valid(fill_valid[1]),
    .fill_inval(fill_inval[1]),
    .fill_slot(fill_slot[1]),
    .fill_region(fill_region[1]),
    .fill_data(fill_data[1]),
    .ring_in(ring_chain[1]),
    .ring_shift(ring_shift_q),
    .ring_update(ring_update_q),
    .ring_out(ring_chain[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1*LANE_SCAN +: LANE_SCAN]),
    .scan_out(scan_out[1*LANE_SCAN +: LANE_SCAN])
  );

  mkv_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_rst_n[2]),
    .ring_clk(ring_clk),
    .ring_rst_n(lane_ring_rst_n[2]),
    .in_valid(in_valid[2]),
    .in_data(in_data[2]),
    .in_credit(in_credit[2]),
    .out_valid(out_valid[2]),
    .out_data(out_data[2]),
    .out_credit(out_credit[2]),
    .rfq_valid(rfq_valid[2]),
    .rfq_region(rfq_region[2]),
    .rfq_slot(rfq_slot[2]),
    .rfq_credit(rfq_credit[2]),
    .fill_valid(fill_valid[2]),
    .fill_inval(fill_inval[2]),
    .fill_slot(fill_slot[2]),
    .fill_region(fill_region[2]),
    .fill_data(fill_data[2]),
    .ring_in(ring_chain[2]),
    .ring_shift(ring_shift_q),
    .ring_update(ring_update_q),
    .ring_out(ring_chain[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*LANE_SCAN +: LANE_SCAN]),
    .scan_out(scan_out[2*LANE_SCAN +: LANE_SCAN])
  );

  mkv_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_rst_n[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(lane_ring_rst_n[3]),
    .in_valid(in_valid[3]),
    .in_data(in_data[3]),
    .in_credit(in_credit[3]),
    .out_valid(out_valid[3]),
    .out_data(out_data[3]),
    .out_credit(out_credit[3]),
    .rfq_valid(rfq_valid[3]),
    .rfq_region(rfq_region[3]),
    .rfq_slot(rfq_slot[3]),
    .rfq_credit(rfq_credit[3]),
    .fill_valid(fill_valid[3]),
    .fill_inval(fill_inval[3]),
    .fill_slot(fill_slot[3]),
    .fill_region(fill_region[3]),
    .fill_data(fill_data[3]),
    .ring_in(ring_chain[3]),
    .ring_shift(ring_shift_q),
    .ring_update(ring_update_q),
    .ring_out(ring_chain[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*LANE_SCAN +: LANE_SCAN]),
    .scan_out(scan_out[3*LANE_SCAN +: LANE_SCAN])
  );

  // Tie off the top's own chains until the flow stitches them
  assign scan_out[SCAN_CHAINS-1:LANE_SCAN_CHAINS] = '0;

endmodule
