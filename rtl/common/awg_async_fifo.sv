// Dual-clock FIFO with Gray-coded pointers and first-word fall-through.
module awg_async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int PW = DEPTH_LOG2 + 1;   // pointer width, one wrap bit

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  // WRITE SIDE
  // Each pointer keeps its successor in a register, so the enable only
  // selects between two stored values on the way to the flags.
  logic [DEPTH_LOG2-1:0] wr_addr;
  logic [PW-1:0]         wr_bin_plus1, wr_gray, wr_gray_plus1;
  logic [PW-1:0] rd_gray_at_wr;
  logic          wr_advance;
  (* keep *) logic full_if_held, full_after_push;

  // Both outcomes are compared ahead of the enable, which then only picks
  // one. The enable comes late from the writer's own logic.
  assign wr_advance      = wr_en && !wr_full;
  assign full_if_held    = wr_gray == {~rd_gray_at_wr[PW-1:PW-2], rd_gray_at_wr[PW-3:0]};
  assign full_after_push = wr_gray_plus1 == {~rd_gray_at_wr[PW-1:PW-2], rd_gray_at_wr[PW-3:0]};

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_addr       <= '0;
      wr_bin_plus1  <= PW'(1);
      wr_gray       <= '0;
      wr_gray_plus1 <= to_gray(PW'(1));
      wr_full       <= 1'b0;
    end else begin
      if (wr_advance) begin
        wr_addr       <= wr_bin_plus1[DEPTH_LOG2-1:0];
        wr_bin_plus1  <= wr_bin_plus1 + PW'(1);
        wr_gray       <= wr_gray_plus1;
        wr_gray_plus1 <= to_gray(wr_bin_plus1 + PW'(1));
      end
      wr_full <= wr_advance ? full_after_push : full_if_held;
    end
  end

  // READ SIDE
  logic [DEPTH_LOG2-1:0] rd_addr;
  logic [PW-1:0]         rd_bin_plus1, rd_gray, rd_gray_plus1;
  logic [PW-1:0]         wr_gray_at_rd;
  logic                  stored_empty;   // nothing left in the memory
  logic                  rd_advance;     // an entry leaves the memory this cycle
  logic                  empty_if_held, empty_after_pop;

  assign empty_if_held   = rd_gray == wr_gray_at_rd;
  assign empty_after_pop = rd_gray_plus1 == wr_gray_at_rd;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_addr       <= '0;
      rd_bin_plus1  <= PW'(1);
      rd_gray       <= '0;
      rd_gray_plus1 <= to_gray(PW'(1));
      stored_empty  <= 1'b1;
    end else begin
      if (rd_advance) begin
        rd_addr       <= rd_bin_plus1[DEPTH_LOG2-1:0];
        rd_bin_plus1  <= rd_bin_plus1 + PW'(1);
        rd_gray       <= rd_gray_plus1;
        rd_gray_plus1 <= to_gray(rd_bin_plus1 + PW'(1));
      end
      stored_empty <= rd_advance ? empty_after_pop : empty_if_held;
    end
  end

  // STORAGE
  if (DEPTH_LOG2 <= 5) begin : g_lutram
    (* ram_style = "distributed" *) logic [WIDTH-1:0] mem [2**DEPTH_LOG2];

    always_ff @(posedge wr_clk)
      if (wr_advance) mem[wr_addr] <= wr_data;

    // Distributed RAM reads without a clock, so the head entry is shown as is.
    assign rd_advance = rd_en && !stored_empty;
    assign rd_data    = mem[rd_addr];
    assign rd_empty   = stored_empty;

  end else begin : g_ebr
    (* ram_style = "block" *) logic [WIDTH-1:0] mem [2**DEPTH_LOG2];
    logic [WIDTH-1:0] ram_word, head, tail, head_next, tail_next;
    logic             fetched, head_valid, tail_valid, head_valid_next, tail_valid_next, pop;
    logic [1:0]       held;              // words in head and tail plus the one being fetched

    always_ff @(posedge wr_clk)
      if (wr_advance) mem[wr_addr] <= wr_data;

    // Block RAM data arrive late in the cycle, so every word passes a
    // two-word fabric buffer. Fetches depend on registered state only.
    assign rd_advance = !stored_empty && held < 2'd2;
    assign pop        = rd_en && head_valid;

    always_ff @(posedge rd_clk)
      if (rd_advance) ram_word <= mem[rd_addr];

    always_comb begin
      head_next       = head;
      tail_next       = tail;
      head_valid_next = head_valid;
      tail_valid_next = tail_valid;
      if (pop) begin
        head_next       = tail;
        head_valid_next = tail_valid;
        tail_valid_next = 1'b0;
      end
      if (fetched) begin
        if (!head_valid_next) begin
          head_next       = ram_word;
          head_valid_next = 1'b1;
        end else begin
          tail_next       = ram_word;
          tail_valid_next = 1'b1;
        end
      end
    end

    always_ff @(posedge rd_clk) begin
      head <= head_next;
      tail <= tail_next;
      if (rd_rst) begin
        fetched    <= 1'b0;
        held       <= '0;
        head_valid <= 1'b0;
        tail_valid <= 1'b0;
      end else begin
        fetched    <= rd_advance;
        held       <= held + 2'(rd_advance) - 2'(pop);
        head_valid <= head_valid_next;
        tail_valid <= tail_valid_next;
      end
    end

    assign rd_data  = head;
    assign rd_empty = !head_valid;
  end

  // POINTER CROSSINGS
  awg_sync #(.WIDTH(PW)) u_rd_to_wr (.clk(wr_clk), .d(rd_gray), .q(rd_gray_at_wr));
  awg_sync #(.WIDTH(PW)) u_wr_to_rd (.clk(rd_clk), .d(wr_gray), .q(wr_gray_at_rd));

endmodule
