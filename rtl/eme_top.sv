module eme_top (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_state,
  input  logic          rst_state_n,

  input  logic [255:0]  smp_tdata,
  input  logic          smp_tvalid,
  output logic          smp_tready,

  input  logic [7:0]    lbl_valid,
  input  logic [127:0]  lbl_data,

  output logic [7:0]    mdl_valid,
  output logic [55:0]   mdl_slot,
  output logic [2559:0] mdl_data,

  input  logic [255:0]  st_in_tdata,
  input  logic          st_in_tvalid,
  input  logic          st_in_tlast,
  output logic          st_in_tready,

  output logic [255:0]  st_out_tdata,
  output logic          st_out_tvalid,
  output logic          st_out_tlast,
  input  logic          st_out_tready,

  input  logic          scan_en,
  input  logic [73:0]   scan_in,
  output logic [73:0]   scan_out
);

  localparam int RESIDENT_WELLS = eme_pkg::RESIDENT_WELLS;

  // resets
  logic       core_running;
  logic       core_fifo_running;
  logic       core_rst_n;
  logic       core_any_rst_n;
  logic       lane_rst_n;
  logic [7:0] model_enable;
  logic       state_fifo_running;
  logic       state_rst_n;
  logic       state_any_rst_n;

  eme_reset_control u_reset (
    .clk_core           (clk_core),
    .clk_state          (clk_state),
    .rst_core_n         (rst_core_n),
    .rst_state_n        (rst_state_n),
    .core_running       (core_running),
    .core_fifo_running  (core_fifo_running),
    .core_rst_n         (core_rst_n),
    .core_any_rst_n     (core_any_rst_n),
    .lane_rst_n         (lane_rst_n),
    .model_enable       (model_enable),
    .state_fifo_running (state_fifo_running),
    .state_rst_n        (state_rst_n),
    .state_any_rst_n    (state_any_rst_n)
  );

  // state stream in
  logic         receive_write_valid;
  logic [257:0] receive_write_data;
  logic [3:0]   receive_write_free;
  logic         receive_read_valid;
  logic [257:0] receive_read_data;
  logic         receive_read_take;

  eme_state_receive u_receive (
    .clk_state          (clk_state),
    .state_rst_n        (state_rst_n),
    .state_any_rst_n    (state_any_rst_n),
    .state_fifo_running (state_fifo_running),
    .st_in_tdata        (st_in_tdata),
    .st_in_tvalid       (st_in_tvalid),
    .st_in_tlast        (st_in_tlast),
    .st_in_tready       (st_in_tready),
    .fifo_write_valid   (receive_write_valid),
    .fifo_write_data    (receive_write_data),
    .fifo_write_free    (receive_write_free)
  );

  eme_async_fifo #(
    .WIDTH        (258),
    .ADDRESS_BITS (3)
  ) u_receive_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_state),
    .write_rst_n (state_any_rst_n),
    .write_valid (receive_write_valid),
    .write_data  (receive_write_data),
    .write_free  (receive_write_free),
    .read_clk    (clk_core),
    .read_rst_n  (core_any_rst_n),
    .read_valid  (receive_read_valid),
    .read_take   (receive_read_take),
    .read_data   (receive_read_data)
  );

  // packet decoder
  logic         beat_valid;
  logic [2:0]   beat_kind;
  logic [2:0]   beat_lane;
  logic         beat_last;
  logic [255:0] beat_data;
  logic [6:0]   round_slot;
  logic [7:0]   credit_available;
  logic         round_room_one;
  logic         round_room_two;
  logic         top_status_request;
  logic         core_reset_clear;
  logic [5:0]   count_increment;

  eme_packet_decoder u_decoder (
    .clk_core           (clk_core),
    .decoder_rst_n      (core_any_rst_n),
    .core_fifo_running  (core_fifo_running),
    .fifo_read_valid    (receive_read_valid),
    .fifo_read_data     (receive_read_data),
    .fifo_read_take     (receive_read_take),
    .credit_available   (credit_available),
    .round_room_one     (round_room_one),
    .round_room_two     (round_room_two),
    .beat_valid         (beat_valid),
    .beat_kind          (beat_kind),
    .beat_lane          (beat_lane),
    .beat_last          (beat_last),
    .beat_data          (beat_data),
    .round_slot         (round_slot),
    .top_status_request (top_status_request),
    .core_reset_clear   (core_reset_clear),
    .count_bad_packet   (count_increment[0]),
    .count_cut_packet   (count_increment[1])
  );

  // rounds, credits and the forward chain
  logic         chain_valid [8];
  logic [2:0]   chain_kind [8];
  logic [2:0]   chain_lane [8];
  logic         chain_last [8];
  logic [255:0] chain_data [8];
  logic         credit_return_valid;
  logic [2:0]   credit_return_lane;
  logic         round_taken;
  logic         oldest_valid;
  logic [6:0]   oldest_slot;
  logic [7:0]   oldest_mask;
  logic         oldest_delivered;
  logic         commit_arrived;

  eme_round_control u_rounds (
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .decoder_rst_n       (core_any_rst_n),
    .beat_valid          (beat_valid),
    .beat_kind           (beat_kind),
    .beat_lane           (beat_lane),
    .beat_last           (beat_last),
    .beat_data           (beat_data),
    .round_slot          (round_slot),
    .credit_available    (credit_available),
    .round_room_one      (round_room_one),
    .round_room_two      (round_room_two),
    .credit_return_valid (credit_return_valid),
    .credit_return_lane  (credit_return_lane),
    .chn_valid           (chain_valid[0]),
    .chn_kind            (chain_kind[0]),
    .chn_lane            (chain_lane[0]),
    .chn_last            (chain_last[0]),
    .chn_data            (chain_data[0]),
    .round_taken         (round_taken),
    .oldest_valid        (oldest_valid),
    .oldest_slot         (oldest_slot),
    .oldest_mask         (oldest_mask),
    .oldest_delivered    (oldest_delivered),
    .commit_arrived      (commit_arrived),
    .count_round_done    (count_increment[2]),
    .count_round_aborted (count_increment[3])
  );

  // samples
  logic       smp_take;
  logic [7:0] smp_bound;
  logic [7:0] smp_marks;

  for (genvar i = 0; i < 8; i++) begin : g_mark
    assign smp_marks[i] = smp_tdata[32*i+31];
  end

  eme_sample_control u_samples (
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .core_running         (core_running),
    .smp_tvalid           (smp_tvalid),
    .smp_slot             (smp_tdata[30:24]),
    .smp_marks            (smp_marks),
    .smp_tready           (smp_tready),
    .smp_take             (smp_take),
    .smp_bound            (smp_bound),
    .oldest_valid         (oldest_valid),
    .oldest_slot          (oldest_slot),
    .oldest_mask          (oldest_mask),
    .oldest_delivered     (oldest_delivered),
    .commit_arrived       (commit_arrived),
    .round_taken          (round_taken),
    .count_mark_unmatched (count_increment[4])
  );

  // return chain and state stream out
  logic         return_valid [8];
  logic [1:0]   return_kind [8];
  logic [2:0]   return_lane [8];
  logic         return_last [8];
  logic [255:0] return_data [8];
  logic [255:0] top_counters;
  logic         ret_hold;
  logic         transmit_write_valid;
  logic [256:0] transmit_write_data;
  logic [5:0]   transmit_write_free;
  logic         transmit_read_valid;
  logic [256:0] transmit_read_data;
  logic         transmit_read_take;

  eme_return_collector u_collector (
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .collector_rst_n     (core_any_rst_n),
    .ret_valid           (return_valid[0]),
    .ret_kind            (return_kind[0]),
    .ret_lane            (return_lane[0]),
    .ret_last            (return_last[0]),
    .ret_data            (return_data[0]),
    .credit_return_valid (credit_return_valid),
    .credit_return_lane  (credit_return_lane),
    .top_status_request  (top_status_request),
    .top_counters        (top_counters),
    .fifo_write_valid    (transmit_write_valid),
    .fifo_write_data     (transmit_write_data),
    .fifo_write_free     (transmit_write_free),
    .ret_hold            (ret_hold),
    .count_packet_sent   (count_increment[5])
  );

  eme_async_fifo #(
    .WIDTH        (257),
    .ADDRESS_BITS (5)
  ) u_transmit_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_core),
    .write_rst_n (core_any_rst_n),
    .write_valid (transmit_write_valid),
    .write_data  (transmit_write_data),
    .write_free  (transmit_write_free),
    .read_clk    (clk_state),
    .read_rst_n  (state_any_rst_n),
    .read_valid  (transmit_read_valid),
    .read_take   (transmit_read_take),
    .read_data   (transmit_read_data)
  );

  eme_state_transmit u_transmit (
    .clk_state          (clk_state),
    .state_rst_n        (state_rst_n),
    .state_any_rst_n    (state_any_rst_n),
    .state_fifo_running (state_fifo_running),
    .fifo_read_valid    (transmit_read_valid),
    .fifo_read_data     (transmit_read_data),
    .fifo_read_take     (transmit_read_take),
    .st_out_tdata       (st_out_tdata),
    .st_out_tvalid      (st_out_tvalid),
    .st_out_tlast       (st_out_tlast),
    .st_out_tready      (st_out_tready)
  );

  // top counters
  eme_top_counters u_counters (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .increment       (count_increment),
    .round_committed (count_increment[2]),
    .record_taken    (credit_return_valid),
    .record_lane     (credit_return_lane),
    .core_reset_clear (core_reset_clear),
    .counters        (top_counters)
  );

  // lanes
  logic [7:0] lane_model_valid;

  assign mdl_valid = lane_model_valid & model_enable;
  assign scan_out[73:64] = 10'd0;

  eme_lane u_lane_0 (
    .clk_core      (clk_core),
    .lane_rst_n    (lane_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .lane_id       (3'd0),
    .smp_tdata     (smp_tdata[31:0]),
    .smp_take      (smp_take),
    .smp_bound     (smp_bound[0]),
    .ret_hold      (ret_hold),
    .lbl_valid     (lbl_valid[0]),
    .lbl_data      (lbl_data[15:0]),
    .mdl_valid     (lane_model_valid[0]),
    .mdl_slot      (mdl_slot[6:0]),
    .mdl_data      (mdl_data[319:0]),
    .chn_in_valid  (chain_valid[0]),
    .chn_in_kind   (chain_kind[0]),
    .chn_in_lane   (chain_lane[0]),
    .chn_in_last   (chain_last[0]),
    .chn_in_data   (chain_data[0]),
    .chn_out_valid (chain_valid[1]),
    .chn_out_kind  (chain_kind[1]),
    .chn_out_lane  (chain_lane[1]),
    .chn_out_last  (chain_last[1]),
    .chn_out_data  (chain_data[1]),
    .ret_in_valid  (return_valid[1]),
    .ret_in_kind   (return_kind[1]),
    .ret_in_lane   (return_lane[1]),
    .ret_in_last   (return_last[1]),
    .ret_in_data   (return_data[1]),
    .ret_out_valid (return_valid[0]),
    .ret_out_kind  (return_kind[0]),
    .ret_out_lane  (return_lane[0]),
    .ret_out_last  (return_last[0]),
    .ret_out_data  (return_data[0])
  );

  eme_lane u_lane_1 (
    .clk_core      (clk_core),
    .lane_rst_n    (lane_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .lane_id       (3'd1),
    .smp_tdata     (smp_tdata[63:32]),
    .smp_take      (smp_take),
    .smp_bound     (smp_bound[1]),
    .ret_hold      (ret_hold),
    .lbl_valid     (lbl_valid[1]),
    .lbl_data      (lbl_data[31:16]),
    .mdl_valid     (lane_model_valid[1]),
    .mdl_slot      (mdl_slot[13:7]),
    .mdl_data      (mdl_data[639:320]),
    .chn_in_valid  (chain_valid[1]),
    .chn_in_kind   (chain_kind[1]),
    .chn_in_lane   (chain_lane[1]),
    .chn_in_last   (chain_last[1]),
    .chn_in_data   (chain_data[1]),
    .chn_out_valid (chain_valid[2]),
    .chn_out_kind  (chain_kind[2]),
    .chn_out_lane  (chain_lane[2]),
    .chn_out_last  (chain_last[2]),
    .chn_out_data  (chain_data[2]),
    .ret_in_valid  (return_valid[2]),
    .ret_in_kind   (return_kind[2]),
    .ret_in_lane   (return_lane[2]),
    .ret_in_last   (return_last[2]),
    .ret_in_data   (return_data[2]),
    .ret_out_valid (return_valid[1]),
    .ret_out_kind  (return_kind[1]),
    .ret_out_lane  (return_lane[1]),
    .ret_out_last  (return_last[1]),
    .ret_out_data  (return_data[1])
  );

  eme_lane u_lane_2 (
    .clk_core      (clk_core),
    .lane_rst_n    (lane_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .lane_id       (3'd2),
    .smp_tdata     (smp_tdata[95:64]),
    .smp_take      (smp_take),
    .smp_bound     (smp_bound[2]),
    .ret_hold      (ret_hold),
    .lbl_valid     (lbl_valid[2]),
    .lbl_data      (lbl_data[47:32]),
    .mdl_valid     (lane_model_valid[2]),
    .mdl_slot      (mdl_slot[20:14]),
    .mdl_data      (mdl_data[959:640]),
    .chn_in_valid  (chain_valid[2]),
    .chn_in_kind   (chain_kind[2]),
    .chn_in_lane   (chain_lane[2]),
    .chn_in_last   (chain_last[2]),
    .chn_in_data   (chain_data[2]),
    .chn_out_valid (chain_valid[3]),
    .chn_out_kind  (chain_kind[3]),
    .chn_out_lane  (chain_lane[3]),
    .chn_out_last  (chain_last[3]),
    .chn_out_data  (chain_data[3]),
    .ret_in_valid  (return_valid[3]),
    .ret_in_kind   (return_kind[3]),
    .ret_in_lane   (return_lane[3]),
    .ret_in_last   (return_last[3]),
    .ret_in_data   (return_data[3]),
    .ret_out_valid (return_valid[2]),
    .ret_out_kind  (return_kind[2]),
    .ret_out_lane  (return_lane[2]),
    .ret_out_last  (return_last[2]),
    .ret_out_data  (return_data[2])
  );

  eme_lane u_lane_3 (
    .clk_core      (clk_core),
    .lane_rst_n    (lane_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .lane_id       (3'd3),
    .smp_tdata     (smp_tdata[127:96]),
    .smp_take      (smp_take),
    .smp_bound     (smp_bound[3]),
    .ret_hold      (ret_hold),
    .lbl_valid     (lbl_valid[3]),
    .lbl_data      (lbl_data[63:48]),
    .mdl_valid     (lane_model_valid[3]),
    .mdl_slot      (mdl_slot[27:21]),
    .mdl_data      (mdl_data[1279:960]),
    .chn_in_valid  (chain_valid[3]),
    .chn_in_kind   (chain_kind[3]),
    .chn_in_lane   (chain_lane[3]),
    .chn_in_last   (chain_last[3]),
    .chn_in_data   (chain_data[3]),
    .chn_out_valid (chain_valid[4]),
    .chn_out_kind  (chain_kind[4]),
    .chn_out_lane  (chain_lane[4]),
    .chn_out_last  (chain_last[4]),
    .chn_out_data  (chain_data[4]),
    .ret_in_valid  (return_valid[4]),
    .ret_in_kind   (return_kind[4]),
    .ret_in_lane   (return_lane[4]),
    .ret_in_last   (return_last[4]),
    .ret_in_data   (return_data[4]),
    .ret_out_valid (return_valid[3]),
    .ret_out_kind  (return_kind[3]),
    .ret_out_lane  (return_lane[3]),
    .ret_out_last  (return_last[3]),
    .ret_out_data  (return_data[3])
  );

  eme_lane u_lane_4 (
    .clk_core      (clk_core),
    .lane_rst_n    (lane_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32]),
    .lane_id       (3'd4),
    .smp_tdata     (smp_tdata[159:128]),
    .smp_take      (smp_take),
    .smp_bound     (smp_bound[4]),
    .ret_hold      (ret_hold),
    .lbl_valid     (lbl_valid[4]),
    .lbl_data      (lbl_data[79:64]),
    .mdl_valid     (lane_model_valid[4]),
    .mdl_slot      (mdl_slot[34:28]),
    .mdl_data      (mdl_data[1599:1280]),
    .chn_in_valid  (chain_valid[4]),
    .chn_in_kind   (chain_kind[4]),
    .chn_in_lane   (chain_lane[4]),
    .chn_in_last   (chain_last[4]),
    .chn_in_data   (chain_data[4]),
    .chn_out_valid (chain_valid[5]),
    .chn_out_kind  (chain_kind[5]),
    .chn_out_lane  (chain_lane[5]),
    .chn_out_last  (chain_last[5]),
    .chn_out_data  (chain_data[5]),
    .ret_in_valid  (return_valid[5]),
    .ret_in_kind   (return_kind[5]),
    .ret_in_lane   (return_lane[5]),
    .ret_in_last   (return_last[5]),
    .ret_in_data   (return_data[5]),
    .ret_out_valid (return_valid[4]),
    .ret_out_kind  (return_kind[4]),
    .ret_out_lane  (return_lane[4]),
    .ret_out_last  (return_last[4]),
    .ret_out_data  (return_data[4])
  );

  eme_lane u_lane_5 (
    .clk_core      (clk_core),
    .lane_rst_n    (lane_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:40]),
    .scan_out      (scan_out[47:40]),
    .lane_id       (3'd5),
    .smp_tdata     (smp_tdata[191:160]),
    .smp_take      (smp_take),
    .smp_bound     (smp_bound[5]),
    .ret_hold      (ret_hold),
    .lbl_valid     (lbl_valid[5]),
    .lbl_data      (lbl_data[95:80]),
    .mdl_valid     (lane_model_valid[5]),
    .mdl_slot      (mdl_slot[41:35]),
    .mdl_data      (mdl_data[1919:1600]),
    .chn_in_valid  (chain_valid[5]),
    .chn_in_kind   (chain_kind[5]),
    .chn_in_lane   (chain_lane[5]),
    .chn_in_last   (chain_last[5]),
    .chn_in_data   (chain_data[5]),
    .chn_out_valid (chain_valid[6]),
    .chn_out_kind  (chain_kind[6]),
    .chn_out_lane  (chain_lane[6]),
    .chn_out_last  (chain_last[6]),
    .chn_out_data  (chain_data[6]),
    .ret_in_valid  (return_valid[6]),
    .ret_in_kind   (return_kind[6]),
    .ret_in_lane   (return_lane[6]),
    .ret_in_last   (return_last[6]),
    .ret_in_data   (return_data[6]),
    .ret_out_valid (return_valid[5]),
    .ret_out_kind  (return_kind[5]),
    .ret_out_lane  (return_lane[5]),
    .ret_out_last  (return_last[5]),
    .ret_out_data  (return_data[5])
  );

  eme_lane u_lane_6 (
    .clk_core      (clk_core),
    .lane_rst_n    (lane_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[55:48]),
    .scan_out      (scan_out[55:48]),
    .lane_id       (3'd6),
    .smp_tdata     (smp_tdata[223:192]),
    .smp_take      (smp_take),
    .smp_bound     (smp_bound[6]),
    .ret_hold      (ret_hold),
    .lbl_valid     (lbl_valid[6]),
    .lbl_data      (lbl_data[111:96]),
    .mdl_valid     (lane_model_valid[6]),
    .mdl_slot      (mdl_slot[48:42]),
    .mdl_data      (mdl_data[2239:1920]),
    .chn_in_valid  (chain_valid[6]),
    .chn_in_kind   (chain_kind[6]),
    .chn_in_lane   (chain_lane[6]),
    .chn_in_last   (chain_last[6]),
    .chn_in_data   (chain_data[6]),
    .chn_out_valid (chain_valid[7]),
    .chn_out_kind  (chain_kind[7]),
    .chn_out_lane  (chain_lane[7]),
    .chn_out_last  (chain_last[7]),
    .chn_out_data  (chain_data[7]),
    .ret_in_valid  (return_valid[7]),
    .ret_in_kind   (return_kind[7]),
    .ret_in_lane   (return_lane[7]),
    .ret_in_last   (return_last[7]),
    .ret_in_data   (return_data[7]),
    .ret_out_valid (return_valid[6]),
    .ret_out_kind  (return_kind[6]),
    .ret_out_lane  (return_lane[6]),
    .ret_out_last  (return_last[6]),
    .ret_out_data  (return_data[6])
  );

  eme_lane u_lane_7 (
    .clk_core      (clk_core),
    .lane_rst_n    (lane_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[63:56]),
    .scan_out      (scan_out[63:56]),
    .lane_id       (3'd7),
    .smp_tdata     (smp_tdata[255:224]),
    .smp_take      (smp_take),
    .smp_bound     (smp_bound[7]),
    .ret_hold      (ret_hold),
    .lbl_valid     (lbl_valid[7]),
    .lbl_data      (lbl_data[127:112]),
    .mdl_valid     (lane_model_valid[7]),
    .mdl_slot      (mdl_slot[55:49]),
    .mdl_data      (mdl_data[2559:2240]),
    .chn_in_valid  (chain_valid[7]),
    .chn_in_kind   (chain_kind[7]),
    .chn_in_lane   (chain_lane[7]),
    .chn_in_last   (chain_last[7]),
    .chn_in_data   (chain_data[7]),
    .chn_out_valid (),
    .chn_out_kind  (),
    .chn_out_lane  (),
    .chn_out_last  (),
    .chn_out_data  (),
    .ret_in_valid  (1'b0),
    .ret_in_kind   (2'd0),
    .ret_in_lane   (3'd0),
    .ret_in_last   (1'b0),
    .ret_in_data   (256'd0),
    .ret_out_valid (return_valid[7]),
    .ret_out_kind  (return_kind[7]),
    .ret_out_lane  (return_lane[7]),
    .ret_out_last  (return_last[7]),
    .ret_out_data  (return_data[7])
  );
endmodule
