// Link fetcher of one rank, sending the lookups of one index word on credit
module ndp_link_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         discard,
  input  logic         stopping,
  input  logic         load_credits,
  output logic         request,
  input  logic         issued,
  input  logic         load,
  input  logic [255:0] index_word,
  output logic         lk_valid,
  output logic [31:0]  lk_data,
  input  logic         lk_credit,
  output logic         idle
);

  logic         buffer_clk;
  logic [255:0] buffer;
  logic         full;
  logic         pending;
  logic [2:0]   slot;
  logic [2:0]   credits;
  logic         credit_return;
  logic         send;

  // Word buffer
  ndp_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer <= index_word;
  end

  assign request = !full & !pending & !discard;
  assign send = full & (credits != 3'd0) & !discard;
  assign idle = !full & !pending & (discard | (credits == 3'd4));

  // Buffer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      pending <= 1'b0;
      slot <= '0;
    end else if (discard) begin
      full <= 1'b0;
      pending <= 1'b0;
      slot <= '0;
    end else begin
      if (issued) begin
        pending <= 1'b1;
      end
      if (load) begin
        pending <= 1'b0;
        full <= 1'b1;
      end
      if (send) begin
        slot <= slot + 3'd1;
        if (slot == 3'd7) begin
          full <= 1'b0;
        end
      end
    end
  end

  // Credits, given only once the abort sequence has ended
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= lk_credit;
      if (discard) begin
        credits <= '0;
      end else if (load_credits) begin
        credits <= 3'd4;
      end else begin
        credits <= credits + {2'b00, credit_return} - {2'b00, send};
      end
    end
  end

  // Link output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= 1'b0;
    end else begin
      lk_valid <= send & !stopping;
    end
  end

  always_ff @(posedge clk) begin
    lk_data <= buffer[32*slot +: 32];
  end

endmodule
