// Configuration crossing from the ring to clk

module mkv_cross_config #(
  parameter int WIDTH = 5
) (
  input  logic             ring_clk,
  input  logic             ring_end_rst_n,
  input  logic [WIDTH-1:0] config_ring,
  input  logic             send,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clk_end_rst_n,
  output logic [WIDTH-1:0] config_bits,
  output logic             config_loaded
);

  logic             owed;
  logic             toggle;
  logic             acknowledge_in_ring;
  logic             idle;
  logic             start;
  logic [WIDTH-1:0] held;
  logic             toggle_in_clk;
  logic             seen;
  logic             load;

  // Owe a transfer after each update and once after the ring end leaves reset.
  // A new transfer starts only once the clk side has acknowledged the last one,
  // because a toggle that flips twice between clk samples makes no load.
  assign idle = toggle == acknowledge_in_ring;
  assign start = owed && idle;

  always_ff @(posedge ring_clk) begin
    if (!ring_end_rst_n) begin
      owed <= 1'b1;
      toggle <= 1'b0;
    end else begin
      owed <= send || (owed && !idle);
      if (start) begin
        toggle <= ~toggle;
      end
    end
  end

  // Hold the data of a transfer until it is acknowledged
  always_ff @(posedge ring_clk) begin
    if (ring_end_rst_n && start) begin
      held <= config_ring;
    end
  end

  // Synchronize the handshake
  mkv_sync u_toggle_sync (
    .clk (clk),
    .d   (toggle),
    .q   (toggle_in_clk)
  );

  mkv_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (seen),
    .q   (acknowledge_in_ring)
  );

  // Load on every toggle change and acknowledge it
  assign load = clk_end_rst_n && (toggle_in_clk != seen);

  always_ff @(posedge clk) begin
    if (!clk_end_rst_n) begin
      seen <= 1'b0;
      config_loaded <= 1'b0;
    end else if (load) begin
      seen <= toggle_in_clk;
      config_loaded <= 1'b1;
    end
  end

  // Keep the old bits through a ring reset so that checks in flight finish with them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_bits <= '0;
    end else if (load) begin
      config_bits <= held;
    end
  end

endmodule
