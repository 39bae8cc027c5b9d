// Eight-entry lookup FIFO from core_clk to dfi_clk with Gray pointers
module ndp_lookup_fifo (
  input  logic        test_mode,

  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_clear,
  input  logic        write,
  input  logic [27:0] write_data,
  output logic        full,
  output logic        write_empty,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_clear,
  input  logic        read,
  output logic [27:0] read_data,
  output logic        empty
);

  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_next;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_next;
  logic [3:0] read_gray_synced;
  logic [3:0] write_gray_synced;

  // Write side (core_clk)
  assign write_next = write_binary + 4'd1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n || write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_read_sync
    ndp_sync u_sync (
      .clk (write_clk),
      .d   (read_gray[i]),
      .q   (read_gray_synced[i])
    );
  end

  assign full        = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_empty = write_gray == read_gray_synced;

  // Storage, one clock gate per entry
  logic [27:0] storage [8];

  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic gated_clk;

    ndp_clock_gate u_gate (
      .clk       (write_clk),
      .enable    (write && write_binary[2:0] == 3'(k)),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    logic [27:0] word;

    always_ff @(posedge gated_clk) begin
      word <= write_data;
    end

    assign storage[k] = word;
  end

  // Read side (dfi_clk)
  assign read_next = read_binary + 4'd1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n || read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read) begin
      read_binary <= read_next;
      read_gray   <= read_next ^ (read_next >> 1);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_write_sync
    ndp_sync u_sync (
      .clk (read_clk),
      .d   (write_gray[i]),
      .q   (write_gray_synced[i])
    );
  end

  assign empty     = read_gray == write_gray_synced;
  assign read_data = storage[read_binary[2:0]];

endmodule
