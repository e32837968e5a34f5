// Activity dump of the workload in two windows
`timescale 1ns/1ps

module power_dump;

  montargis_icp_tb bench ();

  real   full_from_ns;
  real   full_to_ns;
  real   idle_from_ns;
  real   idle_to_ns;
  string path;

  initial begin
    if (!$value$plusargs("full_from_ns=%f", full_from_ns) || !$value$plusargs("full_to_ns=%f", full_to_ns) ||
        !$value$plusargs("idle_from_ns=%f", idle_from_ns) || !$value$plusargs("idle_to_ns=%f", idle_to_ns) ||
        !$value$plusargs("dump=%s", path)) begin
      $display("POWER FAIL: +full_from_ns, +full_to_ns, +idle_from_ns, +idle_to_ns and +dump are needed");
      $finish;
    end
    if (!(full_from_ns < full_to_ns && full_to_ns < idle_from_ns && idle_from_ns < idle_to_ns)) begin
      $display("POWER FAIL: windows out of order");
      $finish;
    end

    // Dump the netlist's nets in the full-load window
    #(full_from_ns);
    $dumpfile(path);
    $dumpvars(1, bench.dut);
    $display("[%0.1f ns] power dump: full-load window starts", $realtime);
    #(full_to_ns - full_from_ns);
    $dumpoff;
    $display("[%0.1f ns] power dump: full-load window ends", $realtime);

    // Dump them again in the idle window
    #(idle_from_ns - full_to_ns);
    $dumpon;
    $display("[%0.1f ns] power dump: idle window starts", $realtime);
    #(idle_to_ns - idle_from_ns);
    $dumpoff;
    $dumpflush;
    $display("[%0.1f ns] power dump: idle window ends", $realtime);
  end

endmodule
