// Reset from unknown state, clock gates of the netlists
`timescale 1ns/1ps

// The release bench drives the cluster, holds the scan inputs low and judges the control outputs. This bench
// adds the clock gates, which the generated reset_x_gates_watch lists with their ENA and GCLK pins.
module reset_x_gates_tb;

  localparam real CORE_PERIOD_NS = 1.1765;

  reset_x_tb bench ();
  reset_x_gates_watch watch ();

  int enable_unknown [];
  int clock_unknown [];

  initial begin
    enable_unknown = new[$bits(watch.enable)];
    clock_unknown = new[$bits(watch.clock)];
    foreach (enable_unknown[i]) enable_unknown[i] = -1;
    foreach (clock_unknown[i]) clock_unknown[i] = -1;
  end

  // Sample at the release bench's own times, a quarter period after each edge of clk_core
  task automatic sample();
    for (int i = 0; i < $bits(watch.enable); i++) begin
      if ($isunknown(watch.enable[i])) enable_unknown[i] = bench.core_edge;
      if ($isunknown(watch.clock[i])) clock_unknown[i] = bench.core_edge;
    end
  endtask

  always @(posedge bench.clk_core) begin
    #(CORE_PERIOD_NS / 4.0);
    sample();
  end

  always @(negedge bench.clk_core) begin
    #(CORE_PERIOD_NS / 4.0);
    sample();
  end

  function automatic string known_from(int last);
    return last + 1 > bench.core_edge ? "never" : $sformatf("%0d", last + 1);
  endfunction

  // Judge every gate against the latest deadline of the three resets, once the release bench has finished
  final begin
    int limit;
    int failures;
    int latest;
    int latest_gate;
    limit = bench.deadline[0];
    for (int k = 1; k < 3; k++) if (bench.deadline[k] > limit) limit = bench.deadline[k];
    failures = 0;
    latest = -1;
    latest_gate = 0;
    for (int i = 0; i < $bits(watch.enable); i++) begin
      int last;
      last = enable_unknown[i] > clock_unknown[i] ? enable_unknown[i] : clock_unknown[i];
      if (last > latest) begin
        latest = last;
        latest_gate = i;
      end
      if (last + 1 > limit) begin
        failures++;
        $display("reset x gates: FAIL %s ENA known from %s, GCLK known from %s", watch.names[i],
                 known_from(enable_unknown[i]), known_from(clock_unknown[i]));
      end
    end
    if (latest + 1 > bench.core_edge)
      $display("reset x gates: latest gate %s never known", watch.names[latest_gate]);
    else
      $display("reset x gates: latest gate %s known from core cycle %0d", watch.names[latest_gate], latest + 1);
    $display("reset x gates: %0d gates watched, %0d unknown after core cycle %0d", $bits(watch.enable), failures,
             limit);
  end

endmodule
