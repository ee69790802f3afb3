// Walking one and 0011 flush through every scan chain, checked against the traced lengths

module scan_flush
  import netsim_chains_pkg::*;
(
  input  logic                clk,
  output logic                rst_n,
  output logic                scan_en,
  output logic                test_mode,
  output logic [CHAINS-1:0]   scan_in,
  input  logic [CHAINS-1:0]   scan_out
);

  `include "held_probes.svh"

  typedef enum {FILL, WALK, PATTERN} phase_kind_t;

  localparam int REPORT_LIMIT = 5;

  bit           hold_clamp;
  bit           from_unknown;
  int           shifts;
  int           errors;
  int           chain_errors [CHAINS];
  bit           history [CHAINS][$];
  int           walk_seen [CHAINS];
  int           walk_start;
  int           pattern_start;
  int           pattern_bits [CHAINS];
  logic [HELD-1:0] held_mask;
  int           flush_length;

  function automatic bit is_partition_chain(int chain);
    return PARTITION_CHAINS == 0 || chain < PARTITION_CHAINS;
  endfunction

  task automatic fail(string message);
    errors++;
    $error("%s", message);
  endtask

  // One bit into every chain, one shift, every scan_out compared
  task automatic shift(phase_kind_t kind, int count, int fill_set);
    if (kind == WALK) begin
      walk_start = shifts;
    end
    if (kind == PATTERN) begin
      pattern_start = shifts;
    end
    for (int step = 0; step < count; step++) begin
      logic [CHAINS-1:0] next;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        if (hold_clamp && !is_partition_chain(chain)) begin
          value = fill_set == 2 ? FILL_SECOND[chain] : FILL_FIRST[chain];
        end else if (kind == FILL) begin
          value = 1'b0;
        end else if (kind == WALK) begin
          value = step == 0;
        end else begin
          value = (step % 4) >= 2;
        end
        next[chain] = value;
        history[chain].push_back(value);
      end
      scan_in = next;

      @(negedge clk);
      shifts++;
      check_outputs(kind);
    end
  endtask

  task automatic check_outputs(phase_kind_t kind);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      if (shifts >= LENGTH[chain]) begin
        expected = history[chain][shifts - LENGTH[chain]] ^ PARITY[chain];
      end else if (from_unknown) begin
        expected = 1'bx;
      end else begin
        continue;
      end
      if (scan_out[chain] !== expected) begin
        chain_errors[chain]++;
        if (chain_errors[chain] <= REPORT_LIMIT) begin
          fail($sformatf("chain %0d after %0d shifts: scan_out %b, expected %b", chain, shifts, scan_out[chain], expected));
        end else begin
          errors++;
        end
      end
      if (kind == WALK && walk_seen[chain] < 0 && (!hold_clamp || is_partition_chain(chain))
          && scan_out[chain] === (1'b1 ^ PARITY[chain])) begin
        walk_seen[chain] = shifts - walk_start;
      end
      if (kind == PATTERN && shifts - LENGTH[chain] >= pattern_start && scan_out[chain] === expected) begin
        pattern_bits[chain]++;
      end
    end
    if ((held_state & held_mask) !== held_mask) begin
      for (int number = 0; number < HELD; number++) begin
        if (held_mask[number] && held_state[number] !== 1'b1) begin
          fail($sformatf("after %0d shifts the held flop %s is %b, not 1", shifts, held_name[number], held_state[number]));
        end
      end
    end
  endtask

  task automatic flush_chains(int fill_set);
    for (int chain = 0; chain < CHAINS; chain++) begin
      walk_seen[chain] = -1;
      pattern_bits[chain] = 0;
    end
    shift(WALK, flush_length + 1, fill_set);
    shift(PATTERN, 2 * flush_length + 4, fill_set);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!hold_clamp || is_partition_chain(chain)) begin
        $display("chain %0d: walking one out after %0d shifts (traced %0d flops, %s), 0011 bits out %0d",
                 chain, walk_seen[chain], LENGTH[chain], PARITY[chain] ? "inverting" : "not inverting",
                 pattern_bits[chain]);
        if (walk_seen[chain] != LENGTH[chain]) begin
          fail($sformatf("chain %0d: walking one took %0d shifts, traced length %0d", chain, walk_seen[chain],
                         LENGTH[chain]));
        end
        if (pattern_bits[chain] < LENGTH[chain]) begin
          fail($sformatf("chain %0d: only %0d bits of the 0011 pattern came out", chain, pattern_bits[chain]));
        end
      end
    end
  endtask

  function automatic logic [HELD-1:0] held_set(int fill_set);
    logic [HELD-1:0] mask;
    for (int number = 0; number < HELD; number++) begin
      mask[number] = fill_set == 1 ? HELD_FIRST[number] : HELD_SECOND[number];
    end
    return mask;
  endfunction

  initial begin
    hold_clamp = $test$plusargs("hold_clamp");
    from_unknown = !hold_clamp;
    held_mask = '0;
    errors = 0;
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_errors[chain] = 0;
      pattern_bits[chain] = 0;
    end
    flush_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((!hold_clamp || is_partition_chain(chain)) && LENGTH[chain] > flush_length) begin
        flush_length = LENGTH[chain];
      end
    end
    rst_n = 1;
    scan_en = !hold_clamp;
    test_mode = !hold_clamp;
    scan_in = '0;

    // With the clamp flops held, a functional reset comes first and sets them to 1, which also shows
    // that a 0 at QN is a 1 in the register. Otherwise the first edge already shifts, so that every
    // chain starts from unknown.
    if (hold_clamp) begin
      if (PARTITION_CHAINS == 0) begin
        fail("+hold_clamp needs a top level with partition chains");
      end
      rst_n = 0;
      repeat (16) @(negedge clk);
      rst_n = 1;
      repeat (4) @(negedge clk);
      if (held_state !== '1) begin
        fail($sformatf("after reset the clamp flops read %b, expected all 1", held_state));
      end
      $display("after reset every held flop reads 1 (%0d flops)", HELD);
      scan_en = 1;
      test_mode = 1;
    end

    if (hold_clamp) begin
      for (int fill_set = 1; fill_set <= 2; fill_set++) begin
        held_mask = '0;
        shift(FILL, MAX_LENGTH + 2, fill_set);
        held_mask = held_set(fill_set);
        $display("fill set %0d: held flops %b read %b", fill_set, held_mask, held_state);
        flush_chains(fill_set);
      end
    end else begin
      flush_chains(0);
    end

    if (errors == 0) begin
      $display("SCAN PASS %0d chains, %0d shifts%s", CHAINS, shifts, hold_clamp ? ", clamp flops held at 1" : "");
    end else begin
      $display("SCAN FAIL %0d errors in %0d shifts", errors, shifts);
    end
    $finish;
  end

endmodule
