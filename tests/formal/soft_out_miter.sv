// ============================================================================
// soft_out_miter.sv : soft output unit against its mutant
// ============================================================================

module soft_out_miter (
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        llr_in_valid,
  input  logic [7:0]  llr_in_k,
  input  logic [15:0] llr_in_value,
  input  logic        wr_sel,
  input  logic [1:0]  llr_shift,
  input  logic        soft_rd_en,
  input  logic [7:0]  soft_rd_k,
  input  logic        rd_sel,
  input  logic        pack_start,
  input  logic [2:0]  pack_carrier,
  input  logic        llr_ready
);

  // ----------------------------------------------------- clock, reset --
  // One formal step is half a clock period, and inputs may change in any
  // step. Reset is held from the start until the first edge, and may be
  // asserted again at any time.
  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
    assume (!scan_en);
  end

  // ---------------------------------------------------------- copies --
  logic [7:0]  gold_soft_rd_data;
  logic        gold_pack_done;
  logic        gold_pack_busy;
  logic        gold_llr_valid;
  logic [31:0] gold_llr_data;
  logic [2:0]  gold_llr_carrier;
  logic        gold_llr_last;
  logic [7:0]  gate_soft_rd_data;
  logic        gate_pack_done;
  logic        gate_pack_busy;
  logic        gate_llr_valid;
  logic [31:0] gate_llr_data;
  logic [2:0]  gate_llr_carrier;
  logic        gate_llr_last;

  soft_out gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .llr_in_valid (llr_in_valid),
    .llr_in_k     (llr_in_k),
    .llr_in_value (llr_in_value),
    .wr_sel       (wr_sel),
    .llr_shift    (llr_shift),
    .soft_rd_en   (soft_rd_en),
    .soft_rd_k    (soft_rd_k),
    .rd_sel       (rd_sel),
    .soft_rd_data (gold_soft_rd_data),
    .pack_start   (pack_start),
    .pack_carrier (pack_carrier),
    .pack_done    (gold_pack_done),
    .pack_busy    (gold_pack_busy),
    .llr_valid    (gold_llr_valid),
    .llr_ready    (llr_ready),
    .llr_data     (gold_llr_data),
    .llr_carrier  (gold_llr_carrier),
    .llr_last     (gold_llr_last)
  );

  soft_out_mutant gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .llr_in_valid (llr_in_valid),
    .llr_in_k     (llr_in_k),
    .llr_in_value (llr_in_value),
    .wr_sel       (wr_sel),
    .llr_shift    (llr_shift),
    .soft_rd_en   (soft_rd_en),
    .soft_rd_k    (soft_rd_k),
    .rd_sel       (rd_sel),
    .soft_rd_data (gate_soft_rd_data),
    .pack_start   (pack_start),
    .pack_carrier (pack_carrier),
    .pack_done    (gate_pack_done),
    .pack_busy    (gate_pack_busy),
    .llr_valid    (gate_llr_valid),
    .llr_ready    (llr_ready),
    .llr_data     (gate_llr_data),
    .llr_carrier  (gate_llr_carrier),
    .llr_last     (gate_llr_last)
  );

  // ----------------------------------------------------- environment --
  // A carrier's packing starts after its pass 3, and the next carrier's
  // first write to LLR SRAM 1 waits until llr_last is accepted
  // (Waialeale-IRC Specification, sections 5.10 and 6.4). The unit takes
  // the SRAM of an LLR from wr_sel one cycle after llr_in_valid.
  logic sending;
  logic llr_presented;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending       <= 1'b0;
      llr_presented <= 1'b0;
    end else begin
      llr_presented <= llr_in_valid;
      if (pack_start) begin
        sending <= 1'b1;
      end else if (gold_llr_valid && llr_ready && gold_llr_last) begin
        sending <= 1'b0;
      end
    end
  end

  always_comb begin
    if (sending) begin
      assume (!(llr_presented && wr_sel));
      assume (!pack_start);
    end
  end

  // ------------------------------------------------------------ ports --
  always_comb begin
    if (reset_seen) begin
      assert (gold_soft_rd_data == gate_soft_rd_data);
      assert (gold_pack_done == gate_pack_done);
      assert (gold_pack_busy == gate_pack_busy);
      assert (gold_llr_valid == gate_llr_valid);
      assert (gold_llr_data == gate_llr_data);
      assert (gold_llr_carrier == gate_llr_carrier);
      assert (gold_llr_last == gate_llr_last);
      assert (sending == gold.packer_active);
      assert (llr_presented == gold.in_valid);
    end
  end

  // ---------------------------------------------------- packer states --
  // States of the original packer, which make the proof inductive. The last
  // is the mutated condition, which no state meets.
  logic [6:0] bytes_read;

  always_comb begin
    if (!gold.reading) begin
      bytes_read = 7'd116;
    end else if (gold.pack_k <= 8'd60) begin
      bytes_read = 7'(gold.pack_k - 8'd3);
    end else begin
      bytes_read = 7'(gold.pack_k - 8'd29);
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (gold.assembly_count <= 3'd4);
      assert (gold.occupancy <= 4'd8);
      if (!gold.packer_active) begin
        assert (!gold.reading);
        assert (!gold.llr_valid);
        assert (gold.assembly_count == 3'd0);
        assert (!gold.pack_rd_q1);
        assert (!gold.pack_rd_q2);
      end
      if (gold.wr_enable[1]) begin
        assert (!gold.llr_valid);
        assert (gold.assembly_count == 3'd0);
        assert (!gold.pack_rd_q2);
      end
      if (gold.packer_active) begin
        assert (gold.beat_count <= 5'd29);
        assert (bytes_read == 7'(4 * gold.beat_count + gold.assembly_count + gold.pack_rd_q1 + gold.pack_rd_q2));
        if (gold.llr_valid) begin
          assert (gold.llr_last == (gold.beat_count == 5'd29));
        end
      end
      if (gold.reading) begin
        assert ((gold.pack_k >= 8'd3 && gold.pack_k <= 8'd60) || (gold.pack_k >= 8'd87 && gold.pack_k <= 8'd144));
      end
      if (gold.reading && gold.llr_valid && !gold.pack_rd_q1) begin
        assert (gold.occupancy != 4'd7);
      end
    end
  end

  // ------------------------------------------------------------ state --
  `include "soft_out_state.svh"

endmodule
