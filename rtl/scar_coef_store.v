// Coefficient store: two coefficient sets in one RAM, shared by the subtraction prefetch, solver writes and COEF reads.
module scar_coef_store (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire         stall,
  input  wire         enable,
  input  wire         slot_active,
  input  wire [2:0]   slot_phase,
  input  wire [6:0]   slot_channel,
  input  wire         proc_start,
  output wire [127:0] coef_words,
  input  wire         refit_start,
  input  wire         refit_done,
  input  wire         coef_write_valid,
  input  wire [6:0]   coef_write_channel,
  input  wire [127:0] coef_write_data,
  output wire         coef_write_ready,
  output wire         coef_write_done,
  input  wire         coef_rd_req,
  input  wire [8:0]   coef_rd_index,
  output wire         coef_rd_ack,
  output wire [31:0]  coef_rd_data,
  output wire         active_set,
  output wire [1:0]   set_valid,
  input  wire         bist_start,
  output wire         bist_done,
  output wire         bist_fail,
  output wire         bist_record
);

  wire advance = ~stall;

  // SETS
  // Refits write the inactive set. A finished set waits for the next frame start and then becomes active.
  reg        active_q;
  reg  [1:0] valid_q;
  reg        waiting_q;
  wire       activate    = proc_start & waiting_q;
  wire       slot_set    = activate ? ~active_q : active_q;
  wire       slot_valid  = enable & (activate | (active_q ? valid_q[1] : valid_q[0]));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q  <= 1'b0;
      valid_q   <= 2'b00;
      waiting_q <= 1'b0;
    end else if (!enable) begin
      valid_q   <= 2'b00;
      waiting_q <= 1'b0;
    end else begin
      if (activate) begin
        active_q  <= ~active_q;
        waiting_q <= 1'b0;
      end
      if (refit_start) begin
        valid_q[~active_q] <= 1'b0;
        waiting_q          <= 1'b0;
      end
      if (refit_done) begin
        valid_q[~active_q] <= 1'b1;
        waiting_q          <= 1'b1;
      end
    end
  end

  assign active_set = active_q;
  assign set_valid  = valid_q;

  // SUBTRACTION READS
  // Word 0 is read in phase 1 and word 1 in phase 2 of each slot. The registers hold through a stall and the
  // stall gates them at the macro, where the other port then takes the cycle. The self-test's hold clears
  // the enables of both ports whatever the stall, on both sides of the stall's select. A held read that the
  // hold clears also clears the slot's valid flag, because its capture register still holds the previous
  // channel's word. The products start in phase 4, so the slot then uses no coefficient at all.
  wire      bist_hold;
  reg       sub_men_q;
  reg       sub_half_q;
  reg       sub_set_q;
  reg [6:0] sub_channel_q;
  reg       sub_valid_q;
  wire      slot_start = slot_active & (slot_phase == 3'd0);
  wire      slot_second = slot_active & (slot_phase == 3'd1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_men_q     <= 1'b0;
      sub_half_q    <= 1'b0;
      sub_set_q     <= 1'b0;
      sub_channel_q <= 7'd0;
      sub_valid_q   <= 1'b0;
    end else begin
      if (advance) begin
        sub_men_q <= (slot_start | slot_second) & ~bist_hold;
      end else begin
        sub_men_q <= sub_men_q & ~bist_hold;
      end
      if (advance) begin
        sub_half_q <= slot_second;
        if (slot_start) begin
          sub_set_q     <= slot_set;
          sub_channel_q <= slot_channel;
          sub_valid_q   <= slot_valid;
        end
      end else if (bist_hold & sub_men_q) begin
        sub_valid_q <= 1'b0;
      end
    end
  end

  wire sub_select = sub_men_q & ~stall;

  // OTHER PORT
  // COEF reads go ahead of solver writes. A loaded access waits while a subtraction read takes the RAM, and a
  // pending one waits while the self-test holds the RAM.
  reg         other_men_q;
  reg         other_wen_q;
  reg   [8:0] other_address_q;
  reg  [63:0] other_din_q;
  reg         read_pending_q;
  reg   [8:0] read_index_q;
  reg         write_q;
  reg   [6:0] write_channel_q;
  reg [127:0] write_data_q;
  reg   [1:0] write_issued_q;
  wire        other_done  = other_men_q & ~sub_select;
  wire        other_free  = ~other_men_q | other_done;
  wire        load_read   = other_free & read_pending_q & ~bist_hold;
  wire        load_write  = other_free & ~read_pending_q & write_q & (write_issued_q != 2'd2) & ~bist_hold;
  wire        write_last  = other_done & other_wen_q & other_address_q[0] & write_q;
  wire        write_take  = coef_write_valid & ~write_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      other_men_q     <= 1'b0;
      other_wen_q     <= 1'b0;
      other_address_q <= 9'd0;
      other_din_q     <= 64'd0;
      read_pending_q  <= 1'b0;
      read_index_q    <= 9'd0;
      write_q         <= 1'b0;
      write_channel_q <= 7'd0;
      write_data_q    <= 128'd0;
      write_issued_q  <= 2'd0;
    end else begin
      if (coef_rd_req) begin
        read_pending_q <= 1'b1;
        read_index_q   <= coef_rd_index;
      end else if (load_read) begin
        read_pending_q <= 1'b0;
      end

      if (!enable || write_last) begin
        write_q        <= 1'b0;
        write_issued_q <= 2'd0;
      end else if (write_take) begin
        write_q         <= 1'b1;
        write_channel_q <= coef_write_channel;
        write_data_q    <= coef_write_data;
      end else if (load_write) begin
        write_issued_q <= write_issued_q + 2'd1;
      end

      if (load_read) begin
        other_men_q     <= 1'b1;
        other_wen_q     <= 1'b0;
        other_address_q <= {active_q, read_index_q[8:2], read_index_q[1]};
      end else if (load_write) begin
        other_men_q     <= 1'b1;
        other_wen_q     <= 1'b1;
        other_address_q <= {~active_q, write_channel_q, write_issued_q[0]};
        other_din_q     <= write_issued_q[0] ? write_data_q[127:64] : write_data_q[63:0];
      end else if (other_done | bist_hold) begin
        other_men_q <= 1'b0;
      end
    end
  end

  reg write_done_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_done_q <= 1'b0;
    end else begin
      write_done_q <= write_last;
    end
  end

  assign coef_write_ready = ~write_q;
  assign coef_write_done  = write_done_q;

  // RAM
  // The stall selects the other port's registers at the macro, so a stalled cycle is never lost to a read that
  // cannot complete.
  wire [63:0] ram_dout;
  wire        bist_capture;
  reg  [63:0] read_word_q;

  scar_sram_512x64 u_ram (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .men           (sub_select | other_men_q),
    .wen           (~sub_select & other_wen_q),
    .ren           (sub_select | ~other_wen_q),
    .addr          (sub_select ? {sub_set_q, sub_channel_q, sub_half_q} : other_address_q),
    .din           (other_din_q),
    .dout          (ram_dout),
    .bist_start    (bist_start),
    .bist_hold     (bist_hold),
    .bist_capture  (bist_capture),
    .bist_captured (read_word_q),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_record   (bist_record)
  );

  // READ CAPTURE
  // Each read has its own capture register, loaded in the cycle after the read is performed even when that
  // cycle is stalled, because a read on the other port may change the RAM output in the same cycle. The
  // self-test compares its reads in the COEF read register.
  reg        word0_done_q;
  reg        word1_done_q;
  reg        read_done_q;
  reg        read_valid_q;
  reg        ack_q;
  reg [63:0] word0_q;
  reg [63:0] word1_q;
  wire       word0_clk;
  wire       word1_clk;
  wire       read_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word0_done_q <= 1'b0;
      word1_done_q <= 1'b0;
      read_done_q  <= 1'b0;
      read_valid_q <= 1'b0;
      ack_q        <= 1'b0;
    end else begin
      word0_done_q <= sub_select & ~sub_half_q;
      word1_done_q <= sub_select & sub_half_q;
      read_done_q  <= other_done & ~other_wen_q;
      ack_q        <= read_done_q;
      if (other_done & ~other_wen_q) begin
        read_valid_q <= enable & (other_address_q[8] ? valid_q[1] : valid_q[0]);
      end
    end
  end

  scar_clock_gate u_word0_gate (
    .clk     (clk),
    .enable  (word0_done_q),
    .scan_en (scan_en),
    .gclk    (word0_clk)
  );

  scar_clock_gate u_word1_gate (
    .clk     (clk),
    .enable  (word1_done_q),
    .scan_en (scan_en),
    .gclk    (word1_clk)
  );

  scar_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_done_q | bist_capture),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always @(posedge word0_clk) begin
    word0_q <= ram_dout;
  end

  always @(posedge word1_clk) begin
    word1_q <= ram_dout;
  end

  always @(posedge read_clk) begin
    read_word_q <= ram_dout;
  end

  assign coef_words   = {word1_q, word0_q} & {128{sub_valid_q}};
  assign coef_rd_ack  = ack_q;
  assign coef_rd_data = read_valid_q ? (read_index_q[0] ? read_word_q[63:32] : read_word_q[31:0]) : 32'd0;

endmodule
