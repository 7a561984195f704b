// Scan capture patterns on the RTL or on a gate-level netlist
`timescale 1ns/1ps

module scan_capture_tb;

  `include "scan_capture_sizes.svh"

  localparam time PERIOD = 10ns;
  localparam int ROWS = 256;
  localparam int SETTLE_CLOCKS = 8;

  localparam int STREAM_FLOPS = 1;
  localparam int STREAM_INPUTS = 2;
  localparam int STREAM_SYNC = 3;
  localparam int STREAM_MACROS = 4;

  logic            clk;
  logic            test_mode;
  logic            scan_en;
  logic [BITS-1:0] scan_in;
  wire  [BITS-1:0] scan_out;

  // Functional inputs, one set of values for each pattern. apb_pclk is clk,
  // so both clock domains capture at the same edge.
`ifdef TOP_LEVEL
  logic            hdr_valid;
  logic [1023:0]   hdr_data;
  logic [63:0]     hdr_meta;
  logic            apb_psel;
  logic            apb_penable;
  logic            apb_pwrite;
  logic [11:0]     apb_paddr;
  logic [31:0]     apb_pwdata;

  srhv dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .hdr_valid   (hdr_valid),
    .hdr_data    (hdr_data),
    .hdr_meta    (hdr_meta),
    .apb_pclk    (clk),
    .apb_presetn (1'b1),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  logic            in_valid;
  logic [1023:0]   in_data;
  logic [63:0]     in_meta;
  logic            tbl_wr_valid;
  logic [1:0]      tbl_wr_bank;
  logic [7:0]      tbl_wr_addr;
  logic [127:0]    tbl_wr_data;
  logic            tbl_ready;
  logic            bist_start;

  srhv_lane dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_meta      (in_meta),
    .tbl_wr_valid (tbl_wr_valid),
    .tbl_wr_bank  (tbl_wr_bank),
    .tbl_wr_addr  (tbl_wr_addr),
    .tbl_wr_data  (tbl_wr_data),
    .tbl_ready    (tbl_ready),
    .bist_start   (bist_start),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // State of every flop as its QN
  logic         state [FLOPS];
  logic         captured [FLOPS];
  logic         loaded [FLOPS];
  logic         sync_state [SYNC_STAGES];
  logic         sync_captured [SYNC_STAGES];
  logic [127:0] macro_captured [MACROS][ROWS + 1];
  int           seed;
  int           pattern;

  function automatic logic [31:0] mix(input int stream, input int index);
    logic [31:0] x;
    x = index * 32'h9e3779b1 ^ stream * 32'h85ebca77 ^ seed * 32'hc2b2ae35 ^ pattern * 32'h27d4eb2f ^ 32'h5bd1e995;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b3c6d;
    x = x ^ (x >> 12);
    x = x * 32'h297a2d39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  function automatic logic random_bit(input int stream, input int index);
    logic [31:0] x;
    x = mix(stream, index);
    return x[7];
  endfunction

  function automatic logic [2047:0] random_bits(input int field);
    logic [2047:0] bits;
    for (int word = 0; word < 64; word++) begin
      bits[32*word +: 32] = mix(STREAM_INPUTS, 64 * field + word);
    end
    return bits;
  endfunction

  // Row ROWS stands for the read register
  function automatic logic [127:0] macro_row(input int macro, input int row);
    logic [127:0] bits;
    for (int word = 0; word < 4; word++) begin
      bits[32*word +: 32] = mix(STREAM_MACROS, 4 * ((ROWS + 1) * macro + row) + word);
    end
    return bits;
  endfunction

  `include "scan_capture_access.svh"

  task automatic apply_inputs;
    logic [2047:0] bits [7];
    for (int field = 0; field < 7; field++) bits[field] = random_bits(field);
`ifdef TOP_LEVEL
    hdr_valid = bits[0][0];
    hdr_data = bits[1][1023:0];
    hdr_meta = bits[2][63:0];
    apb_psel = bits[3][0];
    apb_penable = bits[3][1];
    apb_pwrite = bits[3][2];
    apb_paddr = bits[4][11:0];
    apb_pwdata = bits[5][31:0];
`else
    in_valid = bits[0][0];
    in_data = bits[1][1023:0];
    in_meta = bits[2][63:0];
    tbl_wr_valid = bits[3][0];
    tbl_ready = bits[3][1];
    bist_start = bits[3][2];
    tbl_wr_bank = bits[4][1:0];
    tbl_wr_addr = bits[5][7:0];
    tbl_wr_data = bits[6][127:0];
`endif
  endtask

  // Chain list from the flop list: scan bit, position, inversions from
  // scan_in to QN, flop name. Flops are listed by scan bit and position.
  int    length [BITS];
  int    first [BITS];
  int    inversion [FLOPS];
  string flop_name [FLOPS];
  int    longest;

  task automatic read_flops(input string file_name);
    int fd;
    int bit_index;
    int position;
    int inverted;
    string name;
    int count;
    fd = $fopen(file_name, "r");
    if (fd == 0) begin
      $display("CAPTURE FAIL: cannot open %s", file_name);
      $finish;
    end
    for (int b = 0; b < BITS; b++) begin
      length[b] = 0;
      first[b] = -1;
    end
    count = 0;
    while ($fscanf(fd, "%d %d %d %s\n", bit_index, position, inverted, name) == 4) begin
      if (count >= FLOPS || bit_index < 0 || bit_index >= BITS || position != length[bit_index] + 1
          || (first[bit_index] >= 0 && first[bit_index] + length[bit_index] != count)) begin
        $display("CAPTURE FAIL: %s line %0d is out of order", file_name, count + 1);
        $finish;
      end
      if (first[bit_index] < 0) first[bit_index] = count;
      length[bit_index]++;
      inversion[count] = inverted;
      flop_name[count] = name;
      count++;
    end
    $fclose(fd);
    if (count != FLOPS) begin
      $display("CAPTURE FAIL: %s lists %0d flops, expected %0d", file_name, count, FLOPS);
      $finish;
    end
    longest = 0;
    for (int b = 0; b < BITS; b++) begin
      if (length[b] == 0) begin
        $display("CAPTURE FAIL: scan bit %0d has no chain", b);
        $finish;
      end
      if (length[b] > longest) longest = length[b];
    end
  endtask

  // Patterns. On the netlist the unload of one pattern shares its shift
  // edges with the load of the next, and each pattern has exactly one
  // capture edge.
  int patterns;
  int fd_expected;
  int load_errors;
  int flop_errors;
  int unknown;
  int changed;
  int sync_errors;
  int row_errors;
  logic previous_state [FLOPS];

  task automatic make_state;
    for (int i = 0; i < FLOPS; i++) state[i] = random_bit(STREAM_FLOPS, i);
    for (int i = 0; i < SYNC_STAGES; i++) sync_state[i] = random_bit(STREAM_SYNC, i);
  endtask

  // Synchronizer first stages and macros are on no chain, so the RTL and
  // the netlist get the same state for them by deposit before the edge.
  task automatic capture_edge;
    scan_en = 1'b0;
    apply_inputs();
    deposit_sync();
    deposit_macros();
    #(PERIOD / 2) clk = 1'b1;
    #1ns;
    sample_sync();
    sample_macros();
    #(PERIOD / 2 - 1ns) clk = 1'b0;
  endtask

  initial begin
    string flop_file;
    string expected_file;
    int position;
    int index;
    int last;

    if (!$value$plusargs("flops=%s", flop_file) || !$value$plusargs("expected=%s", expected_file)) begin
      $display("CAPTURE FAIL: needs +flops=FILE and +expected=FILE");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("patterns=%d", patterns)) patterns = 1;
    read_flops(flop_file);
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    clk = 1'b0;
    pattern = 0;
    apply_inputs();
    #(PERIOD / 2);

`ifdef GATE_LEVEL
    open_expected(expected_file);
    load_errors = 0;
    flop_errors = 0;
    unknown = 0;
    changed = 0;
    sync_errors = 0;
    row_errors = 0;
    for (pattern = 0; pattern <= patterns; pattern++) begin
      for (int i = 0; i < FLOPS; i++) previous_state[i] = state[i];
      if (pattern < patterns) make_state();

      // Shift. Before shift edge k, scan_out carries the QN of position
      // length - k with the inversions between that flop and the last one,
      // and the bit driven now reaches the QN of position longest - k.
      scan_en = 1'b1;
      for (int k = 0; k < longest; k++) begin
        #(PERIOD / 2 - 1ns);
        for (int b = 0; b < BITS; b++) begin
          last = first[b] + length[b] - 1;
          if (pattern > 0 && k < length[b]) begin
            index = last - k;
            captured[index] = scan_out[b] ^ inversion[index][0] ^ inversion[last][0];
          end
          position = longest - k;
          index = first[b] + position - 1;
          scan_in[b] = (pattern < patterns && position <= length[b]) ? state[index] ^ inversion[index][0] : 1'b0;
        end
        #1ns clk = 1'b1;
        #(PERIOD / 2) clk = 1'b0;
      end

      if (pattern > 0) compare_flops();
      if (pattern < patterns) begin
        sample_load();
        for (int i = 0; i < FLOPS; i++) begin
          if (loaded[i] !== state[i]) begin
            if (load_errors < 5) begin
              $display("load: pattern %0d %s QN %b after the load, expected %b", pattern, flop_name[i], loaded[i], state[i]);
            end
            load_errors++;
          end
        end
        capture_edge();
        compare_side();
      end
    end
    $fclose(fd_expected);
    report();
`else
    fd_expected = $fopen(expected_file, "w");
    if (fd_expected == 0) begin
      $display("CAPTURE FAIL: cannot write %s", expected_file);
      $finish;
    end
    $fdisplay(fd_expected, "%0d %0d %0d %0d %0d", FLOPS, SYNC_USED, MACROS_USED, seed, patterns);
    for (pattern = 0; pattern < patterns; pattern++) begin
      make_state();

      // Bits that synthesis removed as constant have no netlist flop. A few
      // clocks with every clock gate open give them their constant values
      // before the deposit that counts, also where one constant register
      // feeds another (verdict[14] into out_verdict[14]).
      scan_en = 1'b1;
      deposit_flops();
      deposit_sync();
      deposit_macros();
      repeat (SETTLE_CLOCKS) begin
        #(PERIOD / 2) clk = 1'b1;
        #(PERIOD / 2) clk = 1'b0;
      end
      deposit_flops();

      capture_edge();
      sample_flops();
      write_expected();
    end
    $fclose(fd_expected);
    $display("CAPTURE RTL: %0d patterns of %0d flops, %0d synchronizer first stages and %0d macros written to %s",
             patterns, FLOPS, SYNC_USED, MACROS_USED, expected_file);
`endif
    $finish;
  end

  // Expected state from the RTL: a count line, then for each pattern every
  // synchronizer first stage, every macro row and every flop in list order
  task automatic write_expected;
    for (int i = 0; i < SYNC_USED; i++) $fdisplay(fd_expected, "%b", sync_captured[i]);
    for (int m = 0; m < MACROS_USED; m++) begin
      for (int row = 0; row <= ROWS; row++) $fdisplay(fd_expected, "%h", macro_captured[m][row]);
    end
    for (int i = 0; i < FLOPS; i++) $fdisplay(fd_expected, "%b", captured[i]);
  endtask

  task automatic open_expected(input string file_name);
    int flops;
    int stages;
    int macros;
    int expected_seed;
    int expected_patterns;
    fd_expected = $fopen(file_name, "r");
    if (fd_expected == 0) begin
      $display("CAPTURE FAIL: cannot open %s", file_name);
      $finish;
    end
    if ($fscanf(fd_expected, "%d %d %d %d %d\n", flops, stages, macros, expected_seed, expected_patterns) != 5
        || flops != FLOPS || stages != SYNC_USED || macros != MACROS_USED || expected_seed != seed
        || expected_patterns != patterns) begin
      $display("CAPTURE FAIL: %s is for another flop list, seed or pattern count", file_name);
      $finish;
    end
  endtask

  task automatic compare_side;
    logic expected;
    logic [127:0] row_expected;
    for (int i = 0; i < SYNC_USED; i++) begin
      if ($fscanf(fd_expected, "%b\n", expected) != 1) begin
        $display("CAPTURE FAIL: the expected state ends at pattern %0d synchronizer stage %0d", pattern, i);
        $finish;
      end
      if ($isunknown(expected) || sync_captured[i] !== expected) begin
        if (sync_errors < 5) begin
          $display("mismatch: pattern %0d synchronizer first stage %0d QN %b, RTL gives %b", pattern, i, sync_captured[i], expected);
        end
        sync_errors++;
      end
    end
    for (int m = 0; m < MACROS_USED; m++) begin
      for (int row = 0; row <= ROWS; row++) begin
        if ($fscanf(fd_expected, "%h\n", row_expected) != 1) begin
          $display("CAPTURE FAIL: the expected state ends at pattern %0d macro %0d row %0d", pattern, m, row);
          $finish;
        end
        if (macro_captured[m][row] !== row_expected) begin
          if (row_errors < 5) begin
            $display("mismatch: pattern %0d macro %0d %s %0d", pattern, m, row == ROWS ? "read register" : "row", row);
          end
          row_errors++;
        end
      end
    end
  endtask

  // Called during the next pattern's load, so the loaded state of this
  // pattern is in previous_state
  task automatic compare_flops;
    logic expected;
    for (int i = 0; i < FLOPS; i++) begin
      if ($fscanf(fd_expected, "%b\n", expected) != 1) begin
        $display("CAPTURE FAIL: the expected state ends at pattern %0d flop %0d", pattern - 1, i);
        $finish;
      end
      if ($isunknown(expected)) unknown++;
      if (expected !== previous_state[i]) changed++;
      if ($isunknown(expected) || captured[i] !== expected) begin
        if (flop_errors < 10) begin
          $display("mismatch: pattern %0d %s (scan bit %0d) QN %b, RTL gives %b",
                   pattern - 1, flop_name[i], chain_of(i), captured[i], expected);
        end
        flop_errors++;
      end
    end
  endtask

  task automatic report;
    $display("CAPTURE: %0d patterns of %0d flops on %0d chains, %0d loads wrong", patterns, FLOPS, BITS, load_errors);
    $display("CAPTURE: %0d flop captures compared, %0d change at the capture edge, %0d mismatches (%0d unknown in the RTL)",
             patterns * FLOPS, changed, flop_errors, unknown);
    $display("CAPTURE: %0d synchronizer first stages compared, %0d mismatches", patterns * SYNC_USED, sync_errors);
    $display("CAPTURE: %0d macro rows and read registers compared, %0d mismatches",
             patterns * MACROS_USED * (ROWS + 1), row_errors);
    if (patterns > 0 && FLOPS > 0 && load_errors == 0 && flop_errors == 0 && sync_errors == 0 && row_errors == 0) begin
      $display("CAPTURE PASS");
    end else begin
      $display("CAPTURE FAIL");
    end
  endtask

  function automatic int chain_of(input int index);
    for (int b = 0; b < BITS; b++) begin
      if (index >= first[b] && index < first[b] + length[b]) return b;
    end
    return -1;
  endfunction

endmodule
