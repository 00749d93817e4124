// Board packet transmitter. At each packet boundary it takes the first ready source in the order
// responses, alarm reports (beam 0 first), chip events, status, lines (beams in turn) and raw data, and
// sends that packet whole. Queued sources hold whole packets and keep them through their writers'
// resets, so a started packet never waits for its words, and only the usb reset, which resets this block
// as well, empties them. A response that carries the usb soft reset is the last packet, and the reset
// starts once its words have left.
module host_tx #(
  parameter int TX_DEPTH_LOG2 = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  output logic                   tx_push,
  output logic [15:0]            tx_data,
  input  logic [TX_DEPTH_LOG2:0] tx_free,
  input  logic                   tx_drained,

  input  logic                   resp_valid,
  input  logic [1:0]             resp_kind,
  input  logic                   resp_open,
  input  logic                   resp_reset_after,
  input  logic [15:0]            resp_addr,
  input  logic [2:0]             resp_status,
  input  logic [31:0]            resp_data,
  output logic                   resp_pop,
  input  logic                   upload_head_ready,
  input  logic                   upload_head_ok,
  output logic                   upload_release,
  output logic                   response_sent,

  input  logic                   status_ready,
  output logic [4:0]             status_index,
  input  logic [15:0]            status_word,
  output logic                   status_sent,

  output logic [1:0]             alarm_rd_en,
  input  logic [1:0][15:0]       alarm_rd_data,
  input  logic [1:0]             alarm_rd_empty,

  output logic                   event_rd_en,
  input  logic [47:0]            event_rd_data,
  input  logic                   event_rd_empty,

  output logic [1:0]             line_rd_en,
  input  logic [1:0][15:0]       line_rd_data,
  input  logic [1:0]             line_rd_empty,

  output logic                   raw_rd_en,
  input  logic [15:0]            raw_rd_data,
  input  logic                   raw_rd_empty,

  output logic                   soft_reset_usb
);

  localparam logic [1:0] KIND_READ   = 2'd1;
  localparam logic [1:0] KIND_UPLOAD = 2'd2;

  typedef enum logic [2:0] {RESPONSE, ALARM0, ALARM1, EVENT, STATUS, LINE0, LINE1, RAW} source_t;

  // Ready flags, registered before the choice because the queues' flags come from across the die
  logic [7:0] ready_now;
  logic [7:0] ready_seen;

  assign ready_now = {!raw_rd_empty, !line_rd_empty[1], !line_rd_empty[0], status_ready, !event_rd_empty,
                      !alarm_rd_empty[1], !alarm_rd_empty[0], resp_valid && (!resp_open || upload_head_ready)};

  // Source choice
  logic    line_turn;
  logic    any_ready;
  source_t choice;

  always_comb begin
    any_ready = 1'b1;
    choice    = RAW;
    if (ready_seen[RESPONSE])                                          choice = RESPONSE;
    else if (ready_seen[ALARM0])                                       choice = ALARM0;
    else if (ready_seen[ALARM1])                                       choice = ALARM1;
    else if (ready_seen[EVENT])                                        choice = EVENT;
    else if (ready_seen[STATUS])                                       choice = STATUS;
    else if (ready_seen[LINE0] && (!line_turn || !ready_seen[LINE1]))  choice = LINE0;
    else if (ready_seen[LINE1])                                        choice = LINE1;
    else if (ready_seen[RAW])                                          choice = RAW;
    else                                                               any_ready = 1'b0;
  end

  // Packet state
  logic        sending;
  source_t     source;
  logic [15:0] index;
  logic [15:0] left;
  logic        more;
  logic        several;
  logic        length_known;
  logic        reset_pending;
  logic        room;

  // The registered choice is two cycles old. A queue, the event FIFO or the status collector can have
  // emptied since, by a reset or by the end of the packet just sent, so the start checks the chosen
  // source's flag of this cycle. A response leaves only when it is popped, at least five cycles earlier.
  logic [7:0] chosen;
  source_t    chosen_source;
  logic       start;

  assign start = !sending && !reset_pending && (chosen & {ready_now[7:1], 1'b1}) != '0;

  // Generated packets
  logic [1:0]  kind;
  logic [15:0] addr;
  logic [2:0]  status;
  logic [31:0] data;
  logic [47:0] chip_event;

  // Queue of the current source
  logic [7:0]  reading;
  logic        from_queue;
  logic [15:0] queue_data;

  assign from_queue = reading != '0;

  always_comb begin
    queue_data = raw_rd_data;
    unique case (source)
      ALARM0:  queue_data = alarm_rd_data[0];
      ALARM1:  queue_data = alarm_rd_data[1];
      LINE0:   queue_data = line_rd_data[0];
      LINE1:   queue_data = line_rd_data[1];
      default: ;
    endcase
  end

  // One word is issued per cycle while the bridge interface has room for it and the two words before
  logic        issue;
  logic [15:0] generated;

  assign issue = sending && more && room;

  always_comb begin
    generated = '0;
    unique case (source)
      RESPONSE:
        unique case (index[2:0])
          3'd0:    generated = kind == KIND_UPLOAD ? 16'hA583 : kind == KIND_READ ? 16'hA582 : 16'hA581;
          3'd1:    generated = kind == KIND_READ ? 16'd4 : 16'd2;
          3'd2:    generated = addr;
          3'd3:    generated = {13'd0, status};
          3'd4:    generated = data[31:16];
          default: generated = data[15:0];
        endcase
      EVENT:
        unique case (index[2:0])
          3'd0:    generated = 16'hA594;
          3'd1:    generated = 16'd5;
          3'd2:    generated = {14'd0, chip_event[1:0]};
          3'd3:    generated = {14'd0, chip_event[3:2]};
          3'd4:    generated = chip_event[35:20];
          3'd5:    generated = chip_event[19:4];
          default: generated = {4'd0, chip_event[47:36]};
        endcase
      STATUS:
        unique case (index[4:0])
          5'd0:    generated = 16'hA593;
          5'd1:    generated = 16'd30;
          default: generated = status_word;
        endcase
      default: generated = '0;
    endcase
  end

  assign status_index = index[4:0];

  // The queues ignore a read while empty, so the enables need not wait for the empty flags
  assign alarm_rd_en = {issue && reading[ALARM1], issue && reading[ALARM0]};
  assign line_rd_en  = {issue && reading[LINE1], issue && reading[LINE0]};
  assign raw_rd_en   = issue && reading[RAW];

  // Issued words reach the bridge interface in the next cycle, a queue's word from its read register
  logic        push_queue;
  logic        push_length;
  logic [15:0] push_word;

  assign tx_data = push_queue ? queue_data : push_word;

  // Pops, one register for each block that takes them
  (* keep *)
  always_ff @(posedge clk) resp_pop <= !rst && start && chosen_source == RESPONSE;

  (* keep *)
  always_ff @(posedge clk) response_sent <= !rst && start && chosen_source == RESPONSE;

  (* keep *)
  always_ff @(posedge clk) upload_release <= !rst && start && chosen_source == RESPONSE && resp_open;

  (* keep *)
  always_ff @(posedge clk) event_rd_en <= !rst && start && chosen_source == EVENT;

  always_ff @(posedge clk) begin
    status_sent <= 1'b0;
    if (rst) begin
      ready_seen     <= '0;
      chosen         <= '0;
      chosen_source  <= RESPONSE;
      sending        <= 1'b0;
      source         <= RESPONSE;
      reading        <= '0;
      index          <= '0;
      left           <= '0;
      more           <= 1'b0;
      several        <= 1'b0;
      length_known   <= 1'b0;
      room           <= 1'b0;
      line_turn      <= 1'b0;
      reset_pending  <= 1'b0;
      soft_reset_usb <= 1'b0;
      kind           <= '0;
      addr           <= '0;
      status         <= '0;
      data           <= '0;
      chip_event     <= '0;
      tx_push        <= 1'b0;
      push_queue     <= 1'b0;
      push_length    <= 1'b0;
      push_word      <= '0;
    end else begin
      ready_seen    <= ready_now;
      chosen        <= any_ready ? 8'd1 << choice : '0;
      chosen_source <= choice;

      // Room for this word, the one issued last cycle and the one pushed now
      room <= 32'(tx_free) >= 3;

      tx_push     <= issue;
      push_queue  <= issue && from_queue;
      push_length <= issue && index[1:0] == 2'd1 && !length_known;
      push_word   <= generated;

      // While idle the packet state follows the chosen source, so a start only sets sending
      if (!sending) begin
        source       <= chosen_source;
        index        <= '0;
        reading      <= chosen & 8'b1110_0110;
        length_known <= chosen_source == RESPONSE || chosen_source == EVENT || chosen_source == STATUS;
        more         <= 1'b1;
        several      <= 1'b1;
        kind         <= resp_kind;
        addr         <= resp_addr;
        status       <= resp_open ? (upload_head_ok ? 3'd0 : 3'd1) : resp_status;
        data         <= resp_data;
        chip_event   <= event_rd_data;
        unique case (chosen_source)
          RESPONSE: left <= resp_kind == KIND_READ ? 16'd6 : 16'd4;
          EVENT:    left <= 16'd7;
          STATUS:   left <= 16'd32;
          default:  left <= 16'd2;
        endcase
      end

      if (start) begin
        sending <= 1'b1;
        if (chosen_source == RESPONSE)
          reset_pending <= resp_reset_after;
        if (chosen_source == LINE0)
          line_turn <= 1'b1;
        if (chosen_source == LINE1)
          line_turn <= 1'b0;
      end

      // more and several say that at least one and at least two words are left
      if (issue) begin
        index   <= index + 1'b1;
        left    <= left - 1'b1;
        more    <= several;
        several <= left >= 16'd3;
      end

      // the length word of a queued packet
      if (push_length) begin
        length_known <= 1'b1;
        left         <= queue_data;
        more         <= queue_data != '0;
        several      <= queue_data >= 16'd2;
      end

      if (sending && length_known && !more) begin
        sending     <= 1'b0;
        status_sent <= source == STATUS;
      end

      if (reset_pending && !sending && !tx_push && tx_drained)
        soft_reset_usb <= 1'b1;
    end
  end

endmodule
