// Channel and site tables, neighbour lookup and the broadcast register of the nine-sample vector.
module scar_gather (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire [2047:0] frame_data,
  input  wire          vector_load,
  input  wire          table_we,
  input  wire          table_sel,
  input  wire [6:0]    table_index,
  input  wire [7:0]    table_wdata,
  output reg  [7:0]    table_rdata,
  output reg  [143:0]  bcast_x,
  output reg  [6:0]    bcast_channel
);

  // TABLES
  wire [1023:0] c2s_flat;
  wire [1023:0] s2c_flat;

  genvar entry;
  generate
    for (entry = 0; entry < 128; entry = entry + 1) begin : g_entry
      wire      c2s_clk;
      wire      s2c_clk;
      reg [7:0] c2s_q;
      reg [7:0] s2c_q;

      scar_clock_gate u_c2s_gate (
        .clk     (clk),
        .enable  (table_we & ~table_sel & (table_index == entry)),
        .scan_en (scan_en),
        .gclk    (c2s_clk)
      );

      scar_clock_gate u_s2c_gate (
        .clk     (clk),
        .enable  (table_we & table_sel & (table_index == entry)),
        .scan_en (scan_en),
        .gclk    (s2c_clk)
      );

      always @(posedge c2s_clk or negedge rst_n) begin
        if (!rst_n) begin
          c2s_q <= 8'd0;
        end else begin
          c2s_q <= table_wdata;
        end
      end

      always @(posedge s2c_clk or negedge rst_n) begin
        if (!rst_n) begin
          s2c_q <= 8'd0;
        end else begin
          s2c_q <= table_wdata;
        end
      end

      assign c2s_flat[8*entry +: 8] = c2s_q;
      assign s2c_flat[8*entry +: 8] = s2c_q;
    end
  endgenerate

  // TABLE READ PORT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_rdata <= 8'd0;
    end else if (table_sel) begin
      table_rdata <= s2c_flat[8*table_index +: 8];
    end else begin
      table_rdata <= c2s_flat[8*table_index +: 8];
    end
  end

  // NEIGHBOUR INDEX PIPELINE
  // Tables are written only while CTRL.ENABLE is 0, when nothing is accumulated and every coefficient is 0, so a
  // lookup that races a table write needs no interlock. The lookups run in every cycle and need no stall enable,
  // because their only input, the next channel, holds while the sample path is stalled.
  reg  [6:0]  next_channel;
  reg  [7:0]  site_entry;
  reg  [1:0]  lookup_step;
  wire [7:0]  neighbour_present;
  wire [55:0] neighbour_channel;

  wire       site_valid  = site_entry[7];
  wire [2:0] site_row    = site_entry[6:4];
  wire [3:0] site_column = site_entry[3:0];

  always @(posedge clk) begin
    site_entry <= c2s_flat[8*next_channel +: 8];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_step <= 2'd0;
    end else begin
      lookup_step <= lookup_step + 2'd1;
    end
  end

  // Neighbour sites
  wire [55:0] neighbour_site;
  wire [7:0]  neighbour_inside;

  genvar neighbour;
  generate
    for (neighbour = 0; neighbour < 8; neighbour = neighbour + 1) begin : g_site
      localparam UP    = neighbour < 3;
      localparam DOWN  = neighbour > 4;
      localparam LEFT  = neighbour == 0 || neighbour == 3 || neighbour == 5;
      localparam RIGHT = neighbour == 2 || neighbour == 4 || neighbour == 7;

      wire [2:0] row       = UP ? site_row - 3'd1 : DOWN ? site_row + 3'd1 : site_row;
      wire [3:0] column    = LEFT ? site_column - 4'd1 : RIGHT ? site_column + 4'd1 : site_column;
      wire       row_in    = !(UP && site_row == 3'd0) && !(DOWN && site_row == 3'd7);
      wire       column_in = !(LEFT && site_column == 4'd0) && !(RIGHT && site_column == 4'd15);

      assign neighbour_site[7*neighbour +: 7] = {row, column};
      assign neighbour_inside[neighbour]      = site_valid & row_in & column_in;
    end
  endgenerate

  // Site-to-channel lookups, two neighbours a cycle
  // Each pair of neighbour entries is refreshed every fourth cycle. The next channel stays for at least eight cycles
  // after each broadcast load, so all four pairs are current again before the following load.
  wire [15:0] lookup_result;

  genvar pair;
  generate
    for (pair = 0; pair < 2; pair = pair + 1) begin : g_lookup
      wire [6:0] site    = neighbour_site[7*(2*lookup_step+pair) +: 7];
      wire       in_grid = neighbour_inside[2*lookup_step+pair];
      wire [7:0] channel_entry = s2c_flat[8*site +: 8];

      assign lookup_result[8*pair +: 8] = {in_grid & channel_entry[7], channel_entry[6:0]};
    end

    for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
      wire      pair_clk;
      reg [7:0] first_q;
      reg [7:0] second_q;

      scar_clock_gate u_gate (
        .clk     (clk),
        .enable  (lookup_step == pair),
        .scan_en (scan_en),
        .gclk    (pair_clk)
      );

      always @(posedge pair_clk) begin
        first_q  <= lookup_result[7:0];
        second_q <= lookup_result[15:8];
      end

      assign neighbour_present[2*pair]         = first_q[7];
      assign neighbour_channel[14*pair +: 7]   = first_q[6:0];
      assign neighbour_present[2*pair+1]       = second_q[7];
      assign neighbour_channel[14*pair+7 +: 7] = second_q[6:0];
    end
  endgenerate

  // SAMPLE SELECTION
  wire [143:0] vector;

  assign vector[15:0] = frame_data[16*next_channel +: 16];

  generate
    for (neighbour = 0; neighbour < 8; neighbour = neighbour + 1) begin : g_select
      wire [15:0] sample = frame_data[16*neighbour_channel[7*neighbour +: 7] +: 16];

      assign vector[16*neighbour+16 +: 16] = neighbour_present[neighbour] ? sample : 16'd0;
    end
  endgenerate

  // BROADCAST REGISTER
  wire vector_clk;

  scar_clock_gate u_vector_gate (
    .clk     (clk),
    .enable  (vector_load),
    .scan_en (scan_en),
    .gclk    (vector_clk)
  );

  always @(posedge vector_clk) begin
    bcast_x <= vector;
  end

  always @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_channel  <= 7'd0;
      bcast_channel <= 7'd0;
    end else begin
      next_channel  <= next_channel + 7'd1;
      bcast_channel <= next_channel;
    end
  end

endmodule
