// Lookahead of 16 lookups in index order, each with cached bank state.
// A fetch stage pops the lookup FIFO and reads the bank table, then the
// lookup enters the lowest free slot. Every slot keeps "bank open" and "row
// hit" flags that follow each ACT, PRE and PREab, and the fetch stage applies
// the same update to its table read, so a new entry never misses a command
// issued in its insertion cycle. A RD pops slot 0 and the rest shift down.
module ndp_lookahead (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        fifo_empty,
  input  logic [27:0] fifo_data,
  output logic        fifo_read,
  output logic [4:0]  lookup_bank,
  input  logic        lookup_open,
  input  logic [15:0] lookup_row,
  input  logic        act,
  input  logic        pre,
  input  logic        preab,
  input  logic [4:0]  target_bank,
  input  logic [15:0] target_row,
  input  logic        rd,
  output logic        fetch_valid,
  output logic [15:0] valid,
  output logic [15:0] open,
  output logic [15:0] hit,
  output logic [15:0] first,
  output logic [4:0]  bank [16],
  output logic [15:0] row [16],
  output logic [5:0]  head_col,
  output logic        head_last
);

  logic        fetch_last;
  logic [4:0]  fetch_bank;
  logic [15:0] fetch_row;
  logic [5:0]  fetch_col;
  logic        insert;
  logic        new_open;
  logic        new_hit;

  logic [5:0]  col [16];
  logic [15:0] last;

  // Fetch stage
  assign insert    = fetch_valid && !valid[15];
  assign fifo_read = !fifo_empty && !clear && (!fetch_valid || insert);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fetch_valid <= 1'b0;
    end else if (fifo_read) begin
      fetch_valid <= 1'b1;
    end else if (insert) begin
      fetch_valid <= 1'b0;
    end
  end

  // Bank in the table order {bank group, bank}
  always_ff @(posedge clk) begin
    if (fifo_read) begin
      fetch_last <= fifo_data[27];
      fetch_row  <= fifo_data[26:11];
      fetch_col  <= fifo_data[10:5];
      fetch_bank <= {fifo_data[2:0], fifo_data[4:3]};
    end
  end

  assign lookup_bank = fetch_bank;

  always_comb begin
    new_open = lookup_open;
    new_hit  = lookup_open && lookup_row == fetch_row;
    if (act && target_bank == fetch_bank) begin
      new_open = 1'b1;
      new_hit  = target_row == fetch_row;
    end else if (preab || (pre && target_bank == fetch_bank)) begin
      new_open = 1'b0;
      new_hit  = 1'b0;
    end
  end

  // Flags after this cycle's command, before the shift
  logic [15:0] open_now;
  logic [15:0] hit_now;

  for (genvar i = 0; i < 16; i++) begin : g_update
    always_comb begin
      open_now[i] = open[i];
      hit_now[i]  = hit[i];
      if (act && target_bank == bank[i]) begin
        open_now[i] = 1'b1;
        hit_now[i]  = target_row == row[i];
      end else if (preab || (pre && target_bank == bank[i])) begin
        open_now[i] = 1'b0;
        hit_now[i]  = 1'b0;
      end
    end
  end

  // Shift on RD and insert at the lowest free slot
  for (genvar i = 0; i < 16; i++) begin : g_slot
    logic source_valid;
    logic insert_here;
    logic below_valid;
    logic above_valid;

    if (i == 0) begin : g_bottom
      assign below_valid = 1'b1;
    end else begin : g_upper
      assign below_valid = valid[i-1];
    end

    if (i == 15) begin : g_top
      assign above_valid = 1'b0;
    end else begin : g_lower
      assign above_valid = valid[i+1];
    end

    assign source_valid = rd ? above_valid : valid[i];
    assign insert_here  = insert && (rd ? (valid[i] && !above_valid) : (!valid[i] && below_valid));

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        valid[i] <= 1'b0;
      end else begin
        valid[i] <= source_valid || insert_here;
      end
    end

    if (i == 15) begin : g_top_data
      always_ff @(posedge clk) begin
        if (insert_here) begin
          last[i] <= fetch_last;
          bank[i] <= fetch_bank;
          row[i]  <= fetch_row;
          col[i]  <= fetch_col;
          open[i] <= new_open;
          hit[i]  <= new_hit;
        end else begin
          open[i] <= open_now[i];
          hit[i]  <= hit_now[i];
        end
      end
    end else begin : g_lower_data
      always_ff @(posedge clk) begin
        if (insert_here) begin
          last[i] <= fetch_last;
          bank[i] <= fetch_bank;
          row[i]  <= fetch_row;
          col[i]  <= fetch_col;
          open[i] <= new_open;
          hit[i]  <= new_hit;
        end else if (rd) begin
          last[i] <= last[i+1];
          bank[i] <= bank[i+1];
          row[i]  <= row[i+1];
          col[i]  <= col[i+1];
          open[i] <= open_now[i+1];
          hit[i]  <= hit_now[i+1];
        end else begin
          open[i] <= open_now[i];
          hit[i]  <= hit_now[i];
        end
      end
    end
  end

  // Only the oldest entry of each bank may open or close that bank
  for (genvar i = 0; i < 16; i++) begin : g_first
    logic [15:0] older_same;

    for (genvar j = 0; j < 16; j++) begin : g_older
      if (j < i) begin : g_compare
        assign older_same[j] = valid[j] && bank[j] == bank[i];
      end else begin : g_none
        assign older_same[j] = 1'b0;
      end
    end

    assign first[i] = older_same == 16'd0;
  end

  assign head_col  = col[0];
  assign head_last = last[0];

endmodule
