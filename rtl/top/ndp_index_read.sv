// Core side of the index queue. The four link fetchers take the regfiles'
// read port in turn, one rank per cycle, and each rank keeps its own read
// pointer. An entry is freed once every rank has read it, and the freed
// pointer goes back to the host side in Gray code.
module ndp_index_read (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       discard,
  input  logic [7:0] write_gray,
  input  logic [3:0] request,
  output logic [3:0] issued,
  output logic [3:0] load,
  output logic       macro_read,
  output logic [6:0] macro_addr,
  output logic [7:0] free_gray,
  output logic       empty
);

  logic [7:0] write_pointer;
  logic [7:0] read_pointer [4];
  logic [7:0] free_pointer;
  logic [1:0] turn;
  logic [1:0] owner;
  logic       issue;
  logic       all_read;

  ndp_gray_sync #(
    .WIDTH (8)
  ) u_write_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .gray_in    (write_gray),
    .binary_out (write_pointer)
  );

  // Read port arbitration
  assign issue = request[turn] & (read_pointer[turn] != write_pointer) & !discard;

  always_comb begin
    issued = '0;
    issued[turn] = issue;
  end

  always_comb begin
    all_read = 1'b1;
    for (int rank = 0; rank < 4; rank++) begin
      if (read_pointer[rank] == free_pointer) begin
        all_read = 1'b0;
      end
    end
  end

  assign empty = (free_pointer == write_pointer);

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int rank = 0; rank < 4; rank++) begin
        read_pointer[rank] <= '0;
      end
      free_pointer <= '0;
      free_gray <= '0;
      turn <= '0;
    end else begin
      turn <= turn + 2'd1;
      if (discard) begin
        for (int rank = 0; rank < 4; rank++) begin
          read_pointer[rank] <= write_pointer;
        end
        free_pointer <= write_pointer;
      end else begin
        if (issue) begin
          read_pointer[turn] <= read_pointer[turn] + 8'd1;
        end
        if (all_read) begin
          free_pointer <= free_pointer + 8'd1;
        end
      end
      free_gray <= free_pointer ^ (free_pointer >> 1);
    end
  end

  // Regfile read enable and address, then the load strobe of the reading rank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
      owner <= '0;
      load <= '0;
    end else begin
      macro_read <= issue;
      owner <= turn;
      for (int rank = 0; rank < 4; rank++) begin
        load[rank] <= macro_read & (owner == rank[1:0]) & !discard;
      end
    end
  end

  always_ff @(posedge clk) begin
    macro_addr <= read_pointer[turn][6:0];
  end

endmodule
