// ============================================================================
// vai_collect.sv : result beat assembly, output register, result credits
// ============================================================================

module vai_collect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  input  logic [3:0]   result_valid,
  input  logic [255:0] result_data,

  input  logic         tag_valid,
  input  logic [13:0]  tag_position,
  input  logic [7:0]   tag_prim,
  input  logic [4:0]   tag_beats,

  output logic         res_valid,
  output logic [287:0] res_data,
  input  logic         res_credit,

  output logic [8:0]   credit_count,
  input  logic         credit_take,
  input  logic [4:0]   credit_take_beats
);

  import vai_pkg::*;

  // --------------------------------------------------------------------------
  // Result credits
  // --------------------------------------------------------------------------

  logic credit_return;

  always_ff @(posedge clk) begin
    credit_return <= res_credit;
  end

  // The counter is cleared by the port copy of reset only. The rest of the
  // block stays in reset for two more cycles, and credits returned in those
  // cycles must still be counted. Dispatch runs on for up to two cycles after
  // the counter is cleared, but it cannot take credits then, because a pixel
  // needs at least two and at most one has been counted.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      credit_count <= '0;
    end else begin
      credit_count <= credit_count
                    + {8'd0, credit_return}
                    - (credit_take ? {4'd0, credit_take_beats} : 9'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Tag queue
  // --------------------------------------------------------------------------

  // Eight entries cover every pixel in flight. Pixels are paced at least 2n
  // cycles apart and each tag stays for 9 + 2n cycles, so at most six are
  // held at once.
  localparam int TAG_DEPTH = 8;
  localparam int TAG_BITS  = 27;

  logic [TAG_DEPTH-1:0][TAG_BITS-1:0] tag_entry;
  logic [2:0]                         write_pointer;
  logic [2:0]                         read_pointer;
  logic [3:0]                         beat;

  logic [TAG_BITS-1:0] head;
  logic [13:0]         head_position;
  logic [7:0]          head_prim;
  logic [4:0]          head_beats;
  logic                beat_valid;
  logic                beat_last;

  assign head          = tag_entry[read_pointer];
  assign head_position = head[13:0];
  assign head_prim     = head[21:14];
  assign head_beats    = head[26:22];

  // The four partitions return their beats in the same cycles, so the south
  // west partition alone marks a beat.
  assign beat_valid = result_valid[0];
  assign beat_last  = ({1'b0, beat} + 5'd1 == head_beats);

  always_ff @(posedge clk) begin
    if (tag_valid) begin
      tag_entry[write_pointer] <= {tag_beats, tag_prim, tag_position};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      beat          <= '0;
    end else begin
      if (tag_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (beat_valid && beat_last) begin
        read_pointer <= read_pointer + 3'd1;
        beat         <= '0;
      end else if (beat_valid) begin
        beat         <= beat + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat assembly and output register
  // --------------------------------------------------------------------------

  logic [31:0] tag_word;

  always_comb begin
    tag_word = '0;
    tag_word[TAG_POS_LSB +: PIX_POS_BITS] = head_position;
    tag_word[TAG_BEAT_LSB +: 4]           = beat;
    tag_word[TAG_LAST]                    = beat_last;
    tag_word[TAG_PRIM_LSB +: 8]           = head_prim;
  end

  // Each partition's valid loads its own slice of the beat, so that no one
  // partition output fans out to all 288 data registers across the spine
  localparam int BEAT_SLICE [4] = '{0, 64, 160, 224};

  // The port copy of reset reaches this unit two cycles before rst_n. After
  // a one-cycle pulse the partitions can still return a beat in the cycle
  // between the two, so a delayed port copy closes that gap.
  logic port_rst_n_delayed;
  logic port_open;
  logic res_valid_q;

  always_ff @(posedge clk) begin
    port_rst_n_delayed <= port_rst_n;
  end

  assign port_open = port_rst_n & port_rst_n_delayed & rst_n;

  always_ff @(posedge clk) begin
    if (!port_open) begin
      res_valid_q <= 1'b0;
      res_data    <= '0;
    end else begin
      res_valid_q <= beat_valid;
      if (beat_valid) begin
        res_data[159:128] <= tag_word;
      end
      for (int p = 0; p < 4; p++) begin
        if (result_valid[p]) begin
          res_data[BEAT_SLICE[p] +: 64] <= result_data[64 * p +: 64];
        end
      end
    end
  end

  // The port copy of reset also masks the output, so that res_valid is low
  // from the first cycle after the reset edge, before the register itself
  // has seen the reset.
  assign res_valid = res_valid_q & port_rst_n;

endmodule
