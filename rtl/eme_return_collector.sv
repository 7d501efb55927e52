module eme_return_collector (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         collector_rst_n,

  input  logic         ret_valid,
  input  logic [1:0]   ret_kind,
  input  logic [2:0]   ret_lane,
  input  logic         ret_last,
  input  logic [255:0] ret_data,

  output logic         credit_return_valid,
  output logic [2:0]   credit_return_lane,

  input  logic         top_status_request,
  input  logic [255:0] top_counters,

  output logic         fifo_write_valid,
  output logic [256:0] fifo_write_data,
  input  logic [5:0]   fifo_write_free,

  output logic         ret_hold,
  output logic         count_packet_sent
);

  localparam logic [1:0] RETURN_RECORD = 2'd1;
  localparam logic [1:0] TYPE_TOP_STATUS = 2'd3;
  localparam logic [3:0] PACKET_RECORDS = 4'd4;
  localparam logic [3:0] PACKET_RECORDS_MAX = 4'd8;
  localparam logic [4:0] IDLE_CLOSE = 5'd31;

  // Lanes hold back once ret_hold is up, but up to five records already started can still
  // arrive. With the packer's own beats that is at most 13 more writes, so 14 keeps a margin.
  localparam logic [5:0] HOLD_ROOM = 6'd14;

  // a full return period plus the hold's own latency, after which the chain is empty
  localparam logic [4:0] QUIET = 5'd16;

  // return chain input register
  logic         return_valid;
  logic [1:0]   return_kind;
  logic [2:0]   return_lane;
  logic         return_last;
  logic [255:0] return_data;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      return_valid <= 1'b0;
      return_kind <= '0;
      return_lane <= '0;
      return_last <= 1'b0;
    end else begin
      return_valid <= ret_valid;
      return_kind <= ret_kind;
      return_lane <= ret_lane;
      return_last <= ret_last;
    end
  end

  always_ff @(posedge clk_core) begin
    if (ret_valid) begin
      return_data <= ret_data;
    end
  end

  // a lane's record buffer is free once its outgoing record is here, even while the packer is in reset
  assign credit_return_valid = return_valid && return_last && return_kind == RETURN_RECORD;
  assign credit_return_lane = return_lane;

  // top status record, sent while the lanes are held back
  logic       status_pending;
  logic [4:0] quiet_count;
  logic       inject_first;
  logic       inject_second;
  logic       trailer_pending;

  assign inject_first = status_pending && quiet_count == QUIET && !return_valid && !trailer_pending
                        && !inject_second && fifo_write_free >= HOLD_ROOM;

  always_ff @(posedge clk_core) begin
    if (!collector_rst_n) begin
      status_pending <= 1'b0;
      quiet_count <= '0;
      inject_second <= 1'b0;
    end else begin
      inject_second <= inject_first;

      // a request in the cycle the counters are read gets a record of its own
      if (top_status_request) begin
        status_pending <= 1'b1;
      end else if (inject_first) begin
        status_pending <= 1'b0;
      end

      if (!status_pending || !ret_hold) begin
        quiet_count <= '0;
      end else if (quiet_count != QUIET) begin
        quiet_count <= quiet_count + 5'd1;
      end
    end
  end

  // packer input
  logic         in_valid;
  logic         in_first;
  logic [255:0] in_data;
  logic [11:0]  in_tag;

  always_comb begin
    if (return_valid) begin
      in_valid = 1'b1;
      in_first = !return_last;
      in_data = return_data;
      in_tag = {return_kind, return_data[134:128], return_lane};
    end else begin
      in_valid = inject_first || inject_second;
      in_first = inject_first;
      in_data = inject_first ? top_counters : 256'd0;
      in_tag = {TYPE_TOP_STATUS, 7'd0, 3'd0};
    end
  end

  // dense packing
  // Even records start on a beat and odd ones half way through, so an even record's first
  // beat waits in lead and the free cycle it leaves takes the trailer of a full packet.
  logic         phase;
  logic [255:0] lead;
  logic [127:0] carry;
  logic [3:0]   count;
  logic [95:0]  tags;
  logic [4:0]   idle;
  logic         out_valid;
  logic         out_last;
  logic [255:0] out_data;
  logic         write_beat;
  logic         write_last;
  logic [255:0] write_data;
  logic         close_trailer;
  logic         close_pad;
  logic         add_record;
  logic [255:0] trailer;

    always_comb begin
    trailer = '0;
    trailer[3:0] = PACKET_RECORDS;
    trailer[7:4] = count;
    for (int j = 0; j < 8; j++) begin
      trailer[16*j+8 +: 12] = tags[12*j +: 12];
    end
  end
  assign add_record = in_valid && !in_first;
  assign close_trailer = trailer_pending || (!in_valid && count != 4'd0 && idle == IDLE_CLOSE && !phase);
  assign close_pad = !in_valid && !trailer_pending && count != 4'd0 && idle == IDLE_CLOSE && phase;

  always_comb begin
    write_beat = 1'b0;
    write_last = 1'b0;
    write_data = trailer;
    if (close_trailer) begin
      write_beat = 1'b1;
      write_last = 1'b1;
    end else if (close_pad) begin
      write_beat = 1'b1;
      write_data = {128'd0, carry};
    end else if (in_valid && phase) begin
      write_beat = 1'b1;
      write_data = {in_data[127:0], carry};
    end else if (add_record) begin
      write_beat = 1'b1;
      write_data = lead;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!collector_rst_n) begin
      phase <= 1'b0;
      count <= '0;
      idle <= '0;
      trailer_pending <= 1'b0;
      tags <= '0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      count_packet_sent <= 1'b0;
    end else begin
      out_valid <= write_beat;
      out_last <= write_last;
      count_packet_sent <= close_trailer;

      if (close_pad || (add_record && phase)) begin
        phase <= 1'b0;
      end else if (add_record) begin
        phase <= 1'b1;
      end

      if (close_trailer) begin
        count <= 4'd0;
      end else if (add_record) begin
        count <= count + 4'd1;
      end

      trailer_pending <= close_pad || (add_record && count == PACKET_RECORDS_MAX - 4'd1);

      if (in_valid || count == 4'd0) begin
        idle <= '0;
      end else if (idle != IDLE_CLOSE) begin
        idle <= idle + 5'd1;
      end

      if (close_trailer) begin
        tags <= '0;
      end else if (add_record) begin
        for (int j = 0; j < 8; j++) begin
          if (count[2:0] == 3'(j)) begin
            tags[12 * j +: 12] <= in_tag;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_beat) begin
      out_data <= write_data;
    end

    if (in_valid && in_first && !phase) begin
      lead <= in_data;
    end

    if (add_record && !phase) begin
      carry <= in_data[127:0];
    end else if (in_valid && in_first && phase) begin
      carry <= in_data[255:128];
    end
  end

  assign fifo_write_valid = out_valid;
  assign fifo_write_data = {out_last, out_data};

  // hold the lanes while the outbound FIFO is short of room, in reset, or a top status record is due
  always_ff @(posedge clk_core) begin
    if (!collector_rst_n) begin
      ret_hold <= 1'b1;
    end else begin
      ret_hold <= fifo_write_free < HOLD_ROOM || status_pending;
    end
  end

endmodule
