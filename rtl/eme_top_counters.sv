module eme_top_counters (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic [5:0]   increment,
  input  logic         round_committed,
  input  logic         record_taken,
  input  logic [2:0]   record_lane,
  input  logic         core_reset_clear,
  output logic [255:0] counters
);

  // saturating event counters
  for (genvar i = 0; i < 6; i++) begin : g_counter
    logic [15:0] value;

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        value <= '0;
      end else if (increment[i] && value != 16'hffff) begin
        value <= value + 16'd1;
      end
    end

    assign counters[16*i +: 16] = value;
  end

  // The host compares these with its own counts after a state reset, so they wrap rather than saturate.
  logic [15:0] committed;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      committed <= '0;
    end else if (round_committed) begin
      committed <= committed + 16'd1;
    end
  end

  assign counters[111:96] = committed;

  for (genvar i = 0; i < 8; i++) begin : g_taken
    logic [15:0] taken;

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        taken <= '0;
      end else if (record_taken && record_lane == 3'(i)) begin
        taken <= taken + 16'd1;
      end
    end

    assign counters[112 + 16*i +: 16] = taken;
  end

  // The core reset flag is cleared only by the host's acknowledgement, which the decoder takes in stream order, so a
  // status record lost in a state reset cannot clear it unseen.
  logic core_reset_seen;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end else if (core_reset_clear) begin
      core_reset_seen <= 1'b0;
    end
  end

  assign counters[254:240] = '0;
  assign counters[255] = core_reset_seen;

endmodule
