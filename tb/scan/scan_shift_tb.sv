// Shifts a random pattern through every scan chain of the layout netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 256;                // bits compared beyond the longest chain
  localparam real HALF_PERIOD = 5.0;          // scan_clk at 100 MHz

  logic         scan_clk = 0;
  logic         scan_mode = 1;
  logic         scan_en = 1;
  logic [15:0]  scan_in = 0;
  wire  [15:0]  scan_out;
  wire  [15:0]  ev_credit;
  wire  [15:0]  trig_irq;
  wire  [31:0]  trig_record;
  wire          trig_record_valid;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  // Functional clocks stay low and every other input is held, as on a tester in shift.
  dawsonite_eva dut (
    .uclk(1'b0),
    .evclk(1'b0),
    .rclk(1'b0),
    .scan_clk(scan_clk),
    .uclk_rst_n(1'b0),
    .evclk_rst_n(1'b0),
    .rclk_rst_n(1'b0),
    .ev_data(384'd0),
    .ev_valid(16'd0),
    .ev_credit(ev_credit),
    .trig_irq(trig_irq),
    .trig_ack(16'd0),
    .trig_record(trig_record),
    .trig_record_valid(trig_record_valid),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .time_gray(40'd0),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;

  initial begin
    string path;
    int file;
    int chain;
    int flops;
    if (!$value$plusargs("lengths=%s", path)) $fatal(1, "no +lengths=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    for (int index = 0; index < CHAINS; index++) length[index] = 0;
    while ($fscanf(file, "%d %d", chain, flops) == 2) begin
      if (chain < 0 || chain >= CHAINS || flops <= 0) $fatal(1, "bad line in %s: %0d %0d", path, chain, flops);
      length[chain] = flops;
    end
    $fclose(file);
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] == 0) $fatal(1, "chain %0d has no length in %s", index, path);
      if (length[index] > longest) longest = length[index];
    end
  end

  // SHIFT
  // Bit k of a chain enters before rising edge k. After edge j its flop QN has passed through
  // length flops, each of which inverts, so scan_out carries bit j - length + 1, inverted when
  // the length is odd.
  bit history [CHAINS][$];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int compared [CHAINS];

  initial begin
    int unsigned state [CHAINS];
    int cycles;
    #1;
    for (int index = 0; index < CHAINS; index++) begin
      state[index] = 32'h1234_5678 ^ (index * 32'h9e37_79b9) ^ 32'h1;
      mismatches[index] = 0;
      unknowns[index] = 0;
      compared[index] = 0;
    end
    cycles = longest + MARGIN;

    repeat (4) begin
      #(HALF_PERIOD) scan_clk = 1;
      #(HALF_PERIOD) scan_clk = 0;
    end

    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int index = 0; index < CHAINS; index++) begin
        state[index] = state[index] ^ (state[index] << 13);
        state[index] = state[index] ^ (state[index] >> 17);
        state[index] = state[index] ^ (state[index] << 5);
        scan_in[index] = state[index][0];
        history[index].push_back(state[index][0]);
      end
      #(HALF_PERIOD) scan_clk = 1;
      #(HALF_PERIOD - 1.0);
      for (int index = 0; index < CHAINS; index++) begin
        int source;
        logic expected;
        source = edge_index - length[index] + 1;
        if (source < 0) continue;
        expected = history[index][source] ^ length[index][0];
        compared[index]++;
        if (scan_out[index] === 1'bx || scan_out[index] === 1'bz) unknowns[index]++;
        else if (scan_out[index] !== expected) mismatches[index]++;
      end
      #1.0 scan_clk = 0;
    end

    report();
  end

  // REPORT
  task automatic report();
    int failed;
    failed = 0;
    $display("chain\tflops\tcompared\tmismatches\tunknown");
    for (int index = 0; index < CHAINS; index++) begin
      $display("%0d\t%0d\t%0d\t%0d\t%0d", index, length[index], compared[index], mismatches[index], unknowns[index]);
    end
    for (int index = 0; index < CHAINS; index++) begin
      if (compared[index] < MARGIN || mismatches[index] != 0 || unknowns[index] != 0) begin
        $display("MISS chain %0d of %0d flops: %0d of %0d bits wrong, %0d unknown", index, length[index],
                 mismatches[index], compared[index], unknowns[index]);
        failed++;
      end
    end
    if (failed != 0) $fatal(1, "%0d of %0d chains do not shift", failed, CHAINS);
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  endtask

endmodule
