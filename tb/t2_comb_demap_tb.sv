// Top-level vector testbench
`timescale 1ns/1ps

module t2_comb_demap_tb;

  // vector files
  localparam int MAX_LINES = 262144;
  localparam int MAX_CYCLES = 1048576;
  localparam int MAX_TESTS = 8;
  localparam int WORDS_PER_LINE = 3;
  localparam int WORD_BITS = 168;
  localparam int OUT_BITS = 122;
  localparam int MAX_ERRORS = 20;
  localparam int MAX_FAULTS = 64;
  localparam int FAULT_BIT = 166;
  localparam int WATCHDOG_MARGIN = 1000;
  localparam int CMB_VALID_BIT = 0;
  localparam int LLR_VALID_BIT = 58;

  // LLR range [-31, 31]: the code 6'b100000 (-32) never leaves on llr_data
  localparam int LLR_FIELDS = 8;
  localparam logic [5:0] LLR_EXCLUDED = 6'b100000;

  // pair buffer depth, SRAM address width and memory test length
  // The length counts the cycles from the edge that takes the start to the one that raises mbist_done.
  // PAIR_DEPTH_1024 selects the derivative t2_comb_demap_pb1024 with its 1024x32 SRAMs.
`ifdef PAIR_DEPTH_1024
  localparam int PAIR_DEPTH = 1024;
  localparam int ADDRESS_BITS = 10;
  localparam int MBIST_CYCLES = 45060;
`else
  localparam int PAIR_DEPTH = 512;
  localparam int ADDRESS_BITS = 9;
  localparam int MBIST_CYCLES = 22532;
`endif
  localparam int MACROS = 5;

  // fixed latencies in cycles
  localparam int COMB_LATENCY = 11;
  localparam int DEMAP_LATENCY = 14;
  localparam int DEMAP_LAST_LATENCY = 15;

  // port-level tracking
  localparam int CHANNELS = 12;
  localparam int QUEUE_DEPTH = 32;
  localparam int SEQ_COUNT = 4096;
  localparam int RELEASE_LINES = 3;
  localparam real CLOCK_MHZ = 120.0;

  // output fields of the expected words, LSB first
  localparam int FIELDS = 16;
  localparam int FIELD_LSB [FIELDS] = '{0, 1, 2, 14, 18, 32, 46, 58, 59, 63, 64, 65, 67, 115, 116, 117};
  localparam int FIELD_WIDTH [FIELDS] = '{1, 1, 12, 4, 14, 14, 12, 1, 4, 1, 1, 2, 48, 1, 1, 5};
  string field_name [FIELDS] = '{"cmb_valid", "cmb_idx", "cmb_seq", "cmb_chan", "cmb_i", "cmb_q", "cmb_gain",
                                 "llr_valid", "llr_chan", "llr_first", "llr_last", "llr_mod", "llr_data", "ring_so",
                                 "mbist_done", "mbist_fail"};

  // clock and reset
  logic clk;
  logic rst_n;

  // register ring
  logic ring_clk;
  logic ring_rst_n;
  logic ring_si;
  logic ring_upd;
  wire  ring_so;

  // scan
  logic       scan_en;
  logic       test_mode;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  // memory test
  logic       mbist_start;
  wire        mbist_done;
  wire  [4:0] mbist_fail;

  // pair stream, cell beats
  logic        cin_valid;
  logic        cin_idx;
  logic [11:0] cin_seq;
  logic [3:0]  cin_chan;
  logic [11:0] cin_i;
  logic [11:0] cin_q;

  // pair stream, estimate beats
  logic        ein_valid;
  logic        ein_idx;
  logic [11:0] ein_seq;
  logic [11:0] ein_h1_i;
  logic [11:0] ein_h1_q;
  logic [11:0] ein_h2_i;
  logic [11:0] ein_h2_q;

  // combined cells
  wire        cmb_valid;
  wire        cmb_idx;
  wire [11:0] cmb_seq;
  wire [3:0]  cmb_chan;
  wire [13:0] cmb_i;
  wire [13:0] cmb_q;
  wire [11:0] cmb_gain;

  // return stream
  logic        ret_valid;
  logic        ret_first;
  logic        ret_eob;
  logic [3:0]  ret_chan;
  logic [13:0] ret_i;
  logic [13:0] ret_q;
  logic [11:0] ret_gain;

  // LLRs
  wire        llr_valid;
  wire [3:0]  llr_chan;
  wire        llr_first;
  wire        llr_last;
  wire [1:0]  llr_mod;
  wire [47:0] llr_data;

  // design under test
`ifdef PAIR_DEPTH_1024
  t2_comb_demap_pb1024 dut (.*);
`else
  t2_comb_demap dut (.*);
`endif

  // outputs in the order of the expected words
  wire [OUT_BITS-1:0] actual = {mbist_fail, mbist_done, ring_so,
                                llr_data, llr_mod, llr_last, llr_first, llr_chan, llr_valid,
                                cmb_gain, cmb_q, cmb_i, cmb_chan, cmb_seq, cmb_idx, cmb_valid};

  // run settings
  // The initial values hold before any process starts, also where a simulator fills variables at random.
  real   period_ns;
  real   high_ns;
  string run_name = "none";
  string test_name = "none";
  string test_names [MAX_TESTS];
  int    test_count = 0;
  int    length = 0;
  int    total_length = 0;
  int    cycle_offset = 0;
  int    error_count = 0;
  bit    stopped = 1'b0;

  // vectors, three words a line: inputs, expected outputs, care mask; the line of each cycle
  logic [WORD_BITS-1:0] vectors [MAX_LINES * WORDS_PER_LINE];
  int                   cycle_line [MAX_CYCLES];

  // SRAM events, one for each marked line: a stored-data flip, or an array fault put on or taken off
  int          fault_count = 0;
  int          fault_next = 0;
  int          fault_line [MAX_FAULTS];
  string       fault_memory [MAX_FAULTS];
  string       fault_kind [MAX_FAULTS];
  logic [ADDRESS_BITS-1:0] fault_address [MAX_FAULTS];
  logic [31:0] fault_flip [MAX_FAULTS];
  int          fault_bit [MAX_FAULTS];
  int          fault_value [MAX_FAULTS];

  // memory test: the bench's own view of a running test
  bit         mbist_running;
  int         mbist_start_cycle;
  logic       mbist_start_before;
  logic       mbist_done_before;
  logic [4:0] mbist_fail_before;
  int         mbist_tests;
  int         mbist_cycles_min;
  int         mbist_cycles_max;

  // pair stream: cycle of each sub-stream's accepted index-1 beat, per seq
  int cell_done [SEQ_COUNT];
  int estimate_done [SEQ_COUNT];
  bit index0_open;
  int index0_seq;
  int index0_cycle;

  // return stream: completing beats waiting for their LLRs, per channel
  int queue_cycle [CHANNELS][QUEUE_DEPTH];
  int queue_last_cell [CHANNELS][QUEUE_DEPTH];
  bit queue_last [CHANNELS][QUEUE_DEPTH];
  int queue_head [CHANNELS];
  int queue_count [CHANNELS];
  bit block_open [CHANNELS];
  int last_cell_cycle [CHANNELS];
  bit previous_cell;
  int previous_chan;
  int reset_high_lines;

  // figures, with the first and last cycles counted over all tests of the run
  int comb_beats;
  int comb_first_cycle;
  int comb_last_cycle;
  int comb_latency_min;
  int comb_latency_max;
  int comb_measured;
  int demap_beats;
  int demap_first_cycle;
  int demap_last_cycle;
  int demap_latency_min;
  int demap_latency_max;
  int demap_measured;
  int demap_last_latency_max;
  int demap_last_measured;
  int llr_range_checked;

  // print the figures and the verdict, then stop
  task automatic finish_run();
    if (stopped) begin
      return;
    end
    stopped = 1'b1;
    if (comb_measured > 0) begin
      $display("FIGURE comb_latency_min %0d", comb_latency_min);
      $display("FIGURE comb_latency_max %0d", comb_latency_max);
    end
    if (comb_beats > 0) begin
      $display("FIGURE comb_mcell_s %.3f", CLOCK_MHZ * comb_beats / (comb_last_cycle - comb_first_cycle + 1));
    end
    if (demap_measured > 0) begin
      $display("FIGURE demap_latency_min %0d", demap_latency_min);
      $display("FIGURE demap_latency_max %0d", demap_latency_max);
    end
    if (demap_last_measured > 0) begin
      $display("FIGURE demap_last_latency %0d", demap_last_latency_max);
    end
    if (demap_beats > 0) begin
      $display("FIGURE demap_msym_s %.3f", CLOCK_MHZ * demap_beats / (demap_last_cycle - demap_first_cycle + 1));
    end
    if (mbist_tests > 0) begin
      $display("FIGURE mbist_cycles_min %0d", mbist_cycles_min);
      $display("FIGURE mbist_cycles_max %0d", mbist_cycles_max);
    end
    $display("%s: %0d LLRs checked against [-31, 31]", run_name, llr_range_checked);
    $display("%s: %0d combined cells, %0d symbols, %0d memory tests, %0d errors", run_name, comb_beats, demap_beats,
             mbist_tests, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // check every LLR of a valid symbol against [-31, 31], whatever the vectors expect
  task automatic check_llr_range(input int cycle);
    if (llr_valid === 1'b1) begin
      for (int field = 0; field < LLR_FIELDS; field++) begin
        llr_range_checked++;
        if (llr_data[6 * field +: 6] === LLR_EXCLUDED) begin
          fail($sformatf("cycle %0d: LLR of -32 in llr_data[%0d:%0d] (bit %0d of the symbol), outside [-31, 31]",
                         cycle, 6 * field + 5, 6 * field, field));
        end
      end
    end
  endtask

  // report an error and stop at the limit
  task automatic fail(input string message);
    if (stopped) begin
      return;
    end
    $error("%s", message);
    error_count++;
    if (error_count >= MAX_ERRORS) begin
      $display("stopped after %0d errors", error_count);
      finish_run();
    end
  endtask

  // take one field out of an output word
  function automatic logic [63:0] field_of(input logic [OUT_BITS-1:0] word, input int index);
    logic [OUT_BITS-1:0] shifted;
    logic [63:0]         mask;
    shifted = word >> FIELD_LSB[index];
    mask = (64'd1 << FIELD_WIDTH[index]) - 64'd1;
    return shifted[63:0] & mask;
  endfunction

  // compare the outputs of one cycle where the care mask is set
  // An unknown output bit under the care mask gives an unknown difference, which also counts as a mismatch.
  task automatic compare_outputs(input int cycle, input logic [OUT_BITS-1:0] expected, input logic [OUT_BITS-1:0] care);
    logic [OUT_BITS-1:0] wrong;
    logic [63:0]         field_care;
    wrong = (actual ^ expected) & care;
    if (wrong !== '0) begin
      for (int index = 0; index < FIELDS; index++) begin
        if (field_of(wrong, index) !== 64'd0) begin
          field_care = field_of(care, index);
          if (field_care == (64'd1 << FIELD_WIDTH[index]) - 64'd1) begin
            fail($sformatf("cycle %0d: %s expected %0h, actual %0h", cycle, field_name[index],
                           field_of(expected, index), field_of(actual, index)));
          end else begin
            fail($sformatf("cycle %0d: %s expected %0h, actual %0h, compared bits %0h", cycle, field_name[index],
                           field_of(expected, index) & field_care, field_of(actual, index) & field_care, field_care));
          end
        end
      end
    end
  endtask

  // apply one line's inputs
  task automatic apply_inputs(input logic [WORD_BITS-1:0] word);
    {ret_gain, ret_q, ret_i, ret_chan, ret_eob, ret_first, ret_valid,
     ein_h2_q, ein_h2_i, ein_h1_q, ein_h1_i, ein_seq, ein_idx, ein_valid,
     cin_q, cin_i, cin_chan, cin_seq, cin_idx, cin_valid,
     scan_in, test_mode, scan_en, ring_upd, ring_si, ring_clk, ring_rst_n, rst_n} = word[165:0];
    mbist_start = word[167];
  endtask

  // forget everything in flight when the core reset asserts
  task automatic clear_tracking();
    for (int seq = 0; seq < SEQ_COUNT; seq++) begin
      cell_done[seq] = -1;
      estimate_done[seq] = -1;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      queue_head[channel] = 0;
      queue_count[channel] = 0;
      block_open[channel] = 1'b0;
      last_cell_cycle[channel] = -1;
    end
    index0_open = 1'b0;
    previous_cell = 1'b0;
  endtask

  // queue a completing beat of the return stream
  task automatic push_symbol(input int channel, input int cycle, input bit last, input int last_cell);
    int slot;
    if (queue_count[channel] == QUEUE_DEPTH) begin
      fail($sformatf("cycle %0d: channel %0d has %0d symbols in flight", cycle, channel, QUEUE_DEPTH));
      return;
    end
    slot = (queue_head[channel] + queue_count[channel]) % QUEUE_DEPTH;
    queue_cycle[channel][slot] = cycle;
    queue_last[channel][slot] = last;
    queue_last_cell[channel][slot] = last_cell;
    queue_count[channel]++;
  endtask

  // drop the oldest completing beat of a channel
  task automatic pop_symbol(input int channel);
    queue_head[channel] = (queue_head[channel] + 1) % QUEUE_DEPTH;
    queue_count[channel]--;
  endtask

  // measure the combined cells of one cycle
  task automatic measure_combiner(input int cycle);
    int seq;
    int completing;
    int latency;
    if (cmb_valid === 1'b1) begin
      if (comb_beats == 0) begin
        comb_first_cycle = cycle_offset + cycle;
      end
      comb_beats++;
      comb_last_cycle = cycle_offset + cycle;

      // index 0 opens the pair
      if (cmb_idx === 1'b0) begin
        index0_open = 1'b1;
        index0_seq = int'(cmb_seq);
        index0_cycle = cycle;
      end else if ($isunknown({cmb_idx, cmb_seq})) begin
        fail($sformatf("cycle %0d: combined cell with unknown cmb_idx or cmb_seq", cycle));
      end else begin

        // index 1 follows its index 0 in the next cycle
        seq = int'(cmb_seq);
        if (!index0_open || index0_seq != seq || index0_cycle != cycle - 1) begin
          fail($sformatf("cycle %0d: combined cell index 1 of seq %0d does not follow its index 0 in the previous cycle", cycle, seq));
        end
        index0_open = 1'b0;

        // latency from the later index-1 beat of the pair
        if (cell_done[seq] < 0 || estimate_done[seq] < 0) begin
          fail($sformatf("cycle %0d: combined pair seq %0d has no accepted index-1 %s beat", cycle, seq,
                 cell_done[seq] < 0 ? "cell" : "estimate"));
        end else begin
          completing = cell_done[seq] > estimate_done[seq] ? cell_done[seq] : estimate_done[seq];
          latency = cycle - completing;
          if (comb_measured == 0 || latency < comb_latency_min) begin
            comb_latency_min = latency;
          end
          if (comb_measured == 0 || latency > comb_latency_max) begin
            comb_latency_max = latency;
          end
          comb_measured++;
          if (latency != COMB_LATENCY) begin
            fail($sformatf("cycle %0d: combined pair seq %0d has latency %0d, expected %0d (completing beat in cycle %0d)",
                   cycle, seq, latency, COMB_LATENCY, completing));
          end
        end
      end
    end

    // an index 0 without its index 1
    if (index0_open && index0_cycle != cycle) begin
      fail($sformatf("cycle %0d: combined cell index 0 of seq %0d from cycle %0d has no index 1", cycle, index0_seq, index0_cycle));
      index0_open = 1'b0;
    end
  endtask

  // measure the LLRs of one cycle
  task automatic measure_demapper(input int cycle);
    int channel;
    int slot;
    int latency;
    if (llr_valid === 1'b1) begin
      if (demap_beats == 0) begin
        demap_first_cycle = cycle_offset + cycle;
      end
      demap_beats++;
      demap_last_cycle = cycle_offset + cycle;
      channel = $isunknown(llr_chan) ? CHANNELS : int'(llr_chan);
      if (channel >= CHANNELS || queue_count[channel] == 0) begin
        fail($sformatf("cycle %0d: LLRs on channel %0h with no completing beat", cycle, llr_chan));
      end else begin

        // latency from the completing beat
        slot = queue_head[channel];
        latency = cycle - queue_cycle[channel][slot];
        if (demap_measured == 0 || latency < demap_latency_min) begin
          demap_latency_min = latency;
        end
        if (demap_measured == 0 || latency > demap_latency_max) begin
          demap_latency_max = latency;
        end
        demap_measured++;
        if (latency != DEMAP_LATENCY) begin
          fail($sformatf("cycle %0d: LLRs of channel %0d have latency %0d, expected %0d (completing beat in cycle %0d)",
                 cycle, channel, latency, DEMAP_LATENCY, queue_cycle[channel][slot]));
        end

        // the last symbol of a block
        if (llr_last !== queue_last[channel][slot]) begin
          fail($sformatf("cycle %0d: llr_last is %b on channel %0d, but the completing beat in cycle %0d %s an end-of-block beat",
                 cycle, llr_last, channel, queue_cycle[channel][slot], queue_last[channel][slot] ? "was" : "was not"));
        end else if (queue_last[channel][slot] && queue_last_cell[channel][slot] < 0) begin
          $display("cycle %0d: channel %0d's end-of-block beat did not follow its last cell, so the block's last latency is not measured",
                   cycle, channel);
        end else if (queue_last[channel][slot]) begin
          latency = cycle - queue_last_cell[channel][slot];
          if (demap_last_measured == 0 || latency > demap_last_latency_max) begin
            demap_last_latency_max = latency;
          end
          demap_last_measured++;
          if (latency != DEMAP_LAST_LATENCY) begin
            fail($sformatf("cycle %0d: last LLRs of channel %0d have latency %0d from the last cell, expected %0d (last cell in cycle %0d)",
                   cycle, channel, latency, DEMAP_LAST_LATENCY, queue_last_cell[channel][slot]));
          end
        end
        pop_symbol(channel);
      end
    end

    // completing beats whose LLRs are overdue
    for (int index = 0; index < CHANNELS; index++) begin
      while (queue_count[index] > 0 && queue_cycle[index][queue_head[index]] + DEMAP_LATENCY <= cycle) begin
        fail($sformatf("cycle %0d: no LLRs on channel %0d for the completing beat in cycle %0d", cycle, index,
               queue_cycle[index][queue_head[index]]));
        pop_symbol(index);
      end
    end
  endtask

  // measure the memory test from the outputs of one cycle
  // A rise of mbist_start is taken when no test runs and the core accepts inputs; the test's length runs
  // from the edge that captures it, at the end of its line, to the edge that raises mbist_done.
  task automatic measure_memory_test(input int cycle);
    int cycles;
    if (mbist_running && mbist_done === 1'b1 && mbist_done_before !== 1'b1) begin
      cycles = cycle - mbist_start_cycle - 1;
      if (mbist_tests == 0 || cycles < mbist_cycles_min) begin
        mbist_cycles_min = cycles;
      end
      if (mbist_tests == 0 || cycles > mbist_cycles_max) begin
        mbist_cycles_max = cycles;
      end
      mbist_tests++;
      mbist_running = 1'b0;
      $display("%s: memory test from cycle %0d done after %0d cycles, mbist_fail %b", test_name,
               mbist_start_cycle, cycles, mbist_fail);
      if (cycles != MBIST_CYCLES) begin
        fail($sformatf("cycle %0d: the memory test from cycle %0d took %0d cycles, expected %0d", cycle,
                       mbist_start_cycle, cycles, MBIST_CYCLES));
      end
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (mbist_running && mbist_fail[macro] === 1'b1 && mbist_fail_before[macro] !== 1'b1) begin
        $display("%s: mbist_fail[%0d] rose in cycle %0d, %0d cycles after the start's edge", test_name, macro, cycle,
                 cycle - mbist_start_cycle - 1);
      end
    end
    mbist_done_before = mbist_done;
    mbist_fail_before = mbist_fail;
  endtask

  // follow the start input and the core reset for the memory test
  task automatic track_memory_test(input int cycle, input bit accepted);
    if (rst_n !== 1'b1) begin
      mbist_running = 1'b0;
    end else if (accepted && !mbist_running && mbist_start === 1'b1 && mbist_start_before === 1'b0) begin
      mbist_running = 1'b1;
      mbist_start_cycle = cycle;
    end
    mbist_start_before = mbist_start;
  endtask

  // record the beats that the design accepts in this cycle
  // A beat is accepted once rst_n has been high on this line and the two lines before it. From a memory
  // test's start to the next rst_n the vectors leave the streams uncompared, and their beats are not
  // followed either.
  task automatic track_inputs(input int cycle, input bit streams_compared);
    int  channel;
    bit  accepted;
    bit  well_formed;
    if (rst_n !== 1'b1) begin
      if (reset_high_lines > 0) begin
        clear_tracking();
      end
      reset_high_lines = 0;
    end else begin
      reset_high_lines++;
    end
    track_memory_test(cycle, reset_high_lines >= RELEASE_LINES);
    accepted = reset_high_lines >= RELEASE_LINES && streams_compared;
    channel = int'(ret_chan);

    // index-1 beats of the pair stream
    if (accepted && cin_valid && cin_idx) begin
      cell_done[cin_seq] = cycle;
    end
    if (accepted && ein_valid && ein_idx) begin
      estimate_done[ein_seq] = cycle;
    end

    // cells of the return stream
    if (accepted && ret_valid && channel < CHANNELS) begin
      if (ret_first) begin
        block_open[channel] = 1'b1;
      end else if (block_open[channel]) begin
        push_symbol(channel, cycle, 1'b0, -1);
      end
      if (block_open[channel]) begin
        last_cell_cycle[channel] = cycle;
      end
    end

    // end-of-block beats
    if (accepted && ret_eob && !ret_valid && channel < CHANNELS && block_open[channel]) begin
      well_formed = previous_cell && previous_chan == channel;
      push_symbol(channel, cycle, 1'b1, well_formed ? last_cell_cycle[channel] : -1);
      block_open[channel] = 1'b0;
    end

    // remember a cell for the next cycle's end-of-block beat
    previous_cell = accepted && ret_valid && channel < CHANNELS;
    previous_chan = channel;
  endtask

  // generate the core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // stop a run that hangs
  initial begin
    wait (total_length > 0);
    #((total_length + WATCHDOG_MARGIN) * period_ns);
    fail($sformatf("watchdog: the run did not end within %0d cycles", total_length + WATCHDOG_MARGIN));
    finish_run();
  end

  // split +test=NAME[,NAME...] into the tests that the run plays in turn
  task automatic read_test_names();
    string names;
    int    first;
    if (!$value$plusargs("test=%s", names)) begin
      fail("no +test=NAME given");
      return;
    end
    run_name = names;
    test_name = names;
    first = 0;
    for (int position = 0; position <= names.len(); position++) begin
      if (position == names.len() || names[position] == ",") begin
        if (test_count == MAX_TESTS || position == first) begin
          fail($sformatf("+test=%s: give 1 to %0d names, separated by commas", names, MAX_TESTS));
          return;
        end
        test_names[test_count] = names.substr(first, position - 1);
        test_count++;
        first = position + 1;
      end
    end
  endtask

  // read the number of cycles of one test
  task automatic read_length(input string name, output int cycles);
    int    file;
    int    fields;
    string length_path;
    length_path = {"tests/cases/", name, ".len"};
    cycles = 0;
    file = $fopen(length_path, "r");
    if (file == 0) begin
      fail({"cannot open ", length_path});
      return;
    end
    fields = $fscanf(file, "%d", cycles);
    $fclose(file);
    if (fields != 1 || cycles <= 0 || cycles > MAX_CYCLES) begin
      fail($sformatf("%s gives %0d cycles; the bench takes 1 to %0d", length_path, cycles, MAX_CYCLES));
      cycles = 0;
    end
  endtask

  // load one test's vectors
  // A line holds the three words of one cycle, or 'repeat N P', which plays the P cycles before it N more
  // times. The cycles must add up to the number in NAME.len.
  task automatic load_vectors(input string name);
    int    file;
    int    lines;
    int    cycles;
    int    number;
    int    periods;
    int    period;
    string text;
    string vector_path;
    logic [WORD_BITS-1:0] inputs;
    logic [WORD_BITS-1:0] expected;
    logic [WORD_BITS-1:0] care;
    test_name = name;
    read_length(name, length);
    if (length == 0) begin
      return;
    end
    vector_path = {"tests/cases/", name, ".vec"};
    file = $fopen(vector_path, "r");
    if (file == 0) begin
      fail({"cannot open ", vector_path});
      return;
    end
    lines = 0;
    cycles = 0;
    number = 0;
    while ($fgets(text, file) != 0 && error_count == 0) begin
      number++;
      if ($sscanf(text, "repeat %d %d", periods, period) == 2) begin
        if (period <= 0 || period > cycles || periods <= 0 || cycles + periods * period > length) begin
          fail($sformatf("%s line %0d: cannot repeat %0d cycles %0d times after %0d of %0d cycles", vector_path,
                         number, period, periods, cycles, length));
        end else begin
          for (int count = 0; count < periods * period; count++) begin
            cycle_line[cycles] = cycle_line[cycles - period];
            cycles++;
          end
        end
      end else if ($sscanf(text, "%h %h %h", inputs, expected, care) == 3) begin
        if (lines == MAX_LINES || cycles == length) begin
          fail($sformatf("%s holds more than %0d cycles or %0d lines", vector_path, length, MAX_LINES));
        end else begin
          vectors[lines * WORDS_PER_LINE] = inputs;
          vectors[lines * WORDS_PER_LINE + 1] = expected;
          vectors[lines * WORDS_PER_LINE + 2] = care;
          cycle_line[cycles] = lines;
          lines++;
          cycles++;
        end
      end else begin
        fail($sformatf("%s line %0d cannot be read", vector_path, number));
      end
    end
    $fclose(file);
    if (error_count == 0 && cycles != length) begin
      fail($sformatf("%s holds %0d cycles, and %s.len gives %0d", vector_path, cycles, name, length));
    end
  endtask

  // read the SRAM events of the test, if it has any
  // Each line of NAME.evt gives the line that marks the event and the SRAM instance, then the address
  // and the bits of a stored-data flip, or off, or an array fault's kind, word address, bit and value.
  task automatic load_faults(input string name);
    int    file;
    int    fields;
    bit    readable;
    string text;
    string kind;
    string fault_path;
    fault_count = 0;
    fault_next = 0;
    fault_path = {"tests/cases/", name, ".evt"};
    file = $fopen(fault_path, "r");
    if (file == 0) begin
      return;
    end
    while ($fgets(text, file) != 0) begin
      if (fault_count == MAX_FAULTS) begin
        fail($sformatf("%s holds more than %0d faults", fault_path, MAX_FAULTS));
        break;
      end
      fields = $sscanf(text, "%d %s %s", fault_line[fault_count], fault_memory[fault_count], kind);
      fault_flip[fault_count] = '0;
      fault_bit[fault_count] = 0;
      fault_value[fault_count] = 0;
      if (fields == 3 && sram_fault_pkg::array_fault_kind(kind)) begin
        fault_kind[fault_count] = kind;
        fields = $sscanf(text, "%d %s %s %h %d %d", fault_line[fault_count], fault_memory[fault_count], kind,
                         fault_address[fault_count], fault_bit[fault_count], fault_value[fault_count]);
        readable = fields == 6 && fault_bit[fault_count] >= 0 && fault_bit[fault_count] < 32 &&
                   fault_value[fault_count] >= 0 && fault_value[fault_count] <= 1;
      end else if (fields == 3 && kind == "off") begin
        fault_kind[fault_count] = kind;
        fault_address[fault_count] = '0;
        readable = 1'b1;
      end else begin
        fault_kind[fault_count] = "flip";
        fields = $sscanf(text, "%d %s %h %h", fault_line[fault_count], fault_memory[fault_count],
                         fault_address[fault_count], fault_flip[fault_count]);
        readable = fields == 4;
      end
      if (readable) begin
        fault_count++;
      end else begin
        fail($sformatf("%s: fault %0d cannot be read", fault_path, fault_count));
        break;
      end
    end
    $fclose(file);
    $display("%s: %0d SRAM events", name, fault_count);
  endtask

  // ask the SRAM models for the next event
  task automatic inject_fault(input int cycle);
    if (fault_next >= fault_count || fault_line[fault_next] != cycle) begin
      fail($sformatf("cycle %0d: the line marks a fault that the fault list does not give", cycle));
      return;
    end
    sram_fault_pkg::memory = fault_memory[fault_next];
    sram_fault_pkg::kind = fault_kind[fault_next];
    sram_fault_pkg::address = fault_address[fault_next];
    sram_fault_pkg::flip = fault_flip[fault_next];
    sram_fault_pkg::bit_number = fault_bit[fault_next];
    sram_fault_pkg::value = fault_value[fault_next][0];
    sram_fault_pkg::requested++;
    fault_next++;
  endtask

  // check that exactly one SRAM model took each fault
  task automatic check_faults(input int cycle);
    if (sram_fault_pkg::applied != sram_fault_pkg::requested) begin
      fail($sformatf("cycle %0d: %0d SRAM models took the %0d faults asked for", cycle, sram_fault_pkg::applied,
                     sram_fault_pkg::requested));
      sram_fault_pkg::applied = sram_fault_pkg::requested;
    end
  endtask

  // check that an asserted rst_n clears both valids before the next clock edge
  // The reset acts asynchronously, so a valid output register must fall within the half cycle after rst_n.
  task automatic check_reset_assertion(input int cycle, input logic reset_before);
    if (reset_before === 1'b1 && rst_n === 1'b0) begin
      #1;
      if (cmb_valid !== 1'b0 || llr_valid !== 1'b0) begin
        fail($sformatf("cycle %0d: valids %b %b still high 1 ns after rst_n fell", cycle, cmb_valid, llr_valid));
      end
    end
  endtask

  // compare, measure, then apply each line at the falling edge
  task automatic play_vectors();
    int progress_step;
    int line;
    bit streams_compared;
    logic [WORD_BITS-1:0] expected;
    logic [WORD_BITS-1:0] care;
    logic reset_before;
    $display("%s: %0d cycles at %.3f ns", test_name, length, period_ns);
    progress_step = length / 10 > 1000 ? length / 10 : 1000;
    for (int cycle = 0; cycle < length && !stopped; cycle++) begin
      @(negedge clk);
      check_faults(cycle);
      line = cycle_line[cycle];
      expected = vectors[line * WORDS_PER_LINE + 1];
      care = vectors[line * WORDS_PER_LINE + 2];
      compare_outputs(cycle, expected[OUT_BITS-1:0], care[OUT_BITS-1:0]);
      check_llr_range(cycle);
      streams_compared = care[CMB_VALID_BIT] || care[LLR_VALID_BIT];
      if (streams_compared) begin
        measure_combiner(cycle);
        measure_demapper(cycle);
      end
      measure_memory_test(cycle);
      reset_before = rst_n;
      apply_inputs(vectors[line * WORDS_PER_LINE]);
      if (vectors[line * WORDS_PER_LINE][FAULT_BIT]) begin
        inject_fault(cycle);
      end
      check_reset_assertion(cycle, reset_before);
      track_inputs(cycle, streams_compared);
      if (cycle > 0 && cycle % progress_step == 0) begin
        $display("%s: cycle %0d of %0d, %0d errors", test_name, cycle, length, error_count);
      end
    end
  endtask

  // run the tests in turn, with both resets asserted from the start
  // Each test's vectors begin with both resets, and their first line compares nothing.
  initial begin
    apply_inputs('0);
    comb_beats = 0;
    comb_measured = 0;
    demap_beats = 0;
    demap_measured = 0;
    demap_last_measured = 0;
    reset_high_lines = 0;
    mbist_running = 1'b0;
    mbist_start_before = 1'b0;
    mbist_done_before = 1'b0;
    mbist_fail_before = '0;
    mbist_tests = 0;
    llr_range_checked = 0;
    clear_tracking();
    read_test_names();
    $display("%s: pair buffer of %0d pairs", run_name, PAIR_DEPTH);
    for (int test = 0; test < test_count && error_count == 0; test++) begin
      read_length(test_names[test], length);
      total_length += length;
    end
    for (int test = 0; test < test_count && error_count == 0 && !stopped; test++) begin
      load_vectors(test_names[test]);
      load_faults(test_names[test]);
      if (error_count == 0) begin
        play_vectors();
      end
      cycle_offset += length;
      if (!stopped && fault_next != fault_count) begin
        fail($sformatf("%0d of %0d stored-data faults have no marked line", fault_count - fault_next, fault_count));
      end
    end
    finish_run();
  end

endmodule
