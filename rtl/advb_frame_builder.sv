// Aardwolf-ADVB frame builder

module advb_frame_builder
  import advb_pkg::*;
(
  input  logic clk_link,
  input  logic rst_link_n,
  input  logic link_enable,
  input  logic [3:0] min_idle,
  input  logic [23:0] d_id [NUM_SOURCES],
  input  logic [23:0] s_id [NUM_SOURCES],

  output logic request,
  input  logic grant,
  input  table_entry_t frame,

  input  line_meta_t slot_meta_link [NUM_SLOTS],
  output logic [NUM_SLOTS-1:0] rd_en,
  output logic [SLOT_ADDR_BITS-1:0] rd_addr,
  output logic [3:0] rd_select,
  input  logic [31:0] rd_data,

  output logic release_valid,
  output logic [3:0] release_slot,
  output logic idle,

  output logic [31:0] pcs_txd,
  output logic [3:0] pcs_txk
);

  // header field values
  localparam logic [7:0] R_CTL_VIDEO = 8'h44;
  localparam logic [7:0] TYPE_VIDEO = 8'h61;
  localparam logic [23:0] F_CTL_LAST = 24'h080000;
  localparam logic [31:0] PIXEL_FORMAT_RGB888 = 32'h2400_0000;
  localparam logic [11:0] CLOSE_LINE = 12'hFFF;
  localparam logic [15:0] CLOSE_SEQ_CNT = 16'hFFFF;

  // word positions after SOF
  localparam logic [4:0] HEADER_LAST = 5'(HEADER_WORDS - 1);
  localparam logic [4:0] CONTAINER_LAST = 5'(HEADER_WORDS + CONTAINER_HEADER_WORDS - 1);

  // cycles from rd_en to rd_data
  localparam logic [4:0] READ_LEAD = 5'd4;

  // The sequencer runs two cycles ahead of the port, and a grant reaches it after three.
  // A request set at MIN_IDLE - 5 sent idles stands with MIN_IDLE - 4 sent, so its SOF
  // follows exactly MIN_IDLE idles. A restart after a close frame needs no grant.
  localparam logic [4:0] REQUEST_LEAD = 5'd5;
  localparam logic [4:0] RESTART_LEAD = 5'd2;

  localparam logic [3:0] IDLE_COUNT_MAX = 4'hF;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SOF,
    PHASE_HEADER,
    PHASE_PAYLOAD,
    PHASE_CRC,
    PHASE_EOF
  } phase_t;

  typedef enum logic [2:0] {
    KIND_IDLE,
    KIND_SOF,
    KIND_DATA,
    KIND_CRC,
    KIND_EOF
  } kind_t;

  // CRC-32 of one word, first byte in [31:24], each byte least significant bit first
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] next;
    logic feedback;
    next = crc;
    for (int byte_index = 3; byte_index >= 0; byte_index--) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = next[0] ^ word[8*byte_index+bit_index];
        next = {1'b0, next[31:1]} ^ (feedback ? 32'hEDB8_8320 : 32'h0000_0000);
      end
    end
    return next;
  endfunction

  logic accept;
  logic [1:0] starting;
  logic start_pending;
  logic line_open;
  logic [3:0] line_min_idle;
  logic [3:0] idle_threshold;
  logic request_next;

  logic [2:0] granted_src;
  logic [1:0] granted_slot;
  logic granted_half;
  logic granted_first;
  logic granted_last;
  logic granted_close;
  logic [3:0] granted_slot_index;
  line_meta_t granted_meta;
  logic [8:0] granted_half_words;
  logic [31:0] granted_count;
  logic [23:0] granted_d_id;
  logic [23:0] granted_s_id;

  logic [31:0] container_count [NUM_SOURCES];

  logic [2:0] current_src;
  logic [3:0] current_slot_index;
  logic current_half;
  logic current_first_frame;
  logic current_last_frame;
  logic [11:0] current_line;
  logic [7:0] current_width8;
  logic [8:0] current_payload_words;
  logic [SLOT_ADDR_BITS-1:0] current_read_base;
  logic [31:0] current_count;
  logic [23:0] current_d_id;
  logic [23:0] current_s_id;
  logic sending_close;

  phase_t phase;
  logic [4:0] header_index;
  logic [4:0] header_last;
  logic [4:0] read_start_index;
  logic [8:0] payload_left;
  logic restart_after_close;

  logic read_start;
  logic reading;
  logic [8:0] read_left;

  logic [7:0] seq_id;
  logic [15:0] seq_count;
  logic [23:0] f_ctl;
  logic [11:0] line_field;
  logic half_field;
  logic [31:0] header_word;

  kind_t kind_q;
  logic [31:0] word_q;
  logic [31:0] crc_q;
  logic [31:0] crc_result;
  logic [3:0] sent_idles;

  // request and grant
  assign accept = request && grant;
  assign start_pending = |starting;
  assign idle_threshold = line_open ? line_min_idle : min_idle;

  assign request_next = (phase == PHASE_IDLE)
                     && !start_pending
                     && !sending_close
                     && !accept
                     && (line_open || link_enable)
                     && ({1'b0, sent_idles} + REQUEST_LEAD >= {1'b0, idle_threshold});

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      request <= 1'b0;
      starting <= '0;
      line_open <= 1'b0;
      line_min_idle <= 4'(MIN_IDLE_RESET);
    end else begin
      request <= request_next;
      starting <= {starting[0], accept};
      if (accept) begin
        line_open <= !frame.half;
      end
      if (accept && !frame.half) begin
        line_min_idle <= min_idle;
      end
    end
  end

  // granted frame
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      granted_src <= '0;
      granted_slot <= '0;
      granted_half <= 1'b0;
      granted_first <= 1'b0;
      granted_last <= 1'b0;
      granted_close <= 1'b0;
    end else if (accept) begin
      granted_src <= frame.src;
      granted_slot <= frame.slot;
      granted_half <= frame.half;
      granted_first <= frame.container_first;
      granted_last <= frame.container_last;
      granted_close <= frame.close_prev;
    end
  end

  // look up the slot's metadata
  assign granted_slot_index = 4'(granted_src) * 4'(SLOTS_PER_SOURCE) + 4'(granted_slot);

  always_comb begin
    granted_meta = '0;
    for (int index = 0; index < NUM_SLOTS; index++) begin
      if (granted_slot_index == 4'(index)) begin
        granted_meta = slot_meta_link[index];
      end
    end
  end

  assign granted_half_words = 9'(granted_meta.width8) * 9'd3;

  // look up the source's identifiers and container count
  always_comb begin
    granted_count = '0;
    granted_d_id = '0;
    granted_s_id = '0;
    for (int source = 0; source < NUM_SOURCES; source++) begin
      if (granted_src == 3'(source)) begin
        granted_count = container_count[source];
        granted_d_id = d_id[source];
        granted_s_id = s_id[source];
      end
    end
  end

  // current frame, loaded one cycle after the grant
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      current_src <= '0;
      current_slot_index <= '0;
      current_half <= 1'b0;
      current_first_frame <= 1'b0;
      current_last_frame <= 1'b0;
      current_line <= '0;
      current_width8 <= '0;
      current_payload_words <= '0;
      current_read_base <= '0;
      current_count <= '0;
      current_d_id <= '0;
      current_s_id <= '0;
    end else if (starting[0]) begin
      current_src <= granted_src;
      current_slot_index <= granted_slot_index;
      current_half <= granted_half;
      current_first_frame <= !granted_half && granted_first;
      current_last_frame <= granted_half && granted_last;
      current_line <= granted_meta.line;
      current_width8 <= granted_meta.width8;
      current_payload_words <= granted_half_words;
      current_read_base <= granted_half ? SLOT_ADDR_BITS'(granted_half_words) : '0;
      current_count <= granted_count;
      current_d_id <= granted_d_id;
      current_s_id <= granted_s_id;
    end
  end

  // count containers per source at their first frame
  for (genvar source = 0; source < NUM_SOURCES; source++) begin : containers
    always_ff @(posedge clk_link or negedge rst_link_n) begin
      if (!rst_link_n) begin
        container_count[source] <= '0;
      end else if (starting[0] && !granted_half && granted_first && granted_src == 3'(source)) begin
        container_count[source] <= container_count[source] + 32'd1;
      end
    end
  end

  // close frame ahead of frame A
  assign restart_after_close = (phase == PHASE_IDLE)
                            && sending_close
                            && !start_pending
                            && ({1'b0, sent_idles} + RESTART_LEAD >= {1'b0, line_min_idle});

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      sending_close <= 1'b0;
    end else if (starting[0]) begin
      sending_close <= !granted_half && granted_close;
    end else if (restart_after_close) begin
      sending_close <= 1'b0;
    end
  end

  // sequencer, two cycles ahead of the port
  assign header_last = (current_first_frame && !sending_close) ? CONTAINER_LAST : HEADER_LAST;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      phase <= PHASE_IDLE;
      header_index <= '0;
      payload_left <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (starting[1] || restart_after_close) begin
            phase <= PHASE_SOF;
          end
        end
        PHASE_SOF: begin
          phase <= PHASE_HEADER;
          header_index <= '0;
        end
        PHASE_HEADER: begin
          if (header_index != header_last) begin
            header_index <= header_index + 5'd1;
          end else if (sending_close) begin
            phase <= PHASE_CRC;
          end else begin
            phase <= PHASE_PAYLOAD;
            payload_left <= current_payload_words - 9'd1;
          end
        end
        PHASE_PAYLOAD: begin
          if (payload_left == '0) begin
            phase <= PHASE_CRC;
          end else begin
            payload_left <= payload_left - 9'd1;
          end
        end
        PHASE_CRC: begin
          phase <= PHASE_EOF;
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // slot reads ahead of the payload, then release after frame B
  assign read_start_index = header_last - READ_LEAD;
  assign read_start = (phase == PHASE_HEADER) && !sending_close && (header_index == read_start_index);
  assign reading = |rd_en;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      rd_en <= '0;
      rd_addr <= '0;
      read_left <= '0;
      release_valid <= 1'b0;
    end else begin
      release_valid <= 1'b0;
      if (read_start) begin
        rd_en <= NUM_SLOTS'(1) << current_slot_index;
        rd_addr <= current_read_base;
        read_left <= current_payload_words - 9'd1;
      end else if (reading) begin
        if (read_left == '0) begin
          rd_en <= '0;
          release_valid <= current_half;
        end else begin
          rd_addr <= rd_addr + SLOT_ADDR_BITS'(1);
          read_left <= read_left - 9'd1;
        end
      end
    end
  end

  assign rd_select = current_slot_index;
  assign release_slot = current_slot_index;

  // header fields
  always_comb begin
    if (sending_close) begin
      seq_id = current_count[7:0] - 8'd1;
      seq_count = CLOSE_SEQ_CNT;
      f_ctl = F_CTL_LAST;
      line_field = CLOSE_LINE;
      half_field = 1'b1;
    end else begin
      seq_id = current_first_frame ? current_count[7:0] : current_count[7:0] - 8'd1;
      seq_count = {3'b000, current_line, current_half};
      f_ctl = {2'b00, current_first_frame, 1'b0, current_last_frame, 19'h0};
      line_field = current_line;
      half_field = current_half;
    end
  end

  always_comb begin
    case (header_index)
      // Fibre Channel header
      5'd0: header_word = {R_CTL_VIDEO, current_d_id};
      5'd1: header_word = {8'h00, current_s_id};
      5'd2: header_word = {TYPE_VIDEO, f_ctl};
      5'd3: header_word = {seq_id, 8'h00, seq_count};
      5'd4: header_word = {13'h0000, current_src, 16'hFFFF};
      5'd5: header_word = {4'h0, line_field, 15'h0000, half_field};
      // container header, on a container's first frame
      5'd6: header_word = current_count;
      5'd7: header_word = {29'h0000_0000, current_src};
      5'd8: header_word = {5'h00, current_width8, 3'b000, 16'h0000};
      5'd9: header_word = PIXEL_FORMAT_RGB888;
      default: header_word = '0;
    endcase
  end

  // word stage
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      kind_q <= KIND_IDLE;
      word_q <= WORD_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          kind_q <= KIND_IDLE;
          word_q <= WORD_IDLE;
        end
        PHASE_SOF: begin
          kind_q <= KIND_SOF;
          word_q <= (current_first_frame && !sending_close) ? WORD_SOFI3 : WORD_SOFN3;
        end
        PHASE_HEADER: begin
          kind_q <= KIND_DATA;
          word_q <= header_word;
        end
        PHASE_PAYLOAD: begin
          kind_q <= KIND_DATA;
          word_q <= rd_data;
        end
        PHASE_CRC: begin
          kind_q <= KIND_CRC;
        end
        default: begin
          kind_q <= KIND_EOF;
          word_q <= (sending_close || current_last_frame) ? WORD_EOFT : WORD_EOFN;
        end
      endcase
    end
  end

  // CRC word, byte order as zlib gives it in little endian
  assign crc_result = ~crc_q;

  // port stage
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      pcs_txd <= WORD_IDLE;
      pcs_txk <= K_ORDERED_SET;
    end else begin
      pcs_txd <= (kind_q == KIND_CRC) ? {crc_result[7:0], crc_result[15:8], crc_result[23:16], crc_result[31:24]} : word_q;
      pcs_txk <= (kind_q == KIND_DATA || kind_q == KIND_CRC) ? K_DATA : K_ORDERED_SET;
    end
  end

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      crc_q <= '1;
    end else if (kind_q == KIND_SOF) begin
      crc_q <= '1;
    end else if (kind_q == KIND_DATA) begin
      crc_q <= crc32_word(crc_q, word_q);
    end
  end

  // idles sent since the last SOF
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      sent_idles <= IDLE_COUNT_MAX;
    end else if (kind_q == KIND_SOF) begin
      sent_idles <= '0;
    end else if (kind_q == KIND_IDLE && sent_idles != IDLE_COUNT_MAX) begin
      sent_idles <= sent_idles + 4'd1;
    end
  end

  assign idle = (phase == PHASE_IDLE)
             && (kind_q == KIND_IDLE)
             && (sent_idles != '0)
             && !start_pending
             && !line_open
             && !sending_close
             && !accept;

  // port checks
  logic port_sof;
  logic port_eof;
  logic port_idle;

  assign port_sof = (pcs_txk == K_ORDERED_SET) && (pcs_txd == WORD_SOFI3 || pcs_txd == WORD_SOFN3);
  assign port_eof = (pcs_txk == K_ORDERED_SET) && (pcs_txd == WORD_EOFN || pcs_txd == WORD_EOFT);
  assign port_idle = (pcs_txk == K_ORDERED_SET) && (pcs_txd == WORD_IDLE);

  grant_with_request: assert property (@(posedge clk_link) disable iff (!rst_link_n)
    grant |-> request);

  grant_to_sof: assert property (@(posedge clk_link) disable iff (!rst_link_n)
    $past(accept, 5) |-> port_sof);

  idles_between_frames: assert property (@(posedge clk_link) disable iff (!rst_link_n)
    $past(port_eof || port_idle) |-> (port_idle || port_sof));

  // frame B, or frame A after its close frame, follows after exactly MIN_IDLE idles
  line_gap_exact: assert property (@(posedge clk_link) disable iff (!rst_link_n)
    (port_sof && (current_half || (!sending_close && $past(sending_close, 3))))
      |-> ($past(sent_idles) == line_min_idle));

endmodule
