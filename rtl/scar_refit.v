// Refit sequencer: streams every channel's sums from the banks to the solver lanes and collects their results.
module scar_refit #(
  parameter SOLVER_LANES = 3
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         enable,
  input  wire [31:0]  ridge,
  input  wire         refit_start,
  input  wire [10:0]  lane_busy,
  output wire [10:0]  sum_read,
  output wire [8:0]   sum_address_west,
  output wire [8:0]   sum_address_east,
  input  wire [615:0] lane_sum_data,
  output wire         coef_write_valid,
  output wire [6:0]   coef_write_channel,
  output wire [127:0] coef_write_data,
  input  wire         coef_write_ready,
  input  wire         coef_write_done,
  output wire         refit_running,
  output wire         refit_done,
  output wire         solve_fault
);

  localparam WEST_LANES = 6;
  localparam BANKS      = 11;
  localparam RETURN     = 6;

  localparam [2:0] IDLE   = 3'd0;
  localparam [2:0] DRAIN  = 3'd1;
  localparam [2:0] SELECT = 3'd2;
  localparam [2:0] READ   = 3'd3;
  localparam [2:0] FINISH = 3'd4;

  // SOLVER LANE SIGNALS
  wire [SOLVER_LANES-1:0]     load_ready;
  wire [SOLVER_LANES-1:0]     result_valid;
  wire [SOLVER_LANES-1:0]     result_fault;
  wire [7*SOLVER_LANES-1:0]   result_channel;
  wire [128*SOLVER_LANES-1:0] result_coef;
  reg  [SOLVER_LANES-1:0]     load_start;
  reg  [SOLVER_LANES-1:0]     result_ready;
  reg  [SOLVER_LANES-1:0]     sum_valid_q;
  reg  [55:0]                 bus_q;

  // SEQUENCER
  reg  [2:0] state_q;
  reg  [6:0] channel_q;
  reg  [5:0] entry_q;
  reg  [1:0] solver_q;
  reg  [1:0] drain_q;
  reg        busy_west_q;
  reg        busy_east_q;
  reg  [SOLVER_LANES-1:0] loading_q;
  reg  [SOLVER_LANES-1:0] loaded;
  reg  [7:0] written_q;
  reg        done_q;

  // First free solver lane
  reg        free_found;
  reg  [1:0] free_index;
  integer    lane;

  always @(*) begin
    free_found = 1'b0;
    free_index = 2'd0;
    load_start = {SOLVER_LANES{1'b0}};
    for (lane = SOLVER_LANES - 1; lane >= 0; lane = lane - 1) begin
      if (load_ready[lane] & ~loading_q[lane]) begin
        free_found = 1'b1;
        free_index = lane[1:0];
      end
    end
    if (state_q == SELECT && free_found) begin
      load_start[free_index] = 1'b1;
    end
  end

  wire issue      = (state_q == READ);
  wire last_entry = (entry_q == 6'd43);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      channel_q   <= 7'd0;
      entry_q     <= 6'd0;
      solver_q    <= 2'd0;
      drain_q     <= 2'd0;
      busy_west_q <= 1'b0;
      busy_east_q <= 1'b0;
    end else begin
      busy_west_q <= |lane_busy[WEST_LANES-1:0];
      busy_east_q <= |lane_busy[BANKS-1:WEST_LANES];
      if (!enable) begin
        state_q <= IDLE;
      end else begin
        case (state_q)
          IDLE: begin
            if (refit_start) begin
              state_q   <= DRAIN;
              channel_q <= 7'd0;
              drain_q   <= 2'd0;
            end
          end

          // The busy view is two cycles old, so it is trusted only after the wait
          DRAIN: begin
            if (drain_q != 2'd3) begin
              drain_q <= drain_q + 2'd1;
            end else if (!busy_west_q && !busy_east_q) begin
              state_q <= SELECT;
            end
          end

          SELECT: begin
            if (free_found) begin
              state_q  <= READ;
              entry_q  <= 6'd0;
              solver_q <= free_index;
            end
          end

          READ: begin
            entry_q <= entry_q + 6'd1;
            if (last_entry) begin
              channel_q <= channel_q + 7'd1;
              if (channel_q == 7'd127) begin
                state_q <= FINISH;
              end else begin
                state_q <= SELECT;
              end
            end
          end

          FINISH: begin
            if (done_q) begin
              state_q <= IDLE;
            end
          end

          default: begin
            state_q <= IDLE;
          end
        endcase
      end
    end
  end

  // SUM BUS REQUEST
  // One register stage per stack carries the request out to the die edges.
  reg [WEST_LANES-1:0]       read_west_q;
  reg [BANKS-WEST_LANES-1:0] read_east_q;
  reg [8:0]                  address_west_q;
  reg [8:0]                  address_east_q;
  wire [3:0]                 issue_bank = entry_q[5:2];
  wire [BANKS-1:0]           issue_select = {{(BANKS-1){1'b0}}, issue} << issue_bank;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_west_q    <= {WEST_LANES{1'b0}};
      read_east_q    <= {(BANKS-WEST_LANES){1'b0}};
      address_west_q <= 9'd0;
      address_east_q <= 9'd0;
    end else begin
      read_west_q <= issue_select[WEST_LANES-1:0];
      read_east_q <= issue_select[BANKS-1:WEST_LANES];
      if (issue && issue_bank < WEST_LANES) begin
        address_west_q <= {channel_q, entry_q[1:0]};
      end
      if (issue && issue_bank >= WEST_LANES) begin
        address_east_q <= {channel_q, entry_q[1:0]};
      end
    end
  end

  assign sum_read         = {read_east_q, read_west_q};
  assign sum_address_west = address_west_q;
  assign sum_address_east = address_east_q;

  // SUM BUS RETURN
  // Idle lanes drive zeros, so each stack merges by OR into its own register before the centre register.
  reg [55:0] west_merge;
  reg [55:0] east_merge;
  reg [55:0] west_q;
  reg [55:0] east_q;
  integer    bank;

  always @(*) begin
    west_merge = 56'd0;
    east_merge = 56'd0;
    for (bank = 0; bank < BANKS; bank = bank + 1) begin
      if (bank < WEST_LANES) begin
        west_merge = west_merge | lane_sum_data[56*bank +: 56];
      end else begin
        east_merge = east_merge | lane_sum_data[56*bank +: 56];
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_q <= 56'd0;
      east_q <= 56'd0;
      bus_q  <= 56'd0;
    end else begin
      west_q <= west_merge;
      east_q <= east_merge;
      bus_q  <= west_q | east_q;
    end
  end

  // RETURN TAGS
  // Each issued read carries its solver lane and whether it is the channel's last sum, delivered with the data.
  reg [RETURN-1:1]     tag_valid_q;
  reg [RETURN-1:1]     tag_last_q;
  reg [2*RETURN-1:2]   tag_solver_q;
  reg [SOLVER_LANES-1:0] sum_last_q;
  wire [1:0]           tag_solver = tag_solver_q[2*RETURN-1:2*RETURN-2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q  <= {(RETURN-1){1'b0}};
      tag_last_q   <= {(RETURN-1){1'b0}};
      tag_solver_q <= {(2*RETURN-2){1'b0}};
      sum_valid_q  <= {SOLVER_LANES{1'b0}};
      sum_last_q   <= {SOLVER_LANES{1'b0}};
    end else begin
      tag_valid_q  <= {tag_valid_q[RETURN-2:1], issue} & {(RETURN-1){enable}};
      tag_last_q   <= {tag_last_q[RETURN-2:1], last_entry};
      tag_solver_q <= {tag_solver_q[2*RETURN-3:2], solver_q};
      sum_valid_q  <= {SOLVER_LANES{1'b0}};
      sum_last_q   <= {SOLVER_LANES{1'b0}};
      if (tag_valid_q[RETURN-1] & enable) begin
        sum_valid_q[tag_solver] <= 1'b1;
        sum_last_q[tag_solver]  <= tag_last_q[RETURN-1];
      end
    end
  end

  always @(*) begin
    loaded = sum_valid_q & sum_last_q;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading_q <= {SOLVER_LANES{1'b0}};
    end else if (!enable) begin
      loading_q <= {SOLVER_LANES{1'b0}};
    end else begin
      loading_q <= (loading_q | load_start) & ~loaded;
    end
  end

  // RIDGE OF THE RUNNING REFIT
  // RIDGE is copied when the refit starts, because a RIDGE write during a refit takes effect from the next one.
  wire       ridge_load = (state_q == IDLE) & enable & refit_start;
  wire       ridge_clk;
  reg [31:0] ridge_q;

  scar_clock_gate u_ridge_gate (
    .clk     (clk),
    .enable  (ridge_load),
    .scan_en (scan_en),
    .gclk    (ridge_clk)
  );

  always @(posedge ridge_clk) begin
    ridge_q <= ridge;
  end

  // SOLVER LANES
  genvar index;

  generate
    for (index = 0; index < SOLVER_LANES; index = index + 1) begin : g_solver
      scar_solver_lane u_solver (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .abort          (~enable),
        .ridge          (ridge_q),
        .load_ready     (load_ready[index]),
        .load_start     (load_start[index]),
        .load_channel   (channel_q),
        .sum_valid      (sum_valid_q[index]),
        .sum_data       (bus_q),
        .result_valid   (result_valid[index]),
        .result_channel (result_channel[7*index +: 7]),
        .result_coef    (result_coef[128*index +: 128]),
        .result_fault   (result_fault[index]),
        .result_ready   (result_ready[index])
      );
    end
  endgenerate

  // RESULT COLLECTION
  reg         result_q;
  reg  [6:0]  result_channel_q;
  reg [127:0] result_coef_q;
  reg         fault_q;
  reg         granted;
  reg  [6:0]  granted_channel;
  reg [127:0] granted_coef;
  reg         granted_fault;
  wire        result_space = ~result_q | coef_write_ready;
  wire        running = (state_q != IDLE);

  always @(*) begin
    granted         = 1'b0;
    granted_channel = 7'd0;
    granted_coef    = 128'd0;
    granted_fault   = 1'b0;
    result_ready    = {SOLVER_LANES{1'b0}};
    for (lane = 0; lane < SOLVER_LANES; lane = lane + 1) begin
      if (result_valid[lane] && !granted && result_space && running) begin
        granted              = 1'b1;
        granted_channel      = result_channel[7*lane +: 7];
        granted_coef         = result_coef[128*lane +: 128];
        granted_fault        = result_fault[lane];
        result_ready[lane]   = 1'b1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_q         <= 1'b0;
      result_channel_q <= 7'd0;
      result_coef_q    <= 128'd0;
      fault_q          <= 1'b0;
    end else begin
      fault_q <= granted & granted_fault;
      if (!enable) begin
        result_q <= 1'b0;
      end else if (granted) begin
        result_q         <= 1'b1;
        result_channel_q <= granted_channel;
        result_coef_q    <= granted_coef;
      end else if (coef_write_ready) begin
        result_q <= 1'b0;
      end
    end
  end

  assign coef_write_valid   = result_q;
  assign coef_write_channel = result_channel_q;
  assign coef_write_data    = result_coef_q;
  assign solve_fault        = fault_q;

  // COMPLETION
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_q <= 8'd0;
      done_q    <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (!enable || !running) begin
        written_q <= 8'd0;
      end else if (coef_write_done) begin
        written_q <= written_q + 8'd1;
        done_q    <= (written_q == 8'd127);
      end
    end
  end

  assign refit_running = running;
  assign refit_done    = done_q & enable;

endmodule
