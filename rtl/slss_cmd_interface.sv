// ============================================================================
// slss_cmd_interface.sv
// Command packet parser and register file
// ============================================================================

module slss_cmd_interface
  import slss_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  cmd_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,

  output config_t      cfg,

  input  logic         table_ready,
  input  logic [1:0]   ant_enabled,
  input  logic [1:0]   ant_full,
  input  logic [1:0]   fifo_overflow,
  input  logic         sss_busy,
  input  logic         smp_busy,
  input  logic [7:0]   tracked_peers,
  input  logic [31:0]  lags_done,
  input  logic [31:0]  lag_busy,
  input  logic [31:0]  samples_in,
  input  logic [27:0]  sync_state,
  input  logic [31:0]  report_lost,
  input  logic [27:0]  timebase,
  input  logic [27:0]  pps_stamp,
  input  logic [27:0]  bs_stamp,

  output logic         rsp_valid,
  output logic [63:0]  rsp_data,
  input  logic         rsp_ready,
  input  logic         rsp_waiting,

  output logic         cmd_error_valid,
  output logic [15:0]  cmd_error_arg,

  output logic         peer_rd_req,
  output logic [5:0]   peer_rd_index,
  input  logic         peer_rd_valid,
  input  logic [2:0]   peer_rd_word,
  input  logic [31:0]  peer_rd_data,

  output logic         peer_wr_req,
  output logic [5:0]   peer_wr_index,
  output logic [31:0]  peer_wr_data,
  input  logic         peer_wr_next,
  input  logic         peer_wr_done,

  output logic         peer_clr_req,
  output logic [15:0]  peer_clr_index,
  input  logic         peer_clr_done
);

  typedef enum logic [3:0] {
    HEADER,
    DISCARD,
    REGISTER_PAYLOAD,
    PEER_PAYLOAD,
    READ_SELECT,
    READ_RESPOND,
    PEER_COPY,
    PEER_RESPOND,
    PEER_WRITE_WAIT,
    PEER_CLEAR_WAIT
  } state_t;

  state_t      state;
  state_t      state_next;

  logic        transfer;
  logic [7:0]  opcode;
  logic [7:0]  length;
  logic [15:0] argument;

  logic [15:0] address;
  logic [7:0]  words_left;
  logic [2:0]  word_number;
  logic [31:0] buffer [8];
  logic [31:0] buffer_word;
  logic [31:0] read_value;

  assign transfer = cmd_valid && cmd_ready;
  assign opcode   = cmd_data[31:24];
  assign length   = cmd_data[23:16];
  assign argument = cmd_data[15:0];

  // ---------------------------------------------------------------------------
  // Header checks
  // ---------------------------------------------------------------------------
  logic writable;
  logic readable;
  logic peer_index_valid;
  logic header_good;
  logic header_pause;

  always_comb begin
    writable         = argument >= REG_CONTROL && argument <= REG_SSS_REVISIT;
    readable         = argument <= REG_SSS_REVISIT
                       || (argument >= REG_STATUS && argument <= REG_BS_STAMP);
    peer_index_valid = argument < 16'(PEERS);
    case (opcode)
      OP_WRITE:      header_good = length == 8'd1 && writable;
      OP_READ:       header_good = length == 8'd0 && readable;
      OP_PEER_READ:  header_good = length == 8'd0 && peer_index_valid;
      OP_PEER_WRITE: header_good = length == 8'd8 && peer_index_valid;
      OP_PEER_CLEAR: header_good = length == 8'd0 && (peer_index_valid || argument == 16'hFFFF);
      default:       header_good = 1'b0;
    endcase
    header_pause = header_good
                   && (opcode == OP_READ || opcode == OP_PEER_READ || opcode == OP_PEER_CLEAR);
  end

  // ---------------------------------------------------------------------------
  // Packet state machine
  // ---------------------------------------------------------------------------
  always_comb begin
    state_next = state;
    case (state)
      HEADER: begin
        if (transfer) begin
          if (!header_good && length == 8'd0) begin
            state_next = HEADER;
          end else if (!header_good) begin
            state_next = DISCARD;
          end else begin
            case (opcode)
              OP_WRITE:      state_next = REGISTER_PAYLOAD;
              OP_READ:       state_next = READ_SELECT;
              OP_PEER_READ:  state_next = PEER_COPY;
              OP_PEER_WRITE: state_next = PEER_PAYLOAD;
              default:       state_next = PEER_CLEAR_WAIT;
            endcase
          end
        end
      end
      DISCARD: begin
        if (transfer && words_left == 8'd1) begin
          state_next = HEADER;
        end
      end
      REGISTER_PAYLOAD: begin
        if (transfer) begin
          state_next = HEADER;
        end
      end
      PEER_PAYLOAD: begin
        if (transfer && word_number == 3'd7) begin
          state_next = PEER_WRITE_WAIT;
        end
      end
      READ_SELECT: begin
        state_next = READ_RESPOND;
      end
      READ_RESPOND: begin
        if (rsp_ready) begin
          state_next = HEADER;
        end
      end
      PEER_COPY: begin
        if (peer_rd_valid && peer_rd_word == 3'd7) begin
          state_next = PEER_RESPOND;
        end
      end
      PEER_RESPOND: begin
        if (rsp_ready && word_number == 3'd7) begin
          state_next = HEADER;
        end
      end
      PEER_WRITE_WAIT: begin
        if (peer_wr_done) begin
          state_next = HEADER;
        end
      end
      PEER_CLEAR_WAIT: begin
        if (peer_clr_done) begin
          state_next = HEADER;
        end
      end
      default: begin
        state_next = HEADER;
      end
    endcase
  end

  // Ready decode
  // cmd_data arrives late in the cycle, so the registered handshake outputs
  // are decoded from the state and the header flags directly rather than
  // through state_next.
  logic ready_next;

  always_comb begin
    case (state)
      HEADER:           ready_next = !(transfer && header_pause);
      PEER_PAYLOAD:     ready_next = !(transfer && word_number == 3'd7);
      READ_SELECT:      ready_next = 1'b0;
      READ_RESPOND:     ready_next = rsp_ready;
      PEER_COPY:        ready_next = 1'b0;
      PEER_RESPOND:     ready_next = rsp_ready && word_number == 3'd7;
      PEER_WRITE_WAIT:  ready_next = peer_wr_done;
      PEER_CLEAR_WAIT:  ready_next = peer_clr_done;
      default:          ready_next = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= HEADER;
      cmd_ready       <= 1'b0;
      cmd_error_valid <= 1'b0;
      peer_rd_req     <= 1'b0;
      peer_wr_req     <= 1'b0;
      peer_clr_req    <= 1'b0;
      words_left      <= '0;
      word_number     <= '0;
    end else begin
      state           <= state_next;
      cmd_ready       <= table_ready && !rsp_waiting && !(rsp_valid && rsp_ready) && ready_next;
      cmd_error_valid <= state == HEADER && transfer && !header_good;
      peer_rd_req     <= state == HEADER && transfer && header_good && opcode == OP_PEER_READ;
      peer_wr_req     <= state == PEER_PAYLOAD && transfer && word_number == 3'd7;
      peer_clr_req    <= state == HEADER && transfer && header_good && opcode == OP_PEER_CLEAR;

      if (state == HEADER && transfer) begin
        words_left <= length;
      end else if (state == DISCARD && transfer) begin
        words_left <= words_left - 8'd1;
      end

      if (state == HEADER) begin
        word_number <= '0;
      end else if ((state == PEER_PAYLOAD && transfer) || (state == PEER_RESPOND && rsp_ready)
                   || (state == PEER_WRITE_WAIT && peer_wr_next)) begin
        word_number <= word_number + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER && transfer) begin
      address       <= argument;
      cmd_error_arg <= cmd_data[31:16];
    end
  end

  assign peer_rd_index  = address[5:0];
  assign peer_wr_index  = address[5:0];
  assign peer_clr_index = address;

  // ---------------------------------------------------------------------------
  // Peer word buffer
  // ---------------------------------------------------------------------------
  // One buffer serves both directions, since one command runs at a time
  always_ff @(posedge clk) begin
    if (state == PEER_PAYLOAD && transfer) begin
      buffer[word_number] <= cmd_data;
    end
    if (peer_rd_valid) begin
      buffer[peer_rd_word] <= peer_rd_data;
    end
  end

  // The manager takes the words in order, each with a pulse on peer_wr_next
  assign buffer_word  = buffer[word_number];
  assign peer_wr_data = buffer_word;

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  logic register_write;

  assign register_write = state == REGISTER_PAYLOAD && transfer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg.search_enable   <= 1'b1;
      cfg.antenna_enable  <= 2'b11;
      cfg.sss_enable      <= 1'b1;
      cfg.sample_enable   <= 1'b1;
      cfg.priority_mode   <= 1'b0;
      cfg.peer_reports    <= 1'b0;
      cfg.detect_reports  <= 1'b0;
      cfg.occasion_period <= 16'd160;
      cfg.occasion_offset <= 16'd0;
      cfg.threshold       <= 8'h20;
      cfg.window_shift    <= 4'd8;
      cfg.derot_freq_a    <= '0;
      cfg.derot_freq_b    <= '0;
      cfg.gnss_timeout    <= 16'd1100;
      cfg.bs_timeout      <= 16'd20;
      cfg.peer_timeout    <= 8'd4;
      cfg.sss_revisit     <= 8'd8;
    end else if (register_write) begin
      case (address)
        REG_CONTROL: begin
          cfg.search_enable  <= cmd_data[0];
          cfg.antenna_enable <= cmd_data[2:1];
          cfg.sss_enable     <= cmd_data[3];
          cfg.sample_enable  <= cmd_data[4];
          cfg.priority_mode  <= cmd_data[5];
          cfg.peer_reports   <= cmd_data[6];
          cfg.detect_reports <= cmd_data[7];
        end
        REG_OCCASION: begin
          cfg.occasion_period <= cmd_data[15:0];
          cfg.occasion_offset <= cmd_data[31:16];
        end
        REG_THRESHOLD:    cfg.threshold    <= cmd_data[7:0];
        REG_WINDOW_SHIFT: cfg.window_shift <= cmd_data[3:0];
        REG_DEROT_FREQ_A: cfg.derot_freq_a <= cmd_data[23:0];
        REG_DEROT_FREQ_B: cfg.derot_freq_b <= cmd_data[23:0];
        REG_GNSS_TIMEOUT: cfg.gnss_timeout <= cmd_data[15:0];
        REG_BS_TIMEOUT:   cfg.bs_timeout   <= cmd_data[15:0];
        REG_PEER_TIMEOUT: cfg.peer_timeout <= cmd_data[7:0];
        REG_SSS_REVISIT:  cfg.sss_revisit  <= cmd_data[7:0];
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Status registers and read data
  // ---------------------------------------------------------------------------
  logic [1:0]  overflow_sticky;
  logic [31:0] status_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_sticky <= '0;
    end else begin
      overflow_sticky <= overflow_sticky | fifo_overflow;
    end
  end

  assign status_word = {16'h0, tracked_peers, smp_busy, sss_busy, overflow_sticky,
                        ant_full, ant_enabled};

  always_ff @(posedge clk) begin
    if (state == READ_SELECT) begin
      case (address)
        REG_ID:           read_value <= ID_VALUE;
        REG_CONTROL:      read_value <= {24'h0, cfg.detect_reports, cfg.peer_reports,
                                         cfg.priority_mode, cfg.sample_enable, cfg.sss_enable,
                                         cfg.antenna_enable, cfg.search_enable};
        REG_OCCASION:     read_value <= {cfg.occasion_offset, cfg.occasion_period};
        REG_THRESHOLD:    read_value <= {24'h0, cfg.threshold};
        REG_WINDOW_SHIFT: read_value <= {28'h0, cfg.window_shift};
        REG_DEROT_FREQ_A: read_value <= {8'h0, cfg.derot_freq_a};
        REG_DEROT_FREQ_B: read_value <= {8'h0, cfg.derot_freq_b};
        REG_GNSS_TIMEOUT: read_value <= {16'h0, cfg.gnss_timeout};
        REG_BS_TIMEOUT:   read_value <= {16'h0, cfg.bs_timeout};
        REG_PEER_TIMEOUT: read_value <= {24'h0, cfg.peer_timeout};
        REG_SSS_REVISIT:  read_value <= {24'h0, cfg.sss_revisit};
        REG_STATUS:       read_value <= status_word;
        REG_LAGS_DONE:    read_value <= lags_done;
        REG_LAG_BUSY:     read_value <= lag_busy;
        REG_SAMPLES_IN:   read_value <= samples_in;
        REG_SYNC_STATE:   read_value <= {4'h0, sync_state};
        REG_REPORT_LOST:  read_value <= report_lost;
        REG_TIMEBASE:     read_value <= {4'h0, timebase};
        REG_PPS_STAMP:    read_value <= {4'h0, pps_stamp};
        default:          read_value <= {4'h0, bs_stamp};
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------
  assign rsp_valid = state == READ_RESPOND || state == PEER_RESPOND;

  always_comb begin
    if (state == PEER_RESPOND) begin
      rsp_data = {RPT_PEER_DATA, address[5:0], word_number, 19'h0, buffer_word};
    end else begin
      rsp_data = {RPT_READ_DATA, 12'h0, address, read_value};
    end
  end

endmodule
