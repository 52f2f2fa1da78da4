// Frame types, mini-GOPs, the record ring and the coding-order record stream.
module gop_restructurer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rec_valid,
  input  logic [127:18] rec_fields,     // record above its TYPE field
  input  logic [15:0]  rec_frame,
  input  logic         rec_h0,
  input  logic [15:0]  rec_key_interval,
  input  logic [7:0]   rec_key_window,
  input  logic [2:0]   rec_max_b,
  output logic         rec_ack,

  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [63:0]  mem_wdata,
  input  logic [63:0]  mem_rdata,

  output logic [127:0] m_axis_rec_tdata,
  output logic         m_axis_rec_tvalid,
  output logic         m_axis_rec_tlast,
  input  logic         m_axis_rec_tready,

  output logic         rec_sent,
  output logic         rec_discard
);

  localparam logic [1:0] TYPE_KEY   = 2'd0;
  localparam logic [1:0] TYPE_INTRA = 2'd1;
  localparam logic [1:0] TYPE_P     = 2'd2;
  localparam logic [1:0] TYPE_B     = 2'd3;

  typedef enum logic [1:0] {
    DECIDE_IDLE,
    DECIDE_TYPE,
    DECIDE_HIGH
  } decide_state_t;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_LOW,
    FETCH_HIGH,
    FETCH_WAIT
  } fetch_state_t;

  // CLOCK GATE
  logic clk_rec;
  logic gate_open;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_open),
    .test_enable(scan_en),
    .gated_clk  (clk_rec)
  );

  decide_state_t decide_state;
  fetch_state_t  fetch_state;
  logic [63:0]   anchor;
  logic          em_active;
  logic          pf_valid;
  logic          data_valid;

  assign gate_open = ~rst_n | rec_valid | (decide_state != DECIDE_IDLE) | mem_ce | data_valid |
                     (fetch_state != FETCH_IDLE) | em_active | pf_valid | m_axis_rec_tvalid | (|anchor);

  // RING POINTERS
  logic [6:0] wr_slot;
  logic [6:0] rd_slot;
  logic       ring_full;
  logic       full_at_decision;
  logic [5:0] last_slot;

  assign ring_full = (wr_slot[6] != rd_slot[6]) & (wr_slot[5:0] == rd_slot[5:0]);
  assign last_slot = wr_slot[5:0] - 6'd1;

  // TYPE DECISION
  logic [15:0] d_next;
  logic        key_due;
  logic        cut_in_window;
  logic [2:0]  group_count;
  logic        anchor_pending;
  logic        is_error;
  logic        is_cut;
  logic        is_flash;
  logic        is_key;
  logic        is_intra;
  logic [2:0]  b_limit;
  logic        group_full;
  logic        closes_group;
  logic        write_low;
  logic        write_high;
  logic        write_any;

  assign is_error = rec_fields[21];
  assign is_cut = rec_fields[18];
  assign is_flash = rec_fields[19];
  assign is_key = is_error | rec_h0 | (is_cut & cut_in_window) | (key_due & ~is_flash);
  assign is_intra = is_cut & ~is_key;
  assign b_limit = (rec_max_b > 3'd4) ? 3'd4 : rec_max_b;
  assign group_full = group_count >= b_limit;
  assign closes_group = is_key | is_intra | group_full;
  assign write_low = (decide_state == DECIDE_TYPE) & ~full_at_decision;
  assign write_high = decide_state == DECIDE_HIGH;
  assign write_any = write_low | write_high;
  assign rec_ack = ((decide_state == DECIDE_TYPE) & full_at_decision) | write_high;

  // d of the next frame counts from 1 after a key frame and saturates.
  always_ff @(posedge clk_rec) begin
    if (!rst_n) begin
      decide_state <= DECIDE_IDLE;
      d_next <= 16'd1;
      group_count <= 3'd0;
      wr_slot <= 7'd0;
    end else begin
      case (decide_state)
        DECIDE_IDLE: begin
          if (rec_valid) begin
            decide_state <= DECIDE_TYPE;
          end
        end
        DECIDE_TYPE: begin
          if (full_at_decision) begin
            decide_state <= DECIDE_IDLE;
          end else begin
            decide_state <= DECIDE_HIGH;
            if (is_key) begin
              d_next <= 16'd1;
            end else if (d_next != 16'hFFFF) begin
              d_next <= d_next + 16'd1;
            end
            if (closes_group) begin
              group_count <= 3'd0;
            end else begin
              group_count <= group_count + 3'd1;
            end
          end
        end
        DECIDE_HIGH: begin
          decide_state <= DECIDE_IDLE;
          wr_slot <= wr_slot + 7'd1;
        end
        default: begin
          decide_state <= DECIDE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_rec) begin
    if (decide_state == DECIDE_IDLE) begin
      full_at_decision <= ring_full;
      key_due <= d_next >= rec_key_interval;
      cut_in_window <= ({1'b0, d_next} + {9'd0, rec_key_window}) >= {1'b0, rec_key_interval};
    end
    if (write_low) begin
      anchor_pending <= closes_group;
    end
  end

  // ANCHOR BITS
  // A key or I frame closes the open mini-GOP at the slot before it. A slot's own anchor bit is set with
  // its high word, which keeps a group from being fetched before it is written.
  logic [4:0] anchor_window;
  logic       group_found;
  logic [2:0] group_last;
  logic       group_done;
  logic [2:0] em_len;
  logic [2:0] em_pos;
  logic [5:0] done_slot;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      anchor_window[k] = anchor[6'(rd_slot[5:0] + 6'(k))];
    end
  end

  always_comb begin
    group_found = |anchor_window;
    group_last = 3'd4;
    for (int k = 3; k >= 0; k--) begin
      if (anchor_window[k]) begin
        group_last = 3'(k);
      end
    end
  end

  assign done_slot = rd_slot[5:0] + {3'd0, em_len};

  always_ff @(posedge clk_rec) begin
    if (!rst_n) begin
      anchor <= 64'd0;
    end else begin
      if (write_low & (is_key | is_intra) & (group_count != 3'd0)) begin
        anchor[last_slot] <= 1'b1;
      end
      if (write_high & anchor_pending) begin
        anchor[wr_slot[5:0]] <= 1'b1;
      end
      if (group_done) begin
        anchor[done_slot] <= 1'b0;
      end
    end
  end

  // GROUP EMISSION
  // Anchor first, then B frames in display order
  logic [5:0] fetch_slot;
  logic       fetch_last;
  logic       fetch_b;
  logic       read_low;
  logic       read_high;
  logic       data_high;
  logic       high_arrives;

  assign read_low = (fetch_state == FETCH_LOW) & ~write_any;
  assign read_high = (fetch_state == FETCH_HIGH) & ~write_any;
  assign high_arrives = data_valid & data_high;
  assign group_done = high_arrives & fetch_last;

  always_ff @(posedge clk_rec) begin
    if (!rst_n) begin
      em_active <= 1'b0;
      em_len <= 3'd0;
      em_pos <= 3'd0;
      rd_slot <= 7'd0;
      fetch_state <= FETCH_IDLE;
    end else begin
      if (group_done) begin
        em_active <= 1'b0;
        rd_slot <= rd_slot + {4'd0, em_len} + 7'd1;
      end else if (~em_active & group_found) begin
        em_active <= 1'b1;
        em_len <= group_last;
        em_pos <= 3'd0;
      end else if (high_arrives) begin
        em_pos <= em_pos + 3'd1;
      end
      case (fetch_state)
        FETCH_IDLE: begin
          if (em_active & ~pf_valid) begin
            fetch_state <= FETCH_LOW;
          end
        end
        FETCH_LOW: begin
          if (read_low) begin
            fetch_state <= FETCH_HIGH;
          end
        end
        FETCH_HIGH: begin
          if (read_high) begin
            fetch_state <= FETCH_WAIT;
          end
        end
        FETCH_WAIT: begin
          if (high_arrives) begin
            fetch_state <= FETCH_IDLE;
          end
        end
        default: begin
          fetch_state <= FETCH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_rec) begin
    if ((fetch_state == FETCH_IDLE) & em_active & ~pf_valid) begin
      fetch_slot <= (em_pos == 3'd0) ? done_slot : (rd_slot[5:0] + {3'd0, em_pos} - 6'd1);
      fetch_last <= em_pos == em_len;
      fetch_b <= em_pos != 3'd0;
    end
  end

  // RECORD MACRO PORT
  // Writes first, fetches in free cycles
  always_ff @(posedge clk_rec) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= 8'd0;
      data_valid <= 1'b0;
      data_high <= 1'b0;
    end else begin
      mem_ce <= write_any | read_low | read_high;
      mem_we <= write_any;
      data_valid <= mem_ce & ~mem_we;
      data_high <= mem_addr[0];
      if (write_low) begin
        mem_addr <= {wr_slot[5:0], 2'b00};
      end else if (write_high) begin
        mem_addr <= {wr_slot[5:0], 2'b01};
      end else if (read_low) begin
        mem_addr <= {fetch_slot, 2'b00};
      end else if (read_high) begin
        mem_addr <= {fetch_slot, 2'b01};
      end
    end
  end

  always_ff @(posedge clk_rec) begin
    if (write_low) begin
      mem_wdata <= {rec_fields[63:18], is_key ? TYPE_KEY : (is_intra ? TYPE_INTRA : TYPE_P), rec_frame};
    end else if (write_high) begin
      mem_wdata <= rec_fields[127:64];
    end
  end

  // PREFETCH
  logic [127:0] pf_data;
  logic         pf_last;
  logic         out_load;

  assign out_load = m_axis_rec_tready | ~m_axis_rec_tvalid;

  always_ff @(posedge clk_rec) begin
    if (data_valid & ~data_high) begin
      pf_data[63:0] <= {mem_rdata[63:18], fetch_b ? TYPE_B : mem_rdata[17:16], mem_rdata[15:0]};
    end
    if (high_arrives) begin
      pf_data[127:64] <= mem_rdata;
      pf_last <= fetch_last;
    end
  end

  always_ff @(posedge clk_rec) begin
    if (!rst_n) begin
      pf_valid <= 1'b0;
    end else if (high_arrives) begin
      pf_valid <= 1'b1;
    end else if (out_load) begin
      pf_valid <= 1'b0;
    end
  end

  // OUTPUT REGISTER
  // TREADY drives the load enable directly, because a registered ready would repeat or drop a record.
  // The prefetch state stays out of the enable to keep this path short.
  always_ff @(posedge clk_rec) begin
    if (!rst_n) begin
      m_axis_rec_tvalid <= 1'b0;
      m_axis_rec_tdata <= '0;
      m_axis_rec_tlast <= 1'b0;
    end else if (out_load) begin
      m_axis_rec_tvalid <= pf_valid;
      m_axis_rec_tdata <= pf_data;
      m_axis_rec_tlast <= pf_last;
    end
  end

  // EVENTS
  // Free-running flops, because a pulse must end even after the gate closes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_sent <= 1'b0;
      rec_discard <= 1'b0;
    end else begin
      rec_sent <= m_axis_rec_tvalid & m_axis_rec_tready;
      rec_discard <= (decide_state == DECIDE_TYPE) & full_at_decision;
    end
  end

endmodule
