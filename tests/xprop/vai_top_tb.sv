// ============================================================================
// vai_top_tb.sv : control outputs of the top netlist after reset
// ============================================================================

`timescale 1ns/1ps

module vai_top_tb;

  localparam int      RESET_CYCLES = 32;
  localparam int      IDLE_CYCLES  = 100;
  localparam realtime HALF         = 0.5ns;

  logic         clk   = 1'b0;
  logic         rst_n = 1'b0;
  logic         prim_ready;
  logic         vtx_ready;
  logic         pix_ready;
  logic         res_valid;
  logic [287:0] res_data;
  logic [15:0]  scan_out;

  // Inputs idle, scan off
  vai_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .prim_valid (1'b0),
    .prim_ready (prim_ready),
    .prim_data  (128'd0),
    .vtx_valid  (1'b0),
    .vtx_ready  (vtx_ready),
    .vtx_slot   (5'd0),
    .vtx_attr   (5'd0),
    .vtx_data   (128'd0),
    .pix_valid  (1'b0),
    .pix_ready  (pix_ready),
    .pix_data   (80'd0),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_credit (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  always #HALF clk = ~clk;

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // res_data is checked too, because it is zero after reset
  localparam int PORTS = 5;

  string names [PORTS] = '{"prim_ready", "vtx_ready", "pix_ready", "res_valid", "res_data"};
  int    misses[PORTS];
  int    first [PORTS];

  function automatic logic known(int port);
    case (port)
      0:       return !$isunknown(prim_ready);
      1:       return !$isunknown(vtx_ready);
      2:       return !$isunknown(pix_ready);
      3:       return !$isunknown(res_valid);
      default: return !$isunknown(res_data);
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
