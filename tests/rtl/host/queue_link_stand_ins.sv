// Stand-ins for queue_link that check tb_queue_link itself: two that meet the link's rules and three with one fault each

// Zero hops: the reader works the source's read port directly
module queue_link_pass #(
  parameter int WIDTH       = 16,
  parameter int COUNT_WIDTH = 15,
  parameter int DEPTH_LOG2  = 4,
  parameter int HOPS        = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  output logic                   src_rd_en,
  input  logic [WIDTH-1:0]       src_rd_data,
  input  logic                   src_rd_empty,
  input  logic [COUNT_WIDTH-1:0] src_rd_count,
  input  logic                   src_reset,
  input  logic                   rd_en,
  output logic [WIDTH-1:0]       rd_data,
  output logic                   rd_empty
);
  assign src_rd_en = rd_en;
  assign rd_data   = src_rd_data;
  assign rd_empty  = src_rd_empty;
endmodule

// Credit link with HOPS registers each way. A buffer of at least 2 * HOPS + 3 words covers the
// credit round trip, so the source end never runs out of credit inside a packet while the reader
// end runs dry. After a reset the source end waits out the round trip with no credit and then
// takes the whole buffer back, so credits that were in flight are not counted twice.
module queue_link_hops #(
  parameter int WIDTH       = 16,
  parameter int COUNT_WIDTH = 15,
  parameter int DEPTH_LOG2  = 4,
  parameter int HOPS        = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  output logic                   src_rd_en,
  input  logic [WIDTH-1:0]       src_rd_data,
  input  logic                   src_rd_empty,
  input  logic [COUNT_WIDTH-1:0] src_rd_count,
  input  logic                   src_reset,
  input  logic                   rd_en,
  output logic [WIDTH-1:0]       rd_data,
  output logic                   rd_empty
);
  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int QUIET = 2 * HOPS + 3;

  typedef struct packed {
    logic             valid;
    logic             flush;
    logic [WIDTH-1:0] data;
  } hop_t;

  hop_t forward [HOPS];
  logic back    [HOPS];

  // Source end
  logic                resetting;
  logic [DEPTH_LOG2:0] credit;
  logic [7:0]          quiet;
  logic                fetched;

  assign resetting = rst || src_reset;
  assign src_rd_en = credit != 0 && !resetting;

  always_ff @(posedge clk) begin
    fetched <= src_rd_en && !src_rd_empty;
    if (resetting) begin
      credit <= '0;
      quiet  <= 8'(QUIET);
    end else if (quiet != 0) begin
      quiet <= quiet - 1'b1;
      if (quiet == 1) credit <= (DEPTH_LOG2 + 1)'(DEPTH);
    end else begin
      credit <= credit - (DEPTH_LOG2 + 1)'(src_rd_en && !src_rd_empty) + (DEPTH_LOG2 + 1)'(back[HOPS-1]);
    end
  end

  // Hops
  always_ff @(posedge clk) begin
    forward[0] <= '{valid: fetched && !resetting, flush: resetting, data: src_rd_data};
    for (int i = 1; i < HOPS; i++) begin
      forward[i] <= forward[i-1];
      back[i]    <= back[i-1];
    end
  end

  // Reader end
  hop_t                  arriving;
  logic [WIDTH-1:0]      slots [DEPTH];
  logic [DEPTH_LOG2:0]   write_pointer, read_pointer, held;
  logic                  push, pop;
  logic [DEPTH_LOG2-1:0] head;

  assign arriving = forward[HOPS-1];
  assign held     = write_pointer - read_pointer;
  assign head     = read_pointer[DEPTH_LOG2-1:0];
  assign rd_empty = arriving.flush || held == 0;
  assign push     = arriving.valid && !arriving.flush;
  assign pop      = rd_en && !rd_empty;

  always_ff @(posedge clk) begin
    back[0] <= pop;
    if (arriving.flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        slots[write_pointer[DEPTH_LOG2-1:0]] <= arriving.data;
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        rd_data      <= slots[head];
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end
endmodule

// Fault: every 1000th word is taken from the source in a cycle without a reader pop and never shown
module queue_link_drop #(
  parameter int WIDTH       = 16,
  parameter int COUNT_WIDTH = 15,
  parameter int DEPTH_LOG2  = 4,
  parameter int HOPS        = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  output logic                   src_rd_en,
  input  logic [WIDTH-1:0]       src_rd_data,
  input  logic                   src_rd_empty,
  input  logic [COUNT_WIDTH-1:0] src_rd_count,
  input  logic                   src_reset,
  input  logic                   rd_en,
  output logic [WIDTH-1:0]       rd_data,
  output logic                   rd_empty
);
  logic [9:0]       words;
  logic             armed, skip, shown_now;
  logic [WIDTH-1:0] shown;

  assign skip      = armed && !rd_en && !src_rd_empty;
  assign src_rd_en = rd_en || skip;
  assign rd_empty  = src_rd_empty;
  assign rd_data   = shown_now ? src_rd_data : shown;

  always_ff @(posedge clk) begin
    shown_now <= rd_en && !src_rd_empty;
    if (shown_now) shown <= src_rd_data;
    if (skip) armed <= 1'b0;
    if (src_rd_en && !src_rd_empty) begin
      words <= words == 10'd999 ? '0 : words + 1'b1;
      if (words == 10'd999) armed <= 1'b1;
    end
  end
endmodule

// Fault: one cycle in 32 the reader is shown empty, also inside a packet
module queue_link_gap #(
  parameter int WIDTH       = 16,
  parameter int COUNT_WIDTH = 15,
  parameter int DEPTH_LOG2  = 4,
  parameter int HOPS        = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  output logic                   src_rd_en,
  input  logic [WIDTH-1:0]       src_rd_data,
  input  logic                   src_rd_empty,
  input  logic [COUNT_WIDTH-1:0] src_rd_count,
  input  logic                   src_reset,
  input  logic                   rd_en,
  output logic [WIDTH-1:0]       rd_data,
  output logic                   rd_empty
);
  logic [4:0] ticks = '0;
  logic       hide;

  assign hide      = ticks == 0;
  assign src_rd_en = rd_en && !hide;
  assign rd_data   = src_rd_data;
  assign rd_empty  = src_rd_empty || hide;

  always_ff @(posedge clk) ticks <= ticks + 1'b1;
endmodule

// Fault: a four-word prefetch buffer that shows empty during a reset but keeps its words through it
module queue_link_stale #(
  parameter int WIDTH       = 16,
  parameter int COUNT_WIDTH = 15,
  parameter int DEPTH_LOG2  = 4,
  parameter int HOPS        = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  output logic                   src_rd_en,
  input  logic [WIDTH-1:0]       src_rd_data,
  input  logic                   src_rd_empty,
  input  logic [COUNT_WIDTH-1:0] src_rd_count,
  input  logic                   src_reset,
  input  logic                   rd_en,
  output logic [WIDTH-1:0]       rd_data,
  output logic                   rd_empty
);
  logic [WIDTH-1:0] slots [4];
  logic [2:0]       write_pointer = '0, read_pointer = '0, held;
  logic             fetched = 1'b0, resetting;

  assign resetting = rst || src_reset;
  assign held      = write_pointer - read_pointer;
  assign src_rd_en = !resetting && held + 3'(fetched) < 3'd4;
  assign rd_empty  = resetting || held == 0;

  always_ff @(posedge clk) begin
    fetched <= src_rd_en && !src_rd_empty;
    if (fetched) begin
      slots[write_pointer[1:0]] <= src_rd_data;
      write_pointer <= write_pointer + 1'b1;
    end
    if (rd_en && !rd_empty) begin
      rd_data      <= slots[read_pointer[1:0]];
      read_pointer <= read_pointer + 1'b1;
    end
  end
endmodule
