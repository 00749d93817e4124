// DMA between the SDRAM controller and the rest of the image (sd). Four clients share the controller's
// burst port, chosen burst by burst in the order law fetch, raw write, raw read-back and law upload, while
// refresh goes first inside the controller. Each client counts the bursts it has issued and the words that
// come back, and every burst carries a tag with its client and generation. A reset of either end of a
// handshake moves that client to a new generation, so its bursts still in the controller write nothing
// and flip no toggle when they come back.
module dma #(
  parameter int RING_SLOTS_LOG2 = 7
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                dp_clk,
  input  logic                dp_rst,

  // SDRAM controller
  output logic                cmd_valid,
  input  logic                cmd_ready,
  output logic                cmd_write,
  output logic [23:0]         cmd_address,
  output logic [3:0]          cmd_tag,
  input  logic                wdata_pop,
  input  logic [3:0]          wdata_tag,
  output logic [15:0]         wdata,
  output logic                wdata_mask,
  input  logic                rdata_valid,
  input  logic [15:0]         rdata,
  input  logic [3:0]          rdata_tag,

  // law half handshake with the sequencer: request toggles and law indices in dp, filled toggles in sd
  input  logic [1:0]          fill_request,
  input  logic [1:0][25:0]    fill_laws,
  output logic [1:0]          filled,

  // law buffers of both beams and the lead table
  output logic [1:0]          lb_we,
  output logic [9:0]          lb_addr,
  output logic [35:0]         lb_wdata,
  output logic                lead_we,
  output logic [5:0]          lead_addr,
  output logic [9:0]          lead_wdata,

  // raw banks: freeze and thaw in dp, read port in sd
  input  logic                raw_freeze,
  input  logic [31:0]         raw_shot,
  input  logic                raw_frozen,
  output logic                raw_thaw,
  output logic [10:0]         raw_raddr,
  input  logic [32*12-1:0]    raw_rdata,

  // raw read-back buffer, sd side
  input  logic                packet_space,
  input  logic                link_reset,
  output logic                packet_we,
  output logic [10:0]         packet_windex,
  output logic [15:0]         packet_wdata,
  output logic                packet_commit,
  output logic [31:0]         packet_shot,
  output logic [4:0]          packet_channel,
  output logic [6:0]          packet_slot,

  // law upload: words from usb with bit 16 marking the law index, completed law indices back
  input  logic [16:0]         upload_rdata,
  input  logic                upload_rempty,
  output logic                upload_ren,
  input  logic                upload_abort,
  output logic                done_we,
  output logic [12:0]         done_wdata,
  input  logic                done_wfull,

  // status and counter pulses
  output logic                busy_fetch,
  output logic                busy_upload,
  output logic                busy_write,
  output logic                busy_read,
  output logic [7:0]          write_pointer,
  output logic [7:0]          read_pointer,
  output logic                count_written,
  output logic                count_sent,
  output logic                count_dropped,
  output logic                count_fetched,
  output logic                count_uploaded
);

  localparam logic [1:0]  FETCH          = 2'd0;
  localparam logic [1:0]  DRAIN          = 2'd1;
  localparam logic [1:0]  READBACK       = 2'd2;
  localparam logic [1:0]  UPLOAD         = 2'd3;
  localparam logic [6:0]  LAW_BURSTS     = 7'd82;
  localparam logic [9:0]  LAW_LAST       = 10'd655;
  localparam logic [9:0]  LEAD_FIRST     = 10'd640;
  localparam logic [13:0] SLOT_BURSTS    = 14'd8192;
  localparam logic [8:0]  CHANNEL_BURSTS = 9'd256;
  localparam logic [7:0]  UPLOAD_BURSTS  = 8'd128;
  localparam logic [10:0] UPLOAD_WORDS   = 11'd1024;
  localparam logic [2:0]  HANDOVER_DELAY = 3'd4;
  localparam int          RING = RING_SLOTS_LOG2;

  // handshake resets
  logic dp_reset;
  logic handshake_reset;
  logic handshake_reset_was;
  logic handshake_reset_rise;

  sync_reset dp_reset_sync (.clk(clk), .rst_in(dp_rst), .rst_out(dp_reset));

  assign handshake_reset      = rst || dp_reset;
  assign handshake_reset_rise = handshake_reset && !handshake_reset_was;

  always_ff @(posedge clk)
    handshake_reset_was <= handshake_reset;

  // burst port decode
  logic accepted;
  logic fetch_accepted, drain_accepted, read_accepted, upload_accepted;
  logic fetch_return, read_return;
  logic drain_pop, upload_pop;

  logic [1:0] fetch_generation;
  logic [1:0] drain_generation;
  logic [1:0] read_generation;

  assign accepted        = cmd_valid && cmd_ready;
  assign fetch_accepted  = accepted && cmd_tag == {fetch_generation, FETCH};
  assign drain_accepted  = accepted && cmd_tag == {drain_generation, DRAIN};
  assign read_accepted   = accepted && cmd_tag == {read_generation, READBACK};
  assign upload_accepted = accepted && cmd_tag == {2'b00, UPLOAD};
  assign fetch_return    = rdata_valid && rdata_tag == {fetch_generation, FETCH};
  assign read_return     = rdata_valid && rdata_tag == {read_generation, READBACK};
  assign drain_pop       = wdata_pop && wdata_tag[1:0] == DRAIN;
  assign upload_pop      = wdata_pop && wdata_tag[1:0] == UPLOAD;

  // ---------------------------------------------------------------------------------------------------
  // law fetch

  typedef enum logic [1:0] { FETCH_IDLE, FETCH_TAKE, FETCH_RUN, FETCH_HAND } fetch_state_t;

  fetch_state_t     fetch_state;
  logic [1:0]       request_seen;
  logic             fetch_half;
  logic [1:0][12:0] fetch_law;
  logic             issue_beam;
  logic [6:0]       issue_burst;
  logic             issue_done;
  logic             fetch_beam;
  logic [9:0]       fetch_word;
  logic [4:0]       fetch_position;
  logic [4:0]       fetch_channel;
  logic [15:0]      fetch_low;
  logic [2:0]       hand_count;
  logic             want_fetch;
  logic [23:0]      fetch_address;
  logic [3:0]       fetch_index;

  sync_bit #(.WIDTH(2)) request_sync (.clk(clk), .rst(handshake_reset), .d(fill_request), .q(request_seen));

  assign want_fetch    = fetch_state == FETCH_RUN && !issue_done;
  assign fetch_address = {1'b0, fetch_law[issue_beam], issue_burst, 3'b000};

  // law buffer word of a channel's word pair: start, aperture, then segments 0 to 7
  always_comb
    case (fetch_position)
      5'd1:    fetch_index = 4'd8;
      5'd3:    fetch_index = 4'd9;
      default: fetch_index = 4'(fetch_position - 5'd5) >> 1;
    endcase

  always_ff @(posedge clk) begin
    lb_we         <= 2'b00;
    lead_we       <= 1'b0;
    count_fetched <= 1'b0;

    if (handshake_reset) begin
      fetch_state <= FETCH_IDLE;
      filled      <= 2'b00;
      if (handshake_reset_rise)
        fetch_generation <= fetch_generation + 2'd1;
    end else begin
      case (fetch_state)
        FETCH_IDLE:
          if (request_seen[0] != filled[0]) begin
            fetch_half  <= 1'b0;
            fetch_state <= FETCH_TAKE;
          end else if (request_seen[1] != filled[1]) begin
            fetch_half  <= 1'b1;
            fetch_state <= FETCH_TAKE;
          end

        // The law indices were set with the request toggle and have been stable since
        FETCH_TAKE:
          begin
            fetch_law[0]   <= fill_laws[fetch_half][12:0];
            fetch_law[1]   <= fill_laws[fetch_half][25:13];
            issue_beam     <= 1'b0;
            issue_burst    <= '0;
            issue_done     <= 1'b0;
            fetch_beam     <= 1'b0;
            fetch_word     <= '0;
            fetch_position <= '0;
            fetch_channel  <= '0;
            fetch_state    <= FETCH_RUN;
          end

        FETCH_RUN:
          begin
            if (fetch_accepted) begin
              if (issue_burst == LAW_BURSTS - 7'd1) begin
                issue_burst <= '0;
                issue_beam  <= 1'b1;
                issue_done  <= issue_beam;
              end else begin
                issue_burst <= issue_burst + 7'd1;
              end
            end

            if (fetch_return) begin
              if (fetch_word < LEAD_FIRST) begin
                if (!fetch_position[0]) begin
                  fetch_low <= rdata;
                end else begin
                  lb_we[fetch_beam] <= 1'b1;
                  lb_addr           <= {fetch_half, fetch_channel, fetch_index};
                  case (fetch_position)
                    5'd1:    lb_wdata <= {7'd0, rdata[12:0], fetch_low};
                    5'd3:    lb_wdata <= {8'd0, rdata, fetch_low[11:0]};
                    default: lb_wdata <= {4'd0, rdata[10:0], rdata[15:11], fetch_low};
                  endcase
                end
                if (fetch_position == 5'd19) begin
                  fetch_position <= '0;
                  fetch_channel  <= fetch_channel + 5'd1;
                end else begin
                  fetch_position <= fetch_position + 5'd1;
                end
              end else begin
                lead_we    <= 1'b1;
                lead_addr  <= {fetch_beam, fetch_half, fetch_word[3:0]};
                lead_wdata <= rdata[9:0];
              end

              if (fetch_word == LAW_LAST) begin
                fetch_word     <= '0;
                fetch_position <= '0;
                fetch_channel  <= '0;
                fetch_beam     <= 1'b1;
                count_fetched  <= 1'b1;
                if (fetch_beam) begin
                  hand_count  <= '0;
                  fetch_state <= FETCH_HAND;
                end
              end else begin
                fetch_word <= fetch_word + 10'd1;
              end
            end
          end

        // The law buffer and the lead table register their writes before the RAM takes them, so the
        // filled toggle waits a few cycles to reach dp after the last word is in.
        FETCH_HAND:
          if (hand_count == HANDOVER_DELAY) begin
            filled[fetch_half] <= !filled[fetch_half];
            fetch_state        <= FETCH_IDLE;
          end else begin
            hand_count <= hand_count + 3'd1;
          end

        default: fetch_state <= FETCH_IDLE;
      endcase
    end

    if (rst) begin
      fetch_generation <= '0;
      lb_we            <= 2'b00;
      lead_we          <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------------------
  // raw write: drain a frozen raw bank into the ring

  typedef enum logic [1:0] { DRAIN_IDLE, DRAIN_TAKE, DRAIN_RUN } drain_state_t;

  drain_state_t      drain_state;
  logic              drain_request;
  logic [31:0]       drain_shot;
  logic              drain_seen;
  logic              drain_done;
  logic [RING:0]     write_slot;
  logic [RING:0]     read_slot;
  logic              ring_full;
  logic              ring_empty;
  logic [RING-1:0]   drain_slot;
  logic [31:0]       drain_number;
  logic [16:0]       source_count;
  logic [13:0]       drain_issued;
  logic [15:0]       drain_popped;
  logic [4:0]        drain_ready;
  logic [5:0]        drain_pending;
  logic              want_drain;
  logic [31:0]       ring_shot [1 << RING];

  sd_raw_request raw_request (
    .clk          (dp_clk),
    .rst          (dp_rst),
    .sd_rst       (rst),
    .raw_freeze   (raw_freeze),
    .raw_shot     (raw_shot),
    .raw_frozen   (raw_frozen),
    .raw_thaw     (raw_thaw),
    .drain_request(drain_request),
    .drain_shot   (drain_shot),
    .drain_done   (drain_done)
  );

  sync_bit drain_sync (.clk(clk), .rst(handshake_reset), .d(drain_request), .q(drain_seen));

  assign ring_empty = write_slot == read_slot;
  assign ring_full  = write_slot == {!read_slot[RING], read_slot[RING-1:0]};
  assign want_drain = drain_state == DRAIN_RUN && drain_ready >= 5'd8 && drain_issued != SLOT_BURSTS;

  // raw bank reads: address, the chips' address copies, bank output and its register, two mux stages, then the
  // burst FIFO. The banks sit across the whole die, so the address reaches them through one register per chip
  // and their words come out of the block RAM output register.
  localparam int READ_CYCLES = 3;
  localparam int STAGES      = READ_CYCLES + 3;

  logic [STAGES-1:0]      source_valid;
  logic [STAGES-2:0][4:0] source_channel;
  logic [3:0][11:0]       source_group;
  logic [11:0]            source_sample;
  logic [4:0]             drain_count;
  logic [15:0]            drain_head;
  logic                   drain_empty;
  logic                   drain_flush;
  logic [2:0]             in_flight;
  logic                   source_next;

  always_comb begin
    in_flight = '0;
    for (int s = 0; s < STAGES; s++)
      in_flight = in_flight + 3'(source_valid[s]);
  end

  assign source_next = drain_state == DRAIN_RUN && !source_count[16] && 5'(in_flight) + drain_count < 5'd16;
  assign drain_flush = handshake_reset || drain_state == DRAIN_TAKE;

  always_ff @(posedge clk) begin
    source_valid <= {source_valid[STAGES-2:0], source_next};
    if (source_next) begin
      raw_raddr         <= source_count[10:0];
      source_channel[0] <= source_count[15:11];
    end
    for (int s = 1; s < STAGES - 1; s++)
      source_channel[s] <= source_channel[s-1];

    for (int g = 0; g < 4; g++)
      source_group[g] <= raw_rdata[12 * (8 * g + int'(source_channel[READ_CYCLES][2:0])) +: 12];
    source_sample <= source_group[source_channel[READ_CYCLES+1][4:3]];

    if (drain_flush)
      source_valid <= '0;
  end

  sd_word_fifo drain_words (
    .clk      (clk),
    .rst      (rst),
    .flush    (drain_flush),
    .push     (source_valid[STAGES-1]),
    .push_data({{4{source_sample[11]}}, source_sample}),
    .pop      (drain_pop),
    .head     (drain_head),
    .empty    (drain_empty),
    .count    (drain_count)
  );

  always_ff @(posedge clk) begin
    count_written <= 1'b0;
    count_dropped <= 1'b0;

    // words accepted for the controller and not yet taken, of any generation
    drain_pending <= drain_pending + (accepted && cmd_tag[1:0] == DRAIN ? 6'd8 : 6'd0)
                     - (drain_pop ? 6'd1 : 6'd0);

    if (handshake_reset) begin
      drain_state <= DRAIN_IDLE;
      drain_done  <= 1'b0;
      if (handshake_reset_rise)
        drain_generation <= drain_generation + 2'd1;
    end else begin
      case (drain_state)
        DRAIN_IDLE:
          if (drain_seen != drain_done && drain_pending == 6'd0)
            drain_state <= DRAIN_TAKE;

        // A raw shot that finds the ring full is dropped, and its bank is handed back at once
        DRAIN_TAKE:
          if (ring_full) begin
            drain_done    <= !drain_done;
            count_dropped <= 1'b1;
            drain_state   <= DRAIN_IDLE;
          end else begin
            drain_slot   <= write_slot[RING-1:0];
            drain_number <= drain_shot;
            source_count <= '0;
            drain_issued <= '0;
            drain_popped <= '0;
            drain_ready  <= '0;
            drain_state  <= DRAIN_RUN;
          end

        DRAIN_RUN:
          begin
            if (source_next)
              source_count <= source_count + 17'd1;
            drain_ready <= drain_ready + (source_valid[STAGES-1] ? 5'd1 : 5'd0) - (drain_accepted ? 5'd8 : 5'd0);
            if (drain_accepted)
              drain_issued <= drain_issued + 14'd1;
            if (drain_pop && wdata_tag[3:2] == drain_generation) begin
              drain_popped <= drain_popped + 16'd1;
              if (drain_popped == 16'hFFFF) begin
                ring_shot[drain_slot] <= drain_number;
                write_slot            <= write_slot + 1'b1;
                drain_done            <= !drain_done;
                count_written         <= 1'b1;
                drain_state           <= DRAIN_IDLE;
              end
            end
          end

        default: drain_state <= DRAIN_IDLE;
      endcase
    end

    if (rst) begin
      write_slot       <= '0;
      drain_generation <= '0;
      drain_pending    <= '0;
    end
  end

  // ---------------------------------------------------------------------------------------------------
  // raw read-back: one channel of the slot at the read pointer into each packet place of the buffer

  typedef enum logic [1:0] { READ_IDLE, READ_RUN, READ_COMMIT } read_state_t;

  read_state_t read_state;
  logic [4:0]  read_channel;
  logic [8:0]  read_issued;
  logic [10:0] read_returned;
  logic [31:0] read_shot;
  logic        link_reset_was;
  logic        want_read;

  assign want_read = read_state == READ_RUN && read_issued != CHANNEL_BURSTS;

  always_ff @(posedge clk) begin
    read_shot      <= ring_shot[read_slot[RING-1:0]];
    link_reset_was <= link_reset;
    packet_we      <= 1'b0;
    packet_commit  <= 1'b0;
    count_sent     <= 1'b0;

    if (rst) begin
      read_state      <= READ_IDLE;
      read_slot       <= '0;
      read_channel    <= '0;
      read_generation <= '0;
    end else if (link_reset) begin
      // The buffer has been emptied, so the slot is sent again from channel 0
      read_state   <= READ_IDLE;
      read_channel <= '0;
      if (!link_reset_was)
        read_generation <= read_generation + 2'd1;
    end else begin
      case (read_state)
        READ_IDLE:
          if (!ring_empty && packet_space) begin
            read_issued   <= '0;
            read_returned <= '0;
            read_state    <= READ_RUN;
          end

        READ_RUN:
          begin
            if (read_accepted)
              read_issued <= read_issued + 9'd1;
            if (read_return) begin
              packet_we     <= 1'b1;
              packet_windex <= read_returned;
              packet_wdata  <= rdata;
              read_returned <= read_returned + 11'd1;
              if (read_returned == 11'd2047)
                read_state <= READ_COMMIT;
            end
          end

        READ_COMMIT:
          begin
            packet_commit  <= 1'b1;
            packet_shot    <= read_shot;
            packet_channel <= read_channel;
            packet_slot    <= 7'(read_slot[RING-1:0]);
            read_channel   <= read_channel + 5'd1;
            if (read_channel == 5'd31) begin
              read_slot  <= read_slot + 1'b1;
              count_sent <= 1'b1;
            end
            read_state <= READ_IDLE;
          end

        default: read_state <= READ_IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------------------------------
  // law upload

  typedef enum logic [1:0] { UPLOAD_IDLE, UPLOAD_RUN, UPLOAD_REPORT } upload_state_t;

  upload_state_t upload_state;
  logic [12:0]   upload_law;
  logic [10:0]   upload_taken;
  logic [7:0]    upload_issued;
  logic [9:0]    upload_popped;
  logic [4:0]    upload_ready;
  logic [4:0]    upload_count;
  logic [15:0]   upload_head;
  logic          upload_empty;
  logic          upload_push;
  logic          want_upload;
  logic          upload_filling;

  // Words that follow a law index are taken as the law whatever their marker, and a stray word
  // without a law index before it is dropped. When the bridge side is reset during an upload its
  // words stop, so the rest of the slot is written with zeros and no completion is reported (the
  // bridge side has already marked the slot torn).
  assign upload_push = upload_state == UPLOAD_RUN && (upload_filling || !upload_rempty)
                       && upload_taken != UPLOAD_WORDS && upload_count < 5'd16;
  assign upload_ren  = (upload_push && !upload_filling) || (upload_state == UPLOAD_IDLE && !upload_rempty);
  assign want_upload = upload_state == UPLOAD_RUN && upload_ready >= 5'd8 && upload_issued != UPLOAD_BURSTS;

  sd_word_fifo upload_words (
    .clk      (clk),
    .rst      (rst),
    .flush    (1'b0),
    .push     (upload_push),
    .push_data(upload_filling ? 16'd0 : upload_rdata[15:0]),
    .pop      (upload_pop),
    .head     (upload_head),
    .empty    (upload_empty),
    .count    (upload_count)
  );

  always_ff @(posedge clk) begin
    done_we        <= 1'b0;
    count_uploaded <= 1'b0;

    if (rst) begin
      upload_state   <= UPLOAD_IDLE;
      upload_filling <= 1'b0;
    end else begin
      if (upload_abort && upload_state == UPLOAD_RUN)
        upload_filling <= 1'b1;

      case (upload_state)
        UPLOAD_IDLE:
          if (!upload_rempty && upload_rdata[16] && !upload_abort) begin
            upload_law    <= upload_rdata[12:0];
            upload_taken  <= '0;
            upload_issued <= '0;
            upload_popped <= '0;
            upload_ready  <= '0;
            upload_state  <= UPLOAD_RUN;
          end

        UPLOAD_RUN:
          begin
            if (upload_push)
              upload_taken <= upload_taken + 11'd1;
            upload_ready <= upload_ready + (upload_push ? 5'd1 : 5'd0) - (upload_accepted ? 5'd8 : 5'd0);
            if (upload_accepted)
              upload_issued <= upload_issued + 8'd1;
            if (upload_pop) begin
              upload_popped <= upload_popped + 10'd1;
              if (upload_popped == 10'd1023)
                upload_state <= UPLOAD_REPORT;
            end
          end

        // The law is in the SDRAM once its last word has left for the pins
        UPLOAD_REPORT:
          if (upload_filling) begin
            upload_filling <= 1'b0;
            upload_state   <= UPLOAD_IDLE;
          end else if (!done_wfull) begin
            done_we        <= 1'b1;
            done_wdata     <= upload_law;
            count_uploaded <= 1'b1;
            upload_state   <= UPLOAD_IDLE;
          end

        default: upload_state <= UPLOAD_IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------------------------------
  // arbiter and write data

  // The choice is registered, and a cycle without a request follows each accepted burst so that the
  // next choice sees the counters it moved.
  always_ff @(posedge clk) begin
    if (rst || accepted) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= want_fetch || want_drain || want_read || want_upload;
      if (want_fetch) begin
        cmd_write   <= 1'b0;
        cmd_address <= fetch_address;
        cmd_tag     <= {fetch_generation, FETCH};
      end else if (want_drain) begin
        cmd_write   <= 1'b1;
        cmd_address <= {1'b1, 7'(drain_slot), drain_issued[12:0], 3'b000};
        cmd_tag     <= {drain_generation, DRAIN};
      end else if (want_read) begin
        cmd_write   <= 1'b0;
        cmd_address <= {1'b1, 7'(read_slot[RING-1:0]), read_channel, read_issued[7:0], 3'b000};
        cmd_tag     <= {read_generation, READBACK};
      end else begin
        cmd_write   <= 1'b1;
        cmd_address <= {1'b0, upload_law, upload_issued[6:0], 3'b000};
        cmd_tag     <= {2'b00, UPLOAD};
      end
    end
  end

  // A burst whose words were flushed by a reset finds its FIFO empty and is masked
  assign wdata      = wdata_tag[1:0] == DRAIN ? drain_head : upload_head;
  assign wdata_mask = wdata_tag[1:0] == DRAIN ? drain_empty : upload_empty;

  // status
  assign busy_fetch    = fetch_state != FETCH_IDLE;
  assign busy_upload   = upload_state != UPLOAD_IDLE;
  assign busy_write    = drain_state != DRAIN_IDLE;
  assign busy_read     = read_state != READ_IDLE || !ring_empty;
  assign write_pointer = {write_slot[RING], 7'(write_slot[RING-1:0])};
  assign read_pointer  = {read_slot[RING], 7'(read_slot[RING-1:0])};

endmodule
