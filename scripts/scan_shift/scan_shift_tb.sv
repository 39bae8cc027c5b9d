// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam realtime PERIOD = 10.0;
  localparam int WINDOW = 64;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] shift_in = '0;
  wire  [CHAINS-1:0] shift_out;

  `include "ports.svh"

  always #(PERIOD / 2) shift_clock = !shift_clock;

  // Pattern and response, one bit per chain and shift
  logic [CHAINS-1:0] sent [SHIFTS];
  logic [CHAINS-1:0] seen [SHIFTS];

  // Every bit sent, against the bit seen delay shifts later
  function automatic bit arrives(int chain, int delay, bit inverted);
    for (int step = 0; step + delay < SHIFTS; step++) begin
      if (seen[step + delay][chain] !== (sent[step][chain] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string polarity(bit inverted);
    if (inverted) begin
      return "inverted";
    end
    return "true";
  endfunction

  int failures = 0;

  initial begin
    int seed;
    seed = 32'h5CA2_0001;

    // Shift
    // Inputs change and outputs are sampled late in the low phase, after
    // the lockup latches have opened on the falling edge.
    @(posedge shift_clock);
    for (int step = 0; step < SHIFTS; step++) begin
      #(0.75 * PERIOD);
      seen[step] = shift_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[step][chain] = $random(seed);
      end
      shift_in = sent[step];
      @(posedge shift_clock);
    end

    // Compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit inverted;
      length = chain_length(chain);
      inverted = length % 2;
      if (length < 1) begin
        $display("SCAN FAIL: chain %0d has no length", chain);
        failures++;
      end else if (arrives(chain, length, inverted)) begin
        $display("SCAN chain %0d %s: %0d shifts, %s", chain, chain_domain(chain), length, polarity(inverted));
      end else begin
        string found;
        found = "and no delay matches";
        for (int delay = 0; delay + WINDOW < SHIFTS; delay++) begin
          if (arrives(chain, delay, 1'b0) || arrives(chain, delay, 1'b1)) begin
            found = $sformatf("but it arrives %s after %0d", polarity(arrives(chain, delay, 1'b1)), delay);
            break;
          end
        end
        $display("SCAN FAIL: chain %0d %s should arrive %s after %0d shifts, %s", chain, chain_domain(chain),
                 polarity(inverted), length, found);
        failures++;
      end
    end

    if (failures != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, SHIFTS);
    $finish;
  end

endmodule
