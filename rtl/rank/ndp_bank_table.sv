// Open row and per-bank timers of the 32 banks of the rank
module ndp_bank_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        act,
  input  logic        pre,
  input  logic        preab,
  input  logic [4:0]  target_bank,
  input  logic [15:0] target_row,
  input  logic        rd,
  input  logic [4:0]  rd_bank,
  input  logic [5:0]  act_load,
  input  logic [5:0]  rd_threshold,
  input  logic [5:0]  trp_m1,
  input  logic [5:0]  tras_m1,
  input  logic [5:0]  trtp_m1,
  input  logic [4:0]  lookup_bank,
  output logic        lookup_open,
  output logic [15:0] lookup_row,
  output logic [31:0] open,
  output logic [31:0] act_ok,
  output logic [31:0] rd_ok,
  output logic [31:0] pre_ok
);

  logic [15:0] row [32];
  logic [5:0]  act_wait [32];
  logic [5:0]  pre_wait [32];
  logic [5:0]  rd_pre_wait;
  logic [5:0]  rd_pre_left;

  // RD to PRE: keep whichever of tRAS and tRTP ends later
  assign rd_pre_left = (pre_wait[rd_bank] == 6'd0) ? 6'd0 : pre_wait[rd_bank] - 6'd1;
  assign rd_pre_wait = (rd_pre_left > trtp_m1) ? rd_pre_left : trtp_m1;

  for (genvar b = 0; b < 32; b++) begin : g_bank
    logic       act_hit;
    logic       pre_hit;
    logic [5:0] act_left;
    logic [5:0] pre_left;

    assign act_hit  = act && target_bank == 5'(b);
    assign pre_hit  = pre && target_bank == 5'(b);
    assign act_left = (act_wait[b] == 6'd0) ? 6'd0 : act_wait[b] - 6'd1;
    assign pre_left = (pre_wait[b] == 6'd0) ? 6'd0 : pre_wait[b] - 6'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open[b] <= 1'b0;
      end else if (act_hit) begin
        open[b] <= 1'b1;
      end else if (pre_hit || preab) begin
        open[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (act_hit) begin
        row[b] <= target_row;
      end
    end

    // act_wait counts tRC from the ACT, so while the bank is open it also
    // tells when tRCD has passed. PRE reloads it only after the bank closes.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        act_wait[b] <= '0;
        pre_wait[b] <= '0;
      end else begin
        if (act_hit) begin
          act_wait[b] <= act_load;
        end else if (pre_hit && trp_m1 > act_left) begin
          // PRE to ACT waits for whichever of tRC and tRP ends later
          act_wait[b] <= trp_m1;
        end else begin
          act_wait[b] <= act_left;
        end

        if (act_hit) begin
          pre_wait[b] <= tras_m1;
        end else if (rd && rd_bank == 5'(b)) begin
          pre_wait[b] <= rd_pre_wait;
        end else begin
          pre_wait[b] <= pre_left;
        end
      end
    end

    assign act_ok[b] = act_wait[b] == 6'd0;
    assign rd_ok[b]  = act_wait[b] <= rd_threshold;
    assign pre_ok[b] = pre_wait[b] == 6'd0;
  end

  assign lookup_open = open[lookup_bank];
  assign lookup_row  = row[lookup_bank];

endmodule
