`timescale 1ns/1ps

// usage: +chains=PATH, the chain file of the netlist under test
module scan_flush_tb;

  localparam int CHAINS = 8;
  // plan: chains 0 to 5 on core_clk, 6 on ing_clk, 7 on cfg_clk
  localparam int CORE_CHAINS = 6;
  localparam int ING_CHAIN = 6;
  localparam real PERIOD_NS = 40.0;
  // rising edges in each period: core_clk at 0, ing_clk at 10 and cfg_clk at 20 ns, so a chain that
  // passes from an earlier domain into a later one loses a stage; scan_out is sampled and scan_in
  // changed at 30 ns, after every rising edge of the period
  localparam real EDGE_STEP_NS = 10.0;
  localparam int MARGIN_CYCLES = 64;
  localparam int PATTERNS = 3;
  // random stream seeds: chain i starts at SEED + i * SEED_STEP
  localparam logic [31:0] SEED = 32'h2545_f491;
  localparam logic [31:0] SEED_STEP = 32'h9e37_79b9;
  // correlation search: a delay is dropped once a quarter of its bits disagree
  localparam int GIVE_UP_DIVISOR = 4;
  localparam int REPORT_LIMIT = 5;

  typedef enum int {RANDOM = 0, ONES = 1, ALTERNATING = 2} pattern_t;

  logic core_clk = 1'b0;
  logic ing_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;

  wire [CHAINS-1:0] scan_out;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        clkstop_core_ack;
  wire        clkstop_ing_ack;
  wire        trj_ready;
  wire [95:0] egr_tdata;
  wire [3:0]  egr_tuser;
  wire        egr_tvalid;

  // shift mode: scan_en and test_mode high, resets inactive, functional inputs quiet
  rsmp dut (
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        (8'h0),
    .reg_wdata       (32'h0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clkstop_core_req(1'b0),
    .clkstop_core_ack(clkstop_core_ack),
    .clkstop_ing_req (1'b0),
    .clkstop_ing_ack (clkstop_ing_ack),
    .core_clk        (core_clk),
    .ing_clk         (ing_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (1'b1),
    .ing_rst_n       (1'b1),
    .cfg_rst_n       (1'b1),
    .trj_data        (64'h0),
    .trj_valid       (1'b0),
    .trj_ready       (trj_ready),
    .ing_tdata       (96'h0),
    .ing_tvalid      (1'b0),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .egr_tdata       (egr_tdata),
    .egr_tuser       (egr_tuser),
    .egr_tvalid      (egr_tvalid)
  );

  function automatic string planned_domain(input int chain);
    if (chain < CORE_CHAINS) begin
      return "core";
    end
    return (chain == ING_CHAIN) ? "ing" : "cfg";
  endfunction

  int expected_length[CHAINS];
  int listed_registers[CHAINS];
  string chain_domain[CHAINS];
  bit chain_defined[CHAINS];
  int failures = 0;

  // per cycle: scan_in driven, and scan_out sampled before that
  logic [CHAINS-1:0] sent[];
  logic [CHAINS-1:0] seen[];

  // icarus takes no bit select on an element of a dynamic array
  function automatic logic sent_bit(input int cycle, input int chain);
    logic [CHAINS-1:0] word;
    word = sent[cycle];
    return word[chain];
  endfunction

  function automatic logic seen_bit(input int cycle, input int chain);
    logic [CHAINS-1:0] word;
    word = seen[cycle];
    return word[chain];
  endfunction

  // chain file: "chain I DOMAIN LENGTH" then one instance name per line
  task automatic read_chains(input string path);
    int file;
    int current = -1;
    string line;
    int index;
    int length;
    logic [8*8-1:0] domain_text;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FLUSH FAIL: cannot read chain file %s", path);
      $fatal(1);
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "chain %d %s %d", index, domain_text, length) == 3) begin
        if (index < 0 || index >= CHAINS || chain_defined[index]) begin
          $display("ERROR: chain file: chain %0d is out of range or given twice", index);
          failures++;
          current = -1;
          continue;
        end
        chain_defined[index] = 1'b1;
        chain_domain[index] = $sformatf("%0s", domain_text);
        expected_length[index] = length;
        current = index;
      end else if (line.len() > 1) begin
        if (current < 0) begin
          $display("ERROR: chain file: instance before any chain header: %s", line);
          failures++;
        end else begin
          listed_registers[current]++;
        end
      end
    end
    $fclose(file);
  endtask

  // one period: three rising edges, then sample scan_out and drive the next scan_in
  task automatic shift_cycle(input logic [CHAINS-1:0] next_in, output logic [CHAINS-1:0] observed);
    core_clk = 1'b1;
    #(EDGE_STEP_NS);
    ing_clk = 1'b1;
    #(EDGE_STEP_NS);
    cfg_clk = 1'b1;
    core_clk = 1'b0;
    #(EDGE_STEP_NS);
    ing_clk = 1'b0;
    observed = scan_out;
    scan_in = next_in;
    #(PERIOD_NS - 3 * EDGE_STEP_NS);
    cfg_clk = 1'b0;
  endtask

  initial begin
    string chains_path;
    int longest;
    int segment;
    int total;
    logic [31:0] state[CHAINS];
    logic [CHAINS-1:0] next_in;
    logic [CHAINS-1:0] observed;

    if (!$value$plusargs("chains=%s", chains_path)) begin
      $display("SCAN FLUSH FAIL: no +chains=PATH");
      $fatal(1);
    end
    read_chains(chains_path);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chain_defined[chain]) begin
        $display("ERROR: chain %0d: missing from the chain file", chain);
        failures++;
        continue;
      end
      if (chain_domain[chain] != planned_domain(chain)) begin
        $display("ERROR: chain %0d: domain %0s in the chain file, %0s planned", chain, chain_domain[chain],
                 planned_domain(chain));
        failures++;
      end
      if (expected_length[chain] < 1 || listed_registers[chain] != expected_length[chain]) begin
        $display("ERROR: chain %0d: length %0d in the header, %0d registers listed", chain,
                 expected_length[chain], listed_registers[chain]);
        failures++;
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end

    // one stream per chain: random, all ones, alternating, each the longest chain + MARGIN_CYCLES long
    segment = longest + MARGIN_CYCLES;
    total = PATTERNS * segment;
    sent = new[total];
    seen = new[total];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = SEED + SEED_STEP * chain;
    end
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        case (pattern_t'(cycle / segment))
          RANDOM: begin
            // xorshift32
            state[chain] = state[chain] ^ (state[chain] << 13);
            state[chain] = state[chain] ^ (state[chain] >> 17);
            state[chain] = state[chain] ^ (state[chain] << 5);
            next_in[chain] = state[chain][0];
          end
          ONES: next_in[chain] = 1'b1;
          default: next_in[chain] = cycle[0];
        endcase
      end
      sent[cycle] = next_in;
    end
    for (int cycle = 0; cycle < total; cycle++) begin
      shift_cycle(sent[cycle], observed);
      seen[cycle] = observed;
    end
    // seen[cycle] holds scan_out before sent[cycle] is applied, so a chain of length L gives
    // seen[cycle] == sent[cycle - L]

    $display("chain  domain  length  seen  random  ones  alternating  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int measured;
      int whole_matches;
      int mismatched[PATTERNS];
      int unknown;
      int reported;
      logic out_bit;
      logic in_bit;
      bit pass;
      string measured_text;
      if (!chain_defined[chain]) begin
        $display("%5d  %-6s  %6s  %4s  %6s  %4s  %11s  %7s  fail", chain, "-", "-", "-", "-", "-", "-", "-");
        continue;
      end
      length = expected_length[chain];

      // length seen: the delay at which the random segment comes back whole
      measured = -1;
      whole_matches = 0;
      for (int delay = 0; delay + segment <= total; delay++) begin
        int wrong;
        wrong = 0;
        for (int cycle = 0; cycle < segment; cycle++) begin
          if (seen_bit(cycle + delay, chain) !== sent_bit(cycle, chain)) begin
            wrong++;
            if (wrong > segment / GIVE_UP_DIVISOR) begin
              break;
            end
          end
        end
        if (wrong == 0) begin
          if (measured < 0) begin
            measured = delay;
          end
          whole_matches++;
        end
      end

      // every bit out at the expected length, per pattern
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        mismatched[pattern] = 0;
      end
      unknown = 0;
      reported = 0;
      for (int cycle = length; cycle < total; cycle++) begin
        // icarus misreads $isunknown of a function call
        out_bit = seen_bit(cycle, chain);
        in_bit = sent_bit(cycle - length, chain);
        if ($isunknown(out_bit)) begin
          unknown++;
        end
        if (out_bit !== in_bit) begin
          mismatched[(cycle - length) / segment]++;
          if (reported < REPORT_LIMIT) begin
            $display("ERROR: chain %0d: cycle %0d: scan_out %b, scan_in of cycle %0d was %b", chain, cycle,
                     out_bit, cycle - length, in_bit);
            reported++;
          end
        end
      end

      pass = whole_matches == 1 && measured == length && unknown == 0 && mismatched[RANDOM] == 0
             && mismatched[ONES] == 0 && mismatched[ALTERNATING] == 0;
      if (!pass) begin
        failures++;
      end
      if (whole_matches == 1) begin
        measured_text = $sformatf("%0d", measured);
      end else begin
        measured_text = (whole_matches == 0) ? "none" : "many";
      end
      $display("%5d  %-6s  %6d  %4s  %6d  %4d  %11d  %7d  %s", chain, chain_domain[chain], length, measured_text,
               mismatched[RANDOM], mismatched[ONES], mismatched[ALTERNATING], unknown, pass ? "pass" : "fail");
    end

    $display("shifted %0d cycles per chain: %0d random, %0d ones, %0d alternating", total, segment, segment,
             segment);
    if (failures != 0) begin
      $display("SCAN FLUSH FAIL: %0d errors", failures);
      $fatal(1);
    end
    $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
