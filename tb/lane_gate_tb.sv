// Lane clock gate check

`timescale 1ns/1ps

module lane_gate_tb;

  rxbuf_lane_tb bench ();

  int passed_edges = 0;
  int closed_edges = 0;
  int gate_errors = 0;

  // Compare each core edge with the gate span the bench's model gives
  always @(posedge bench.core_clk) begin
    #0.05;
    if (bench.core_known) begin
      if (bench.dut.gated_clock !== bench.gate_expected) begin
        gate_errors++;
        if (gate_errors <= 20)
          $display("%0t GATE MISMATCH edge %0d: gate %s the edge, expected %s", $realtime, bench.core_edge,
                   bench.dut.gated_clock ? "passes" : "holds", bench.gate_expected ? "passed" : "held");
      end
      if (bench.gate_expected)
        passed_edges++;
      else
        closed_edges++;
    end
  end

  final begin
    $display("lane gate: %0d edges passed, %0d held, %0d mismatches", passed_edges, closed_edges, gate_errors);
    if (gate_errors != 0 || closed_edges == 0)
      $error("GATE FAIL");
    else
      $display("GATE PASS");
  end

endmodule
