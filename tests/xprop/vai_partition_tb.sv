// ============================================================================
// vai_partition_tb.sv : control outputs of the partition netlist after reset
// ============================================================================

`timescale 1ns/1ps

module vai_partition_tb;

  localparam int      RESET_CYCLES = 32;
  localparam int      IDLE_CYCLES  = 100;
  localparam realtime HALF         = 0.5ns;

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b0;
  logic         wr_credit;
  logic         setup_done;
  logic [1:0]   setup_done_slot;
  logic         result_valid;
  logic [63:0]  result_data;
  logic [3:0]   scan_out;

  // Inputs idle, scan off
  vai_partition dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .wr_valid        (1'b0),
    .wr_slot         (5'd0),
    .wr_attr         (3'd0),
    .wr_data         (128'd0),
    .wr_credit       (wr_credit),
    .setup_valid     (1'b0),
    .setup_data      (50'd0),
    .setup_done      (setup_done),
    .setup_done_slot (setup_done_slot),
    .weight_valid    (1'b0),
    .weight_data     (130'd0),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  always #HALF clk = ~clk;

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // result_data is left out: it is undefined until the first result
  localparam int PORTS = 4;

  string names [PORTS] = '{"wr_credit", "setup_done", "setup_done_slot", "result_valid"};
  int    misses[PORTS];
  int    first [PORTS];

  function automatic logic known(int port);
    case (port)
      0:       return !$isunknown(wr_credit);
      1:       return !$isunknown(setup_done);
      2:       return !$isunknown(setup_done_slot);
      default: return !$isunknown(result_valid);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Reset, then idle cycles checked at the falling edge
  // --------------------------------------------------------------------------

  int failures = 0;
  int unknown  = 0;

  initial begin
    foreach (misses[port]) begin
      misses[port] = 0;
      first[port]  = -1;
    end

    #(HALF / 2);
    for (int port = 0; port < PORTS; port++) begin
      unknown += !known(port);
    end
    $display("xprop: %0d of %0d control outputs unknown before the first clock edge", unknown, PORTS);

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;

    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      for (int port = 0; port < PORTS; port++) begin
        if (!known(port)) begin
          if (first[port] < 0) begin
            first[port] = cycle;
          end
          misses[port]++;
        end
      end
    end

    for (int port = 0; port < PORTS; port++) begin
      if (misses[port] == 0) begin
        $display("xprop: %-16s known in all %0d cycles", names[port], IDLE_CYCLES);
      end
      else begin
        $display("xprop: %-16s unknown in %0d of %0d cycles, first in cycle %0d after reset",
                 names[port], misses[port], IDLE_CYCLES, first[port]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("XPROP PASS: %0d control outputs known after %0d reset cycles", PORTS, RESET_CYCLES);
    end
    else begin
      $display("XPROP FAIL: %0d of %0d control outputs unknown after reset", failures, PORTS);
    end
    $finish;
  end

endmodule
