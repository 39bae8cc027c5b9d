// Read-data FIFO from dfi_clk to core_clk with read reservation. Every RD
// reserves its two words before it is issued, because DFI read data can't be
// stalled, and the reservation is freed when the core side pops the words.
// The pointers step through a run of the reflected Gray code whose ends
// differ in one bit, so any depth keeps single-bit pointer changes. A small
// queue of the outstanding reads' last flags tags each returning word.
module ndp_read_fifo #(
  parameter int SLICES = 12
) (
  input  logic         test_mode,

  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         write_clear,
  input  logic         reserve,
  input  logic         reserve_last,
  output logic         space_ok,
  input  logic         rddata_valid,
  input  logic [255:0] rddata,
  output logic         outstanding,
  output logic         word_write,

  input  logic         read_clk,
  input  logic         read_rst_n,
  input  logic         read_clear,
  output logic         word_valid,
  output logic [255:0] word_data,
  output logic         word_last,
  input  logic         word_ready,
  output logic         read_empty
);

  localparam int DEPTH  = 2 * SLICES;
  localparam int SPAN   = 2 * DEPTH;
  localparam int BITS   = $clog2(SPAN);
  localparam int OFFSET = ((1 << BITS) - SPAN) / 2;
  localparam int QBITS  = $clog2(SLICES + 1);
  localparam int SBITS  = $clog2(DEPTH);

  typedef logic [BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    pointer_t shifted;
    shifted = value + pointer_t'(OFFSET);
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t gray);
    pointer_t value;
    value[BITS-1] = gray[BITS-1];
    for (int i = BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value - pointer_t'(OFFSET);
  endfunction

  function automatic pointer_t step(pointer_t value);
    return (value == pointer_t'(SPAN - 1)) ? '0 : value + pointer_t'(1);
  endfunction

  function automatic pointer_t slot(pointer_t value);
    return (value >= pointer_t'(DEPTH)) ? value - pointer_t'(DEPTH) : value;
  endfunction

  // Outstanding reads, oldest first
  logic [SLICES-1:0] queue;
  logic [QBITS-1:0]  queue_write;
  logic [QBITS-1:0]  queue_read;
  logic [QBITS-1:0]  queue_count;
  logic              second_word;
  logic              accept;
  logic              retire;

  assign accept = rddata_valid && queue_count != '0;
  assign retire = accept && second_word;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      second_word <= 1'b0;
    end else begin
      if (reserve) begin
        queue_write <= (queue_write == QBITS'(SLICES - 1)) ? '0 : queue_write + QBITS'(1);
      end
      if (retire) begin
        queue_read <= (queue_read == QBITS'(SLICES - 1)) ? '0 : queue_read + QBITS'(1);
      end
      queue_count <= queue_count + QBITS'(reserve) - QBITS'(retire);
      if (accept) begin
        second_word <= !second_word;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (reserve) begin
      queue[queue_write] <= reserve_last;
    end
  end

  assign outstanding = queue_count != '0;

  // Pointers
  pointer_t write_binary;
  pointer_t write_gray;
  pointer_t reserve_binary;
  pointer_t reserve_next;
  pointer_t read_binary;
  pointer_t read_gray;
  pointer_t read_gray_synced;
  pointer_t read_binary_seen;
  pointer_t write_gray_synced;
  pointer_t used;

  // Write side (dfi_clk). Words returning while the stream is held are
  // dropped, but they still retire their reads.

  assign word_write = accept && !write_clear;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n || write_clear) begin
      write_binary <= '0;
      write_gray   <= to_gray('0);
    end else if (word_write) begin
      write_binary <= step(write_binary);
      write_gray   <= to_gray(step(write_binary));
    end
  end

  for (genvar i = 0; i < BITS; i++) begin : g_read_sync
    ndp_sync u_sync (
      .clk (write_clk),
      .d   (read_gray[i]),
      .q   (read_gray_synced[i])
    );
  end

  assign read_binary_seen = from_gray(read_gray_synced);
  assign used = (reserve_binary >= read_binary_seen) ?
                reserve_binary - read_binary_seen :
                pointer_t'(SPAN - int'(read_binary_seen) + int'(reserve_binary));
  assign reserve_next = step(step(reserve_binary));

  // space_ok is registered, so it already counts a RD issued this cycle
  always_ff @(posedge write_clk) begin
    if (!write_rst_n || write_clear) begin
      reserve_binary <= '0;
      space_ok       <= 1'b0;
    end else begin
      if (reserve) begin
        reserve_binary <= reserve_next;
        space_ok       <= used <= pointer_t'(DEPTH - 4);
      end else begin
        space_ok       <= used <= pointer_t'(DEPTH - 2);
      end
    end
  end

  // Storage, one clock gate per word
  logic [256:0] storage [DEPTH];
  pointer_t     write_slot;

  assign write_slot = slot(write_binary);

  for (genvar k = 0; k < DEPTH; k++) begin : g_word
    logic gated_clk;

    ndp_clock_gate u_gate (
      .clk       (write_clk),
      .enable    (word_write && write_slot == pointer_t'(k)),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    logic [256:0] word;

    always_ff @(posedge gated_clk) begin
      word <= {queue[queue_read], rddata};
    end

    assign storage[k] = word;
  end

  // Read side (core_clk)
  logic     pop;

  // A dfi reset moves the write pointer by several bits at once. One stage
  // more than the dfi_down synchronizer makes sure the core side sees the
  // reset before it can see the jump, so it never pops a false word.
  for (genvar i = 0; i < BITS; i++) begin : g_write_sync
    ndp_sync #(
      .STAGES (3)
    ) u_sync (
      .clk (read_clk),
      .d   (write_gray[i]),
      .q   (write_gray_synced[i])
    );
  end

  assign read_empty = read_gray == write_gray_synced;
  assign word_valid = !read_empty && !read_clear;
  assign pop        = word_valid && word_ready;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n || read_clear) begin
      read_binary <= '0;
      read_gray   <= to_gray('0);
    end else if (pop) begin
      read_binary <= step(read_binary);
      read_gray   <= to_gray(step(read_binary));
    end
  end

  logic [SBITS-1:0] read_slot;

  assign read_slot = SBITS'(slot(read_binary));

  assign {word_last, word_data} = storage[read_slot];

endmodule
