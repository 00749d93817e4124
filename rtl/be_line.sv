// Line and alarm report writer of one beam. A line is accepted at its first sample when the line
// FIFO has room for all of it, or dropped and counted into the next delivered header. Its points
// are written from word 20 on as the compression windows close, the header words once the gate
// results are known, and the line is then committed whole. Alarm reports go word by word into
// their own queue and are committed one at a time.
module be_line #(
  parameter int BEAM = 0
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              line_open,
  input  logic              line_abort,
  input  logic              line_cancel,
  input  logic [2:0]        compression_log2,
  input  logic [4:0]        header_flags,
  input  logic [12:0]       header_law,
  input  logic [31:0]       header_shot,
  input  logic [7:0]        header_count,
  input  logic [31:0]       header_encoder0,
  input  logic [31:0]       header_encoder1,
  input  logic [11:0]       header_chips,

  input  logic              env_valid,
  input  logic [15:0]       env,
  input  logic [10:0]       env_index,

  input  logic              result_valid,
  input  logic [1:0]        crossed,
  input  logic [1:0][15:0]  result_crossing,
  input  logic [1:0][15:0]  result_peak,
  input  logic [1:0][15:0]  result_position,

  input  logic [1:0]        cross_event,
  input  logic [10:0]       cross_index,
  input  logic              cross_late,

  output logic              line_we,
  output logic [11:0]       line_waddr,
  output logic [15:0]       line_wdata,
  output logic              line_commit,
  output logic [11:0]       line_length,
  input  logic [15:0]       line_free,

  output logic              alarm_we,
  output logic [3:0]        alarm_waddr,
  output logic [15:0]       alarm_wdata,
  output logic              alarm_commit,
  output logic [3:0]        alarm_length,
  input  logic [7:0]        alarm_free,

  output logic              busy,
  output logic              count_line,
  output logic              count_drop,
  output logic              count_report_drop
);

  localparam logic [15:0] LINE_WORD0   = 16'hA590;
  localparam logic [15:0] REPORT_WORD0 = 16'hA592;
  localparam int HEADER_WORDS = 20;
  localparam int REPORT_WORDS = 11;

  // Compression windows
  logic [11:0] points;
  logic [11:0] length;
  logic [10:0] window_mask;
  logic        window_first, window_last;
  logic [15:0] point_max;
  logic [15:0] point_value;

  // Sizes per compression as a table of its three bits, which avoids an adder. The compression
  // only changes at a shot start and never while a line is open, so the header can use them too.
  always_comb begin
    points = 12'd2048 >> compression_log2;
    case (compression_log2)
      3'd0:    length = 12'(HEADER_WORDS + 2048);
      3'd1:    length = 12'(HEADER_WORDS + 1024);
      3'd2:    length = 12'(HEADER_WORDS + 512);
      3'd3:    length = 12'(HEADER_WORDS + 256);
      3'd4:    length = 12'(HEADER_WORDS + 128);
      3'd5:    length = 12'(HEADER_WORDS + 64);
      3'd6:    length = 12'(HEADER_WORDS + 32);
      default: length = 12'(HEADER_WORDS + 16);
    endcase
  end

  assign window_mask  = 11'((12'd1 << compression_log2) - 12'd1);
  assign window_first = (env_index & window_mask) == 11'd0;
  assign window_last  = (env_index & window_mask) == window_mask;
  assign point_value  = (window_first || env > point_max) ? env : point_max;

  // Header words, in an array so that the word mux is a plain tree
  typedef enum logic [1:0] {IDLE, POINTS, HEADER} line_state_t;
  line_state_t state;
  logic        accepted;
  logic [4:0]  header_word;
  logic [15:0] dropped;
  logic [15:0] header_value;
  logic        lost;
  // The envelope restarts its sample count at line_open, so the point address counts closed
  // windows instead of shifting the sample index
  logic [11:0] point_address;

  // The free count is compared a cycle early. That is safe because it can only grow while no line
  // is being committed, and the line's length stays fixed with its compression.
  logic room;

  always_ff @(posedge clk)
    room <= line_free >= 16'(length);

  // Less room than an open line needs means the FIFO was reset under it
  assign lost = accepted && !room;

  logic [31:0][15:0] header;
  always_comb begin
    header      = '0;
    header[0]   = LINE_WORD0;
    header[1]   = 16'(length) - 16'd2;
    header[2]   = {5'd0, crossed, header_flags, compression_log2, 1'(BEAM)};
    header[3]   = {3'd0, header_law};
    header[4]   = header_shot[31:16];
    header[5]   = header_shot[15:0];
    header[6]   = {8'd0, header_count};
    header[7]   = header_encoder0[31:16];
    header[8]   = header_encoder0[15:0];
    header[9]   = header_encoder1[31:16];
    header[10]  = header_encoder1[15:0];
    header[11]  = {4'd0, header_chips};
    header[12]  = dropped;
    header[13]  = result_crossing[0];
    header[14]  = result_peak[0];
    header[15]  = result_position[0];
    header[16]  = result_crossing[1];
    header[17]  = result_peak[1];
    header[18]  = result_position[1];
    header[19]  = 16'(points);
  end
  assign header_value = header[header_word];

  // Line
  logic drop_now;
  assign drop_now = (state == IDLE && line_open && !room)
                 || (state != IDLE && line_abort && accepted)
                 || (state != IDLE && !line_abort && !line_cancel && lost);

  always_ff @(posedge clk) begin
    line_we     <= 1'b0;
    line_commit <= 1'b0;
    count_line  <= 1'b0;
    count_drop  <= drop_now && !rst;
    if (rst) begin
      state       <= IDLE;
      accepted    <= 1'b0;
      dropped     <= '0;
      header_word <= '0;
      line_length <= '0;
      line_waddr  <= '0;
      line_wdata  <= '0;
      point_max   <= '0;
    end else if (line_abort || line_cancel) begin
      state    <= IDLE;
      accepted <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (line_open) begin
            state         <= POINTS;
            line_length   <= length;
            accepted      <= room;
            point_address <= 12'(HEADER_WORDS);
          end

        POINTS: begin
          if (env_valid) begin
            point_max <= point_value;
            if (window_last)
              point_address <= point_address + 12'd1;
            if (window_last && accepted && !lost) begin
              line_we    <= 1'b1;
              line_waddr <= point_address;
              line_wdata <= point_value;
            end
          end
          if (result_valid) begin
            state       <= HEADER;
            header_word <= '0;
          end
        end

        HEADER: begin
          line_we     <= accepted && !lost;
          line_waddr  <= 12'(header_word);
          line_wdata  <= header_value;
          header_word <= header_word + 5'd1;
          if (header_word == 5'(HEADER_WORDS - 1)) begin
            state       <= IDLE;
            count_line  <= 1'b1;
            line_commit <= accepted && !lost;
          end
        end

        default: state <= IDLE;
      endcase

      if (lost)
        accepted <= 1'b0;
      else if (state == HEADER && header_word == 5'(HEADER_WORDS - 1))
        accepted <= 1'b0;
    end

    // Drops since the last delivered line
    if (!rst) begin
      if (count_drop && dropped != 16'hFFFF)
        dropped <= dropped + 16'd1;
      else if (line_commit)
        dropped <= '0;
    end
  end

  // Alarm reports
  logic [1:0]       pending;
  logic [1:0][10:0] pending_index;
  logic [1:0]       pending_late;
  logic             reporting;
  logic             report_gate;
  logic [3:0]       report_word;
  logic             report_lost;
  logic [15:0]      report_value;
  logic             report_next;
  logic [1:0]       report_settle;

  assign report_next = pending[0] ? 1'b0 : 1'b1;
  assign report_lost = reporting && alarm_free < 8'(REPORT_WORDS);

  logic [15:0][15:0] report;
  always_comb begin
    report     = '0;
    report[0]  = REPORT_WORD0;
    report[1]  = 16'(REPORT_WORDS - 2);
    report[2]  = {14'd0, 1'(BEAM), report_gate};
    report[3]  = {5'd0, pending_index[report_gate]};
    report[4]  = header_shot[31:16];
    report[5]  = header_shot[15:0];
    report[6]  = header_encoder0[31:16];
    report[7]  = header_encoder0[15:0];
    report[8]  = header_encoder1[31:16];
    report[9]  = header_encoder1[15:0];
    report[10] = {15'd0, pending_late[report_gate]};
  end
  assign report_value = report[report_word];

  always_ff @(posedge clk) begin
    alarm_we          <= 1'b0;
    alarm_commit      <= 1'b0;
    count_report_drop <= 1'b0;
    if (rst) begin
      pending       <= '0;
      pending_index <= '0;
      pending_late  <= '0;
      reporting     <= 1'b0;
      report_gate   <= 1'b0;
      report_word   <= '0;
      report_settle <= '0;
      alarm_waddr   <= '0;
      alarm_wdata   <= '0;
      alarm_length  <= 4'(REPORT_WORDS);
    end else begin
      // The queue's free count follows a commit three cycles late
      if (report_settle != 2'd0) begin
        report_settle <= report_settle - 2'd1;
      end else if (!reporting) begin
        if (|pending) begin
          report_gate <= report_next;
          report_word <= '0;
          if (alarm_free >= 8'(REPORT_WORDS)) begin
            reporting <= 1'b1;
          end else begin
            pending[report_next] <= 1'b0;
            count_report_drop    <= 1'b1;
          end
        end
      end else if (report_lost) begin
        reporting                <= 1'b0;
        pending[report_gate]     <= 1'b0;
        count_report_drop        <= 1'b1;
      end else begin
        alarm_we    <= 1'b1;
        alarm_waddr <= report_word;
        alarm_wdata <= report_value;
        report_word <= report_word + 4'd1;
        if (report_word == 4'(REPORT_WORDS - 1)) begin
          reporting            <= 1'b0;
          pending[report_gate] <= 1'b0;
          alarm_commit         <= 1'b1;
          report_settle        <= 2'd3;
        end
      end

      for (int g = 0; g < 2; g++)
        if (cross_event[g]) begin
          pending[g]       <= 1'b1;
          pending_index[g] <= cross_index;
          pending_late[g]  <= cross_late;
        end
    end
  end

  assign busy = state != IDLE || reporting || |pending || report_settle != 2'd0;

endmodule
