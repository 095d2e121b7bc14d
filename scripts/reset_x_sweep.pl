#!/usr/bin/perl
# Reset bench of the deep-memory derivative
use strict;
use warnings;

local $/;
my $bench = <STDIN>;

# Probe the two memory handshake signals that the emulated memories drive into each tile
$bench =~ s/(`define RESET_X_TILE\(n\) \\\n  )/$1dut.u_tile_``n``.mem_rsp_valid, dut.u_tile_``n``.mem_req_ready, \\\n  /
  or die "reset x sweep: no probe list of a tile\n";
$bench =~ s/localparam int TILE_SIGNALS = 5;/localparam int TILE_SIGNALS = 7;/
  or die "reset x sweep: no TILE_SIGNALS = 5\n";
$bench =~ s/("cycle_parity")\};/$1, "mem_req_ready", "mem_rsp_valid"};/
  or die "reset x sweep: no tile signal names\n";

# Watch for the end of the sweep, after which every request buffer is ready
my $watch = <<'END';
  // Core cycle from which every tile's memory request ready stays 1 after the core reset
  int ready_from = -1;
  always @(negedge clk_core) begin
    if (rst_core_n) begin
      if ((&{dut.u_tile_0.mem_req_ready, dut.u_tile_1.mem_req_ready, dut.u_tile_2.mem_req_ready,
             dut.u_tile_3.mem_req_ready, dut.u_tile_4.mem_req_ready, dut.u_tile_5.mem_req_ready,
             dut.u_tile_6.mem_req_ready, dut.u_tile_7.mem_req_ready}) !== 1'b1) ready_from = -1;
      else if (ready_from < 0) ready_from = core_edge;
    end
  end
END
$bench =~ s/(\n  lec_cluster\w* dut \()/\n$watch$1/ or die "reset x sweep: no cluster instance\n";

# Report it, and fail a run that ends before the sweep has
my $report = <<'END';
    if (ready_from < 0) begin
      $display("reset x: memory request ready of some tile is still 0 or unknown at core cycle %0d", core_edge);
      $error("reset x: the run ended before the sweep after the core reset");
    end else begin
      $display("reset x: memory request ready of every tile from core cycle %0d, +%0d after rst_core_n rose",
               ready_from, ready_from - core_rise);
    end
END
$bench =~ s/(\n    \$display\("reset x: %0d signals, %0d unknown after their deadline")/\n$report$1/
  or die "reset x sweep: no summary line\n";

print $bench;
