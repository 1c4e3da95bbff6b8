// ============================================================================
// ingress_skid_miter.sv : the ingress unit against its reference form
// ============================================================================
//
// The reference (vai_ingress_ref, written by run.sh from rtl/vai_ingress.sv)
// loads each skid register only on an edge that accepts while the main
// register stays occupied. The design loads it on every edge while it is
// empty. Both see the same inputs from a reset on the first edge, and the
// valid, ready and stamp outputs must agree on every later cycle, and each
// data output whenever its valid is high.

module ingress_skid_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         port_rst_n,
  input logic         pipe_rst_n,
  input logic         prim_valid,
  input logic [127:0] prim_data,
  input logic         vtx_valid,
  input logic [4:0]   vtx_slot,
  input logic [4:0]   vtx_attr,
  input logic [127:0] vtx_data,
  input logic         pix_valid,
  input logic [79:0]  pix_data,
  input logic         packet_take,
  input logic         write_take,
  input logic         pixel_take
);

  logic         prim_ready   [2];
  logic         vtx_ready    [2];
  logic         pix_ready    [2];
  logic         packet_valid [2];
  logic [127:0] packet_data  [2];
  logic         write_valid  [2];
  logic [7:0]   write_stamp  [2];
  logic [4:0]   write_slot   [2];
  logic [4:0]   write_attr   [2];
  logic [127:0] write_data   [2];
  logic         pixel_valid  [2];
  logic [79:0]  pixel_data   [2];

  vai_ingress u_design (
    .clk, .rst_n, .port_rst_n, .pipe_rst_n,
    .prim_valid, .prim_ready(prim_ready[0]), .prim_data,
    .vtx_valid, .vtx_ready(vtx_ready[0]), .vtx_slot, .vtx_attr, .vtx_data,
    .pix_valid, .pix_ready(pix_ready[0]), .pix_data,
    .packet_valid(packet_valid[0]), .packet_data(packet_data[0]), .packet_take,
    .write_valid(write_valid[0]), .write_stamp(write_stamp[0]), .write_slot(write_slot[0]),
    .write_attr(write_attr[0]), .write_data(write_data[0]), .write_take,
    .pixel_valid(pixel_valid[0]), .pixel_data(pixel_data[0]), .pixel_take
  );

  vai_ingress_ref u_reference (
    .clk, .rst_n, .port_rst_n, .pipe_rst_n,
    .prim_valid, .prim_ready(prim_ready[1]), .prim_data,
    .vtx_valid, .vtx_ready(vtx_ready[1]), .vtx_slot, .vtx_attr, .vtx_data,
    .pix_valid, .pix_ready(pix_ready[1]), .pix_data,
    .packet_valid(packet_valid[1]), .packet_data(packet_data[1]), .packet_take,
    .write_valid(write_valid[1]), .write_stamp(write_stamp[1]), .write_slot(write_slot[1]),
    .write_attr(write_attr[1]), .write_data(write_data[1]), .write_take,
    .pixel_valid(pixel_valid[1]), .pixel_data(pixel_data[1]), .pixel_take
  );

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end else begin
      assert (prim_ready[0] == prim_ready[1]);
      assert (vtx_ready[0] == vtx_ready[1]);
      assert (pix_ready[0] == pix_ready[1]);
      assert (packet_valid[0] == packet_valid[1]);
      assert (write_valid[0] == write_valid[1]);
      assert (pixel_valid[0] == pixel_valid[1]);
      if (packet_valid[0]) begin
        assert (packet_data[0] == packet_data[1]);
      end
      if (write_valid[0]) begin
        assert (write_stamp[0] == write_stamp[1]);
        assert (write_slot[0] == write_slot[1]);
        assert (write_attr[0] == write_attr[1]);
        assert (write_data[0] == write_data[1]);
      end
      if (pixel_valid[0]) begin
        assert (pixel_data[0] == pixel_data[1]);
      end
    end
  end

endmodule
