`timescale 1ns/1ps

module scan_chain_check #(
  parameter int Chains = 2
) (
  input  logic              clk,
  output logic [Chains-1:0] scan_in,
  input  logic [Chains-1:0] scan_out
);

  int expected [Chains];
  bit flipped [Chains];
  int measured [Chains];
  bit inverted [Chains];
  int compared [Chains];

  logic [Chains-1:0] sent [$];
  logic [Chains-1:0] seen [$];

  int margin;
  int cycles;
  int seed;
  int errors;

  // chains as traced in the database: index, flops and inversions a line
  task automatic read_chains(input string path);
    int file;
    int index;
    int length;
    int inversions;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot read %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d", index, length, inversions) == 3)
      if (index >= 0 && index < Chains) begin
        expected[index] = length;
        flipped[index] = 1'(inversions % 2);
      end
    $fclose(file);
  endtask

  // smallest delay at which the output repeats the input, straight or inverted
  task automatic measure(input int chain);
    bit match;
    measured[chain] = -1;
    for (int delay = 1; delay + margin <= cycles && measured[chain] < 0; delay++)
      for (int polarity = 0; polarity < 2 && measured[chain] < 0; polarity++) begin
        match = 1'b1;
        for (int c = 0; c + delay < cycles && match; c++)
          if (seen[c + delay][chain] !== (sent[c][chain] ^ 1'(polarity)))
            match = 1'b0;
        if (match) begin
          measured[chain] = delay;
          inverted[chain] = 1'(polarity);
          compared[chain] = cycles - delay;
        end
      end
  endtask

  initial begin
    string path;
    int longest;

    margin = 256;
    seed = 1;
    errors = 0;
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("seed=%d", seed));
    foreach (expected[i])
      expected[i] = -1;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL: no +chains file");
      $finish;
    end
    read_chains(path);

    longest = 0;
    foreach (expected[i]) begin
      if (expected[i] < 0) begin
        $display("FAIL: no length for chain %0d", i);
        $finish;
      end
      if (expected[i] > longest)
        longest = expected[i];
    end
    cycles = longest + margin;

    // Each negative edge samples the outputs and drives the next inputs. A bit
    // driven in cycle c is taken at the next rising edge, so a chain of n flops
    // shows it in cycle c + n.
    void'($urandom(seed));
    scan_in = '0;
    for (int c = 0; c < cycles; c++) begin
      logic [Chains-1:0] bits;
      @(negedge clk);
      seen.push_back(scan_out);
      bits = Chains'($urandom());
      sent.push_back(bits);
      scan_in = bits;
    end

    $display("chain  flops  measured  inverted  bits compared");
    foreach (expected[i]) begin
      measure(i);
      $display("%5d  %5d  %8d  %8s  %13d", i, expected[i], measured[i],
               measured[i] < 0 ? "-" : inverted[i] ? "yes" : "no", measured[i] < 0 ? 0 : compared[i]);
      if (measured[i] < 0) begin
        $display("ERROR: chain %0d never repeats its input within %0d cycles", i, cycles - margin);
        errors++;
      end else if (measured[i] != expected[i]) begin
        $display("ERROR: chain %0d holds %0d flops, expected %0d", i, measured[i], expected[i]);
        errors++;
      end else if (inverted[i] != flipped[i]) begin
        $display("ERROR: chain %0d %s its input, against an %s number of inversions", i,
                 inverted[i] ? "inverts" : "keeps", flipped[i] ? "odd" : "even");
        errors++;
      end
    end

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d chains", errors);
    $finish;
  end

endmodule
