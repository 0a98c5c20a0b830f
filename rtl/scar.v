// Stimulation-artifact rejector for 128 channels: top level.
module scar #(
  parameter SOLVER_LANES = 1
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,

  input  wire [127:0] smp_in_data,
  input  wire         smp_in_valid,
  input  wire         smp_in_sof,

  output wire [127:0] cln_out_data,
  output wire         cln_out_valid,
  output wire         cln_out_sof,
  input  wire         cln_out_ready,

  input  wire         stim_pulse,
  input  wire         stim_train_end,

  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  output wire         irq,

  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // RESETS
  wire core_rst_n;
  wire apb_rst_n;

  scar_resets u_resets (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n),
    .apb_rst_n  (apb_rst_n)
  );

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // STREAM INPUT AND FRAME BUFFER
  wire [127:0]  beat_data;
  wire          beat_valid;
  wire          beat_sof;
  wire          marker_pulse;
  wire          marker_train_end;
  wire [2047:0] frame_data;
  wire          vector_load;
  wire          rx_frame_end;
  wire          rx_frame_kept;
  wire          rx_overrun;
  wire          rx_framing_error;
  wire          rx_pulse;
  wire          rx_train_end;
  wire          slot_active;
  wire [6:0]    slot_channel;
  wire [2:0]    slot_phase;
  wire          proc_start;
  wire          proc_done;
  wire          stall;

  scar_stream_in u_stream_in (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .smp_in_data      (smp_in_data),
    .smp_in_valid     (smp_in_valid),
    .smp_in_sof       (smp_in_sof),
    .stim_pulse       (stim_pulse),
    .stim_train_end   (stim_train_end),
    .beat_data        (beat_data),
    .beat_valid       (beat_valid),
    .beat_sof         (beat_sof),
    .marker_pulse     (marker_pulse),
    .marker_train_end (marker_train_end)
  );

  scar_frame_buffer u_frame_buffer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .stall            (stall),
    .beat_data        (beat_data),
    .beat_valid       (beat_valid),
    .beat_sof         (beat_sof),
    .marker_pulse     (marker_pulse),
    .marker_train_end (marker_train_end),
    .frame_data       (frame_data),
    .vector_load      (vector_load),
    .rx_frame_end     (rx_frame_end),
    .rx_frame_kept    (rx_frame_kept),
    .rx_overrun       (rx_overrun),
    .rx_framing_error (rx_framing_error),
    .rx_pulse         (rx_pulse),
    .rx_train_end     (rx_train_end),
    .slot_active      (slot_active),
    .slot_channel     (slot_channel),
    .slot_phase       (slot_phase),
    .proc_start       (proc_start),
    .proc_done        (proc_done)
  );

  // GATHER
  wire         table_we;
  wire         table_sel;
  wire [6:0]   table_index;
  wire [7:0]   table_wdata;
  wire [7:0]   table_rdata;
  wire [143:0] bcast_x;
  wire [6:0]   bcast_channel;

  scar_gather u_gather (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .frame_data    (frame_data),
    .vector_load   (vector_load),
    .table_we      (table_we),
    .table_sel     (table_sel),
    .table_index   (table_index),
    .table_wdata   (table_wdata),
    .table_rdata   (table_rdata),
    .bcast_x       (bcast_x),
    .bcast_channel (bcast_channel)
  );

  // SUBTRACTION AND OUTPUT
  wire [127:0] coef_words;

  scar_subtract u_subtract (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bcast_x       (bcast_x),
    .bcast_channel (bcast_channel),
    .slot_active   (slot_active),
    .slot_phase    (slot_phase),
    .coef_words    (coef_words),
    .cln_out_data  (cln_out_data),
    .cln_out_valid (cln_out_valid),
    .cln_out_sof   (cln_out_sof),
    .cln_out_ready (cln_out_ready),
    .stall         (stall)
  );

  // CONTROL
  wire         enable;
  wire [31:0]  ridge;
  wire [6:0]   window_len;
  wire [255:0] exp_table;
  wire         acc_enable;
  wire         acc_first;
  wire [2:0]   acc_shift;
  wire         refit_start;
  wire         refit_running;
  wire         refit_done;
  wire         solve_fault;
  wire [5:0]   status_event;
  wire         frame_dropped;
  wire         refit_busy;
  wire [31:0]  refit_cycles;

  scar_control u_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .enable           (enable),
    .window_len       (window_len),
    .exp_table        (exp_table),
    .rx_frame_end     (rx_frame_end),
    .rx_frame_kept    (rx_frame_kept),
    .rx_overrun       (rx_overrun),
    .rx_framing_error (rx_framing_error),
    .rx_pulse         (rx_pulse),
    .rx_train_end     (rx_train_end),
    .proc_start       (proc_start),
    .proc_done        (proc_done),
    .acc_enable       (acc_enable),
    .acc_first        (acc_first),
    .acc_shift        (acc_shift),
    .refit_start      (refit_start),
    .refit_running    (refit_running),
    .refit_done       (refit_done),
    .solve_fault      (solve_fault),
    .status_event     (status_event),
    .frame_dropped    (frame_dropped),
    .refit_busy       (refit_busy),
    .refit_cycles     (refit_cycles)
  );

  // SELF-TEST LINES
  // RAM r is the bank of lane r for r = 0 to 10, and RAM 11 the coefficient RAM.
  wire         bist_start;
  wire [11:0]  bist_done;
  wire [11:0]  bist_fail;
  wire [11:0]  bist_record;

  // GRAM LANES
  wire [10:0]  lane_busy;
  wire [10:0]  sum_read;
  wire [8:0]   sum_address_west;
  wire [8:0]   sum_address_east;
  wire [615:0] lane_sum_data;

  genvar lane;
  generate
    for (lane = 0; lane < 11; lane = lane + 1) begin : g_lane
      scar_gram_lane #(
        .LANE (lane)
      ) u_gram_lane (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .stall         (stall),
        .slot_active   (slot_active),
        .slot_phase    (slot_phase),
        .bcast_x       (bcast_x),
        .bcast_channel (bcast_channel),
        .acc_enable    (acc_enable),
        .acc_first     (acc_first),
        .acc_shift     (acc_shift),
        .sum_read      (sum_read[lane]),
        .sum_address   ((lane < 6) ? sum_address_west : sum_address_east),
        .sum_data      (lane_sum_data[56*lane+55:56*lane]),
        .busy          (lane_busy[lane]),
        .bist_start    (bist_start),
        .bist_done     (bist_done[lane]),
        .bist_fail     (bist_fail[lane]),
        .bist_record   (bist_record[lane])
      );
    end
  endgenerate

  // REFIT AND SOLVER LANES
  wire         coef_write_valid;
  wire [6:0]   coef_write_channel;
  wire [127:0] coef_write_data;
  wire         coef_write_ready;
  wire         coef_write_done;

  scar_refit #(
    .SOLVER_LANES (SOLVER_LANES)
  ) u_refit (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .enable             (enable),
    .ridge              (ridge),
    .refit_start        (refit_start),
    .lane_busy          (lane_busy),
    .sum_read           (sum_read),
    .sum_address_west   (sum_address_west),
    .sum_address_east   (sum_address_east),
    .lane_sum_data      (lane_sum_data),
    .coef_write_valid   (coef_write_valid),
    .coef_write_channel (coef_write_channel),
    .coef_write_data    (coef_write_data),
    .coef_write_ready   (coef_write_ready),
    .coef_write_done    (coef_write_done),
    .refit_running      (refit_running),
    .refit_done         (refit_done),
    .solve_fault        (solve_fault)
  );

  // COEFFICIENT STORE
  wire        coef_rd_req;
  wire [8:0]  coef_rd_index;
  wire        coef_rd_ack;
  wire [31:0] coef_rd_data;
  wire        active_set;
  wire [1:0]  set_valid;

  scar_coef_store u_coef_store (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .stall              (stall),
    .enable             (enable),
    .slot_active        (slot_active),
    .slot_phase         (slot_phase),
    .slot_channel       (slot_channel),
    .proc_start         (proc_start),
    .coef_words         (coef_words),
    .refit_start        (refit_start),
    .refit_done         (refit_done),
    .coef_write_valid   (coef_write_valid),
    .coef_write_channel (coef_write_channel),
    .coef_write_data    (coef_write_data),
    .coef_write_ready   (coef_write_ready),
    .coef_write_done    (coef_write_done),
    .coef_rd_req        (coef_rd_req),
    .coef_rd_index      (coef_rd_index),
    .coef_rd_ack        (coef_rd_ack),
    .coef_rd_data       (coef_rd_data),
    .active_set         (active_set),
    .set_valid          (set_valid),
    .bist_start         (bist_start),
    .bist_done          (bist_done[11]),
    .bist_fail          (bist_fail[11]),
    .bist_record        (bist_record[11])
  );

  // REGISTERS AND APB
  wire        bridge_req;
  wire [9:0]  bridge_addr;
  wire        bridge_write;
  wire [31:0] bridge_wdata;
  wire        bridge_ack;
  wire [31:0] bridge_rdata;
  wire        bridge_error;
  wire        core_irq;

  scar_regs #(
    .SOLVER_LANES (SOLVER_LANES)
  ) u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bridge_req        (bridge_req),
    .bridge_addr       (bridge_addr),
    .bridge_write      (bridge_write),
    .bridge_wdata      (bridge_wdata),
    .bridge_ack        (bridge_ack),
    .bridge_rdata      (bridge_rdata),
    .bridge_error      (bridge_error),
    .core_irq          (core_irq),
    .enable            (enable),
    .ridge             (ridge),
    .window_len        (window_len),
    .exp_table         (exp_table),
    .event_refit_done  (status_event[0]),
    .event_overrun     (status_event[1]),
    .event_short_gap   (status_event[2]),
    .event_solve_fault (status_event[3]),
    .event_pulse_limit (status_event[4]),
    .event_framing     (status_event[5]),
    .event_dropped     (frame_dropped),
    .active_set        (active_set),
    .set0_valid        (set_valid[0]),
    .set1_valid        (set_valid[1]),
    .refit_busy        (refit_busy),
    .refit_cycles      (refit_cycles),
    .table_we          (table_we),
    .table_sel         (table_sel),
    .table_index       (table_index),
    .table_wdata       (table_wdata),
    .table_rdata       (table_rdata),
    .coef_rd_req       (coef_rd_req),
    .coef_rd_index     (coef_rd_index),
    .coef_rd_ack       (coef_rd_ack),
    .coef_rd_data      (coef_rd_data),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_record       (bist_record)
  );

  scar_apb_bridge u_apb_bridge (
    .pclk         (pclk),
    .rst_n        (apb_rst_n),
    .scan_en      (scan_en),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .bridge_req   (bridge_req),
    .bridge_addr  (bridge_addr),
    .bridge_write (bridge_write),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata),
    .bridge_error (bridge_error),
    .core_rst_n   (core_rst_n),
    .core_irq     (core_irq)
  );

endmodule
