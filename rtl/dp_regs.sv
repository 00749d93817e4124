// Register block of the dp domain, served from the domain side of the register crossing. Every access is
// answered six cycles after its request. Settings that take effect at a shot, group, pair or run boundary
// are kept here as pending values, which reads return at once; the sequencer applies them at its
// boundaries. Counters count pulses from the sequencer and chip setup.
module dp_regs (
  input  logic             clk,
  input  logic             rst,

  // register crossing, domain side
  input  logic             d_req,
  input  logic             d_we,
  input  logic [11:0]      d_addr,
  input  logic [31:0]      d_wdata,
  output logic             d_ack,
  output logic [31:0]      d_rdata,
  output logic             d_err,

  // sequencer settings
  output logic             run,
  output logic [1:0]       trigger_source,
  output logic [23:0]      period,
  output logic [23:0]      minimum_period,
  output logic [15:0]      encoder_step,
  output logic             encoder_select,
  output logic [9:0]       start_entry,
  output logic [4:0]       chip_length,
  output logic             raw_enable,
  output logic [3:0]       chip_enable,
  output logic             shot_command,

  // sequencer status and counter pulses
  input  logic             running,
  input  logic             shot_pending,
  input  logic             law_wait,
  input  logic             law_torn,
  input  logic             raw_frozen,
  input  logic [31:0]      shot_counter,
  input  logic [3:0]       present,
  input  logic             count_merged,
  input  logic             count_law_wait,
  input  logic             count_event_dropped,
  input  logic             count_raw_requested,
  input  logic             count_raw_captured,
  input  logic             count_raw_refused,

  // shot table
  output logic             table_we,
  output logic [9:0]       table_addr,
  output logic [31:0]      table_wdata,
  input  logic [31:0]      table_rdata,

  // encoders
  output logic [1:0]       encoder_preset,
  output logic [31:0]      encoder_preset_value,
  input  logic [1:0][31:0] encoder_count,
  input  logic [1:0][31:0] encoder_index,
  input  logic [1:0][31:0] encoder_fire,
  input  logic [1:0][31:0] encoder_errors,

  // chip setup
  output logic             image_we,
  output logic [5:0]       image_addr,
  output logic [15:0]      image_wdata,
  input  logic [15:0]      image_rdata,
  output logic             kept_write,
  output logic             spi_read,
  output logic [5:0]       spi_read_addr,
  input  logic             spi_read_busy,
  input  logic             spi_read_done,
  input  logic [15:0]      spi_read_data,
  input  logic [3:0]       realigning,
  input  logic [3:0]       waiting,
  input  logic [3:0]       failed,
  input  logic [3:0]       handover_ok,
  input  logic [3:0][3:0]  settled_bin,
  input  logic [3:0][3:0]  offset_found,
  input  logic [3:0][3:0]  phase_bin,
  input  logic [3:0]       count_loss,
  input  logic [3:0]       count_realign,
  input  logic [3:0]       count_failure
);

  localparam logic [23:0] MINIMUM_PERIOD_FLOOR = 24'd3200;
  localparam logic [1:0]  SOURCE_HOST          = 2'd2;
  localparam logic [31:0] STATUS_NO_REGISTER   = 32'd2;
  localparam logic [31:0] STATUS_REFUSED       = 32'd3;

  // address decode
  logic       at_control, at_status, at_command, at_period, at_minimum, at_encoder_trigger, at_start;
  logic       at_length, at_counter, at_merged, at_law_waits, at_events_dropped;
  logic       at_encoder, at_raw_control, at_raw_counter, at_image, at_enable, at_chip_status;
  logic       at_spi_read, at_spi_data, at_chip_counter, at_table;
  logic       known, read_only;
  logic       refused;

  // The request is taken into registers of this block first and decoded from them in a second cycle,
  // because the crossing's registers sit with the host link under the top pins. The crossing holds the
  // address and data until the answer, so the copies need no enable.
  logic        request_early, request;
  logic [11:0] address_in;
  logic        we_in;
  logic [31:0] wdata_in;

  always_ff @(posedge clk) begin
    request_early <= d_req && !rst;
    request       <= request_early && !rst;
    address_in    <= d_addr;
    we_in         <= d_we;
    wdata_in      <= d_wdata;
  end

  always_ff @(posedge clk) begin
    at_control         <= address_in == 12'h000;
    at_status          <= address_in == 12'h001;
    at_command         <= address_in == 12'h002;
    at_period          <= address_in == 12'h003;
    at_minimum         <= address_in == 12'h004;
    at_encoder_trigger <= address_in == 12'h005;
    at_start           <= address_in == 12'h006;
    at_length          <= address_in == 12'h007;
    at_counter         <= address_in == 12'h008;
    at_merged          <= address_in == 12'h009;
    at_law_waits       <= address_in == 12'h00A;
    at_events_dropped  <= address_in == 12'h00B;
    at_encoder         <= address_in[11:3] == 9'h002;
    at_raw_control     <= address_in == 12'h020;
    at_raw_counter     <= address_in >= 12'h021 && address_in <= 12'h023;
    at_image           <= address_in[11:6] == 6'h04;
    at_enable          <= address_in == 12'h140;
    at_chip_status     <= address_in == 12'h141;
    at_spi_read        <= address_in == 12'h142;
    at_spi_data        <= address_in == 12'h143;
    at_chip_counter    <= address_in[11:6] == 6'h06 && address_in[3:2] == 2'd0;
    at_table           <= address_in[11:10] == 2'b01;
  end

  assign known = at_control || at_status || at_command || at_period || at_minimum || at_encoder_trigger
                 || at_start || at_length || at_counter || at_merged || at_law_waits || at_events_dropped
                 || at_encoder || at_raw_control || at_raw_counter || at_image || at_enable
                 || at_chip_status || at_spi_read || at_spi_data || at_chip_counter || at_table;

  assign read_only = at_status || at_counter || at_merged || at_law_waits || at_events_dropped
                     || (at_encoder && address_in[1:0] != 2'd0) || at_raw_counter || at_chip_status
                     || at_spi_data || at_chip_counter;

  // refusals (status 3)
  // The sequencer's and chip setup's states are taken a cycle before they are judged, because they come
  // from across the die. A request is then judged as if it had come a cycle earlier, which the crossing's
  // own delay already leaves open.
  logic run_command;
  logic running_seen, law_torn_seen, shot_pending_seen, spi_read_busy_seen;

  always_ff @(posedge clk) begin
    running_seen       <= running;
    law_torn_seen      <= law_torn;
    shot_pending_seen  <= shot_pending;
    spi_read_busy_seen <= spi_read_busy;
  end

  assign run_command = wdata_in[0] && !run;

  always_comb begin
    refused = 1'b0;
    if (at_control)
      refused = wdata_in[2:1] == 2'd3 || (run_command && (running_seen || law_torn_seen));
    if (at_command)
      refused = !run || trigger_source != SOURCE_HOST || shot_pending_seen;
    if (at_minimum)
      refused = wdata_in[23:0] < MINIMUM_PERIOD_FLOOR;
    if (at_encoder_trigger)
      refused = wdata_in[15:0] == 16'd0;
    if (at_length)
      refused = wdata_in[4:0] == 5'd0 || wdata_in[4:0] > 5'd16;
    if (at_image || at_table)
      refused = running_seen;
    if (at_spi_read)
      refused = spi_read_busy_seen || !chip_enable[wdata_in[5:4]];
  end

  // writes
  // The decision, the register decoded and the data are registered and the settings written a cycle after
  // the request, because the refusal terms come from the sequencer and chip setup and would otherwise reach
  // every setting's enable in the same cycle. The copies keep the write whole if a usb reset clears the
  // crossing's hold in between.
  typedef struct packed {
    logic control, command, period, minimum, encoder_trigger, start, length, encoder, encoder_number;
    logic raw_control, enable, spi_read;
  } written_t;

  logic        write;
  logic        write_ok;
  logic        write_taken;
  written_t    written;
  logic [23:0] write_data;

  assign write    = request && we_in;
  assign write_ok = write && known && !read_only && !refused;

  // Table and image writes are made a cycle after the request, from this block's copies of the address and
  // data that the crossing holds, so the memories' enables come straight from flops.
  assign table_addr  = address_in[9:0];
  assign table_wdata = {1'b0, wdata_in[30:0]};
  assign image_addr  = address_in[5:0];
  assign image_wdata = wdata_in[15:0];

  // The shot table and chip image keep their words through a reset, so the crossing is told of each write
  assign kept_write = table_we || image_we;

  always_ff @(posedge clk) begin
    write_taken <= write_ok && !rst;
    written     <= '{at_control, at_command, at_period, at_minimum, at_encoder_trigger, at_start, at_length,
                     at_encoder, address_in[2], at_raw_control, at_enable, at_spi_read};
    write_data  <= wdata_in[23:0];
    table_we    <= write_ok && at_table && !rst;
    image_we    <= write_ok && at_image && !rst;
  end

  always_ff @(posedge clk) begin
    shot_command   <= 1'b0;
    spi_read       <= 1'b0;
    encoder_preset <= '0;

    if (rst) begin
      run            <= 1'b0;
      trigger_source <= 2'd0;
      period         <= 24'd4000;
      minimum_period <= MINIMUM_PERIOD_FLOOR;
      encoder_step   <= 16'd1;
      encoder_select <= 1'b0;
      start_entry    <= '0;
      chip_length    <= 5'd8;
      raw_enable     <= 1'b0;
      chip_enable    <= 4'hF;
      spi_read_addr  <= '0;
    end else if (write_taken) begin
      if (written.control) begin
        run            <= write_data[0];
        trigger_source <= write_data[2:1];
      end
      if (written.command)
        shot_command <= 1'b1;
      if (written.period)
        period <= write_data[23:0];
      if (written.minimum)
        minimum_period <= write_data[23:0];
      if (written.encoder_trigger) begin
        encoder_step   <= write_data[15:0];
        encoder_select <= write_data[16];
      end
      if (written.start)
        start_entry <= write_data[9:0];
      if (written.length)
        chip_length <= write_data[4:0];
      if (written.encoder)
        encoder_preset[written.encoder_number] <= 1'b1;
      if (written.raw_control)
        raw_enable <= write_data[0];
      if (written.enable)
        chip_enable <= write_data[3:0];
      if (written.spi_read) begin
        spi_read      <= 1'b1;
        spi_read_addr <= write_data[5:0];
      end
    end
  end

  always_ff @(posedge clk)
    encoder_preset_value <= wdata_in;

  // event counters
  // The eighteen counters live in distributed RAM. A pulse marks its counter, and a marked counter is
  // picked, read with its marks taken, and written back advanced by them, one step a cycle. A valid bit
  // per counter stands in for the reset, because the RAM keeps its contents. The service and the host
  // share one read port, with the service first.
  localparam int COUNTERS = 18;

  typedef enum logic [1:0] { PICK, FETCH, STORE } service_t;

  logic [COUNTERS-1:0]      pulses;
  logic [COUNTERS-1:0][2:0] marks;
  logic [COUNTERS-1:0]      counter_valid;
  logic [31:0]              counter_memory [32];
  service_t                 service;
  logic [4:0]               serve;
  logic [31:0]              serve_base;
  logic [2:0]               taken;
  logic [4:0]               counter_index;
  logic [4:0]               stored_index;
  logic [31:0]              stored_value;
  logic [11:0]              address;
  logic [31:0]              marked;
  logic                     any_marked;
  logic [4:0]               first_marked;

  assign pulses = {count_failure, count_realign, count_loss, count_raw_refused, count_raw_captured,
                   count_raw_requested, count_event_dropped, count_law_wait, count_merged};

  always_comb begin
    marked = '0;
    for (int i = 0; i < COUNTERS; i++)
      marked[i] = marks[i] != 3'd0;
  end

  seq_lowest #(.INDEX_BITS(5)) first_counter (.value(marked), .found(any_marked), .index(first_marked));

  assign stored_index = service == FETCH ? serve : counter_index;
  assign stored_value = stored_index < 5'(COUNTERS) && counter_valid[stored_index] ? counter_memory[stored_index]
                                                                                 : 32'd0;

  always_ff @(posedge clk) begin
    case (service)
      PICK:
        if (any_marked) begin
          serve   <= first_marked;
          service <= FETCH;
        end
      FETCH: begin
        serve_base <= stored_value;
        taken      <= marks[serve];
        service    <= STORE;
      end
      default: begin
        counter_memory[serve] <= serve_base + {29'd0, taken};
        service               <= PICK;
      end
    endcase

    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) begin
        marks[i]         <= '0;
        counter_valid[i] <= 1'b0;
      end else if (service == FETCH && serve == 5'(i)) begin
        marks[i] <= {2'd0, pulses[i]};
      end else begin
        if (service == STORE && serve == 5'(i))
          counter_valid[i] <= 1'b1;
        if (pulses[i] && marks[i] != 3'd7)
          marks[i] <= marks[i] + 3'd1;
      end
    end

    if (rst)
      service <= PICK;
  end

  // counter read: the index from the request address, then the stored value and the marks not yet
  // written back, each registered, and their sum into the answer
  logic [4:0]  read_index;
  logic [31:0] counter_base;
  logic [3:0]  counter_marks;
  logic        counter_deferred;
  logic        pending;

  always_comb begin
    read_index = 5'd31;
    if (address_in[11:4] == 8'h00 && address_in[3:2] == 2'd2 && address_in[1:0] != 2'd0)
      read_index = {3'd0, address_in[1:0]} - 5'd1;
    if (address_in[11:2] == 10'h008 && address_in[1:0] != 2'd0)
      read_index = {3'd0, address_in[1:0]} + 5'd2;
    if (address_in[11:6] == 6'h06 && address_in[3:2] == 2'd0 && address_in[1:0] != 2'd3)
      read_index = 5'd6 + {1'b0, address_in[1:0], 2'b00} + {3'd0, address_in[5:4]};
  end

  // Marks taken for a write-back still under way are counted too. When the service holds the read
  // port in the cycle after the request, the stored value is read a cycle later. That cycle is a
  // write-back, whose write lands only at its end, so the value is the same.
  always_ff @(posedge clk) begin
    if (request)
      counter_index <= read_index;
    counter_deferred <= pending && service == FETCH;
    if ((pending && service != FETCH) || counter_deferred)
      counter_base <= stored_value;
    if (pending)
      counter_marks <= (counter_index < 5'(COUNTERS) ? {1'b0, marks[counter_index]} : 4'd0)
                       + (service == STORE && serve == counter_index ? {1'b0, taken} : 4'd0);
  end

  // read data, answered four cycles after the request
  logic        staged;
  logic        answer;
  logic        pending_error;
  logic [31:0] pending_status;
  logic [31:0] value_held;
  logic        take_counter;
  logic        take_image;
  logic        take_table;
  logic [1:0]  chip;
  logic        encoder_number;

  assign chip           = address[5:4];
  assign encoder_number = address[2];

  // The read value is formed in two registered steps: a word from each group, then the group
  logic [31:0] setting_word;
  logic [31:0] encoder_word;
  logic [31:0] chip_word;
  logic        take_encoder;
  logic        take_chip;

  always_ff @(posedge clk) begin
    case (address[3:0])
      4'h0:    setting_word <= {29'd0, trigger_source, run};
      4'h1:    setting_word <= {20'd0, realigning, present, raw_frozen, law_wait, shot_pending, running};
      4'h3:    setting_word <= {8'd0, period};
      4'h4:    setting_word <= {8'd0, minimum_period};
      4'h5:    setting_word <= {15'd0, encoder_select, encoder_step};
      4'h6:    setting_word <= {22'd0, start_entry};
      4'h7:    setting_word <= {27'd0, chip_length};
      4'h8:    setting_word <= shot_counter;
      default: setting_word <= '0;
    endcase

    case (address[1:0])
      2'd0: encoder_word <= encoder_count[encoder_number];
      2'd1: encoder_word <= encoder_index[encoder_number];
      2'd2: encoder_word <= encoder_fire[encoder_number];
      2'd3: encoder_word <= encoder_errors[encoder_number];
    endcase

    case (address)
      12'h020: chip_word <= {31'd0, raw_enable};
      12'h140: chip_word <= {28'd0, chip_enable};
      12'h141: chip_word <= {16'd0, failed, waiting, realigning, present};
      12'h142: chip_word <= '0;
      12'h143: chip_word <= {15'd0, spi_read_done, spi_read_data};
      default: chip_word <= {15'd0, handover_ok[chip], 4'd0, offset_found[chip], settled_bin[chip], phase_bin[chip]};
    endcase

    value_held <= take_encoder ? encoder_word : take_chip ? chip_word : setting_word;
  end

  always_ff @(posedge clk) begin
    d_ack <= 1'b0;
    if (rst) begin
      pending <= 1'b0;
      staged  <= 1'b0;
      answer  <= 1'b0;
      d_err   <= 1'b0;
      d_rdata <= '0;
    end else begin
      pending <= request;
      staged  <= pending;
      answer  <= staged;
      if (request) begin
        address        <= address_in;
        pending_error  <= !known || (we_in && (read_only || refused));
        pending_status <= (known && !read_only) ? STATUS_REFUSED : STATUS_NO_REGISTER;
        take_counter   <= read_index != 5'd31;
        take_image     <= at_image;
        take_table     <= at_table;
        take_encoder   <= at_encoder;
        take_chip      <= !(address_in[11:4] == 8'h00);
      end
      if (answer) begin
        d_ack   <= 1'b1;
        d_err   <= pending_error;
        d_rdata <= pending_error ? pending_status
                 : take_counter  ? counter_base + {28'd0, counter_marks}
                 : take_image    ? {16'd0, image_rdata}
                 : take_table    ? table_rdata
                 : value_held;
      end
    end
  end

endmodule
