// Lookup ingress: credit buffer, burst address and DRAM address map
module ndp_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         lk_valid,
  input  logic [31:0]  lk_data,
  output logic         lk_credit,
  input  logic [215:0] table_base,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [27:0]  out_data,
  output logic         empty
);

  // Credit buffer
  logic [31:0] buffer [4];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [2:0]  count;
  logic        push;
  logic        pop;
  logic [31:0] head;

  assign head = buffer[read_index];
  assign push = lk_valid;

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_index] <= lk_data;
    end
  end

  // Address stage: the selected base is registered and added on the way
  // into the clock-crossing FIFO, to keep the adder out of the buffer path.
  logic        stage_valid;
  logic        stage_last;
  logic [26:0] stage_base;
  logic [26:0] stage_row;
  logic        stage_free;
  logic [2:0]  head_table;

  assign stage_free = !stage_valid || out_ready;
  assign pop = (count != 3'd0) && (stage_free || !head[27]);
  assign head_table = head[30:28];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      lk_credit <= 1'b0;
    end else begin
      lk_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= pop && head[27];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_free && pop) begin
      stage_last <= head[31];
      stage_base <= table_base[27*head_table +: 27];
      stage_row  <= head[26:0];
    end
  end

  // Burst address bits map to {row, column, bank, bank group} as they are
  assign out_valid = stage_valid;
  assign out_data  = {stage_last, stage_base + stage_row};
  assign empty     = (count == 3'd0) && !stage_valid;

endmodule
