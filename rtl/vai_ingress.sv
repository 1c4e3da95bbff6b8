// ============================================================================
// vai_ingress.sv : skid registers on the three rasterizer ports
// ============================================================================

module vai_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         pipe_rst_n,

  // Rasterizer ports
  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [127:0] prim_data,
  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [4:0]   vtx_slot,
  input  logic [4:0]   vtx_attr,
  input  logic [127:0] vtx_data,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [79:0]  pix_data,

  // Primitive-port packets to vai_command
  output logic         packet_valid,
  output logic [127:0] packet_data,
  input  logic         packet_take,

  // Writes to vai_vertex_router
  output logic         write_valid,
  output logic [7:0]   write_stamp,
  output logic [4:0]   write_slot,
  output logic [4:0]   write_attr,
  output logic [127:0] write_data,
  input  logic         write_take,

  // Pixels to vai_dispatch
  output logic         pixel_valid,
  output logic [79:0]  pixel_data,
  input  logic         pixel_take
);

  // Each ready register is cleared through three reset stages and masked by
  // the port stage. Together they hold the ready low from the first cycle
  // after a reset edge until the block leaves reset, even for a one-cycle
  // pulse that ends before the units see it.
  logic ports_open;

  assign ports_open = port_rst_n & pipe_rst_n;

  // A skid register loads on every edge while it is empty and holds while it
  // is full. It becomes full only on an edge that accepts while the main
  // register stays occupied, and that edge loads it, so it holds the
  // accepted word; the ready register keeps the port from accepting while it
  // is full. Its load enable is then its own valid register, and the
  // downstream take (through the main register's free term) reaches only the
  // main register and the valid registers.

  // --------------------------------------------------------------------------
  // Primitive port
  // --------------------------------------------------------------------------

  logic         prim_ready_q;
  logic         prim_accept;
  logic         prim_main_free;
  logic         prim_skid_valid;
  logic [127:0] prim_skid_data;

  assign prim_ready     = prim_ready_q & port_rst_n;
  assign prim_accept    = prim_valid & prim_ready;
  assign prim_main_free = ~packet_valid | packet_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid    <= 1'b0;
      prim_skid_valid <= 1'b0;
      prim_ready_q    <= 1'b0;
    end else begin
      if (prim_main_free) begin
        packet_valid    <= prim_skid_valid | prim_accept;
        prim_skid_valid <= 1'b0;
      end else if (prim_accept) begin
        prim_skid_valid <= 1'b1;
      end
      prim_ready_q <= ports_open & (prim_main_free | ~(prim_skid_valid | prim_accept));
    end
  end

  always_ff @(posedge clk) begin
    if (prim_main_free & (prim_skid_valid | prim_accept)) begin
      packet_data <= prim_skid_valid ? prim_skid_data : prim_data;
    end
    if (!prim_skid_valid) begin
      prim_skid_data <= prim_data;
    end
  end

  // --------------------------------------------------------------------------
  // Write stamp
  // --------------------------------------------------------------------------

  // A write carries the number of primitive-port packets accepted on earlier
  // edges, so a write taken on the same edge as a packet is ordered first.
  logic [7:0] accepted_packets;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_packets <= '0;
    end else if (prim_accept) begin
      accepted_packets <= accepted_packets + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Vertex write port
  // --------------------------------------------------------------------------

  localparam int WRITE_BITS = 8 + 5 + 5 + 128;

  logic                  vtx_ready_q;
  logic                  vtx_accept;
  logic                  vtx_main_free;
  logic                  vtx_skid_valid;
  logic [WRITE_BITS-1:0] vtx_entry;
  logic [WRITE_BITS-1:0] vtx_skid_entry;
  logic [WRITE_BITS-1:0] vtx_main_entry;

  assign vtx_ready     = vtx_ready_q & port_rst_n;
  assign vtx_accept    = vtx_valid & vtx_ready;
  assign vtx_main_free = ~write_valid | write_take;
  assign vtx_entry     = {accepted_packets, vtx_slot, vtx_attr, vtx_data};

  assign {write_stamp, write_slot, write_attr, write_data} = vtx_main_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid    <= 1'b0;
      vtx_skid_valid <= 1'b0;
      vtx_ready_q    <= 1'b0;
    end else begin
      if (vtx_main_free) begin
        write_valid    <= vtx_skid_valid | vtx_accept;
        vtx_skid_valid <= 1'b0;
      end else if (vtx_accept) begin
        vtx_skid_valid <= 1'b1;
      end
      vtx_ready_q <= ports_open & (vtx_main_free | ~(vtx_skid_valid | vtx_accept));
    end
  end

  always_ff @(posedge clk) begin
    if (vtx_main_free & (vtx_skid_valid | vtx_accept)) begin
      vtx_main_entry <= vtx_skid_valid ? vtx_skid_entry : vtx_entry;
    end
    if (!vtx_skid_valid) begin
      vtx_skid_entry <= vtx_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Pixel port
  // --------------------------------------------------------------------------

  logic        pix_ready_q;
  logic        pix_accept;
  logic        pix_main_free;
  logic        pix_skid_valid;
  logic [79:0] pix_skid_data;

  assign pix_ready     = pix_ready_q & port_rst_n;
  assign pix_accept    = pix_valid & pix_ready;
  assign pix_main_free = ~pixel_valid | pixel_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid    <= 1'b0;
      pix_skid_valid <= 1'b0;
      pix_ready_q    <= 1'b0;
    end else begin
      if (pix_main_free) begin
        pixel_valid    <= pix_skid_valid | pix_accept;
        pix_skid_valid <= 1'b0;
      end else if (pix_accept) begin
        pix_skid_valid <= 1'b1;
      end
      pix_ready_q <= ports_open & (pix_main_free | ~(pix_skid_valid | pix_accept));
    end
  end

  always_ff @(posedge clk) begin
    if (pix_main_free & (pix_skid_valid | pix_accept)) begin
      pixel_data <= pix_skid_valid ? pix_skid_data : pix_data;
    end
    if (!pix_skid_valid) begin
      pix_skid_data <= pix_data;
    end
  end

endmodule
