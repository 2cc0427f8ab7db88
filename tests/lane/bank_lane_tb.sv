// Saturation, first-read and neighbour test of one bank lane
module bank_lane_tb;

  // cells a word: 32 on the 128-bit bank, 64 on the 256-bit bank
  parameter int CELLS = 32;
  parameter logic GROUP = 1'b1;

  localparam int WIDTH = 4 * CELLS;
  localparam int RANDOM_OPERATIONS = 2000;
  localparam int REPORT_LIMIT = 10;

  logic             clk = 1'b0;
  logic             reset_n = 1'b0;
  logic             beat_valid = 1'b0;
  logic             beat_group = 1'b0;
  logic             beat_first = 1'b0;
  logic [7:0]       beat_address = 8'd0;
  logic [CELLS-1:0] beat_sense = '0;
  logic             map_valid = 1'b0;
  logic             map_group = 1'b0;
  logic [7:0]       map_address = 8'd0;
  logic [WIDTH-1:0] read_data;

  int errors = 0;
  int checks = 0;
  int seed = 1;

  always #1 clk = ~clk;

  bank_lane #(
    .GROUP(GROUP)
  ) u_lane (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (1'b0),
    .beat_valid  (beat_valid),
    .beat_group  (beat_group),
    .beat_first  (beat_first),
    .beat_address(beat_address),
    .beat_sense  (beat_sense),
    .map_valid   (map_valid),
    .map_group   (map_group),
    .map_address (map_address),
    .read_data   (read_data)
  );

  // expected counts of the words written so far
  logic [3:0] expected [256][CELLS];
  bit         known [256];

  // cases reached, each of which must be seen at least once
  int saturated = 0;
  int reached_fifteen = 0;
  int from_zero = 0;
  int first_over_counts = 0;
  int other_group = 0;

  function automatic logic [WIDTH-1:0] expected_word(input logic [7:0] address);
    logic [WIDTH-1:0] word;
    for (int k = 0; k < CELLS; k++) word[4*k +: 4] = expected[address][k];
    return word;
  endfunction

  function automatic logic [CELLS-1:0] random_sense();
    logic [CELLS-1:0] sense;
    for (int k = 0; k < CELLS; k++) sense[k] = $urandom_range(1);
    return sense;
  endfunction

  // Inputs that the lane must ignore carry random values, so that a lane that
  // takes sense bits or an address outside its command cycle is caught.
  task automatic idle_inputs();
    beat_valid = 1'b0;
    map_valid = 1'b0;
    beat_group = $urandom_range(1);
    beat_first = $urandom_range(1);
    beat_address = 8'($urandom);
    beat_sense = random_sense();
    map_group = $urandom_range(1);
    map_address = 8'($urandom);
  endtask

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // one beat, followed by the gap that the scheduler leaves before the
  // group's next access: one cycle after a read-modify-write, none after a
  // first read
  task automatic send_beat(input logic group, input logic first, input logic [7:0] address,
                           input logic [CELLS-1:0] sense);
    beat_valid = 1'b1;
    beat_group = group;
    beat_first = first;
    beat_address = address;
    beat_sense = sense;
    map_valid = 1'b0;
    step();
    idle_inputs();
    if (group != GROUP) begin
      other_group++;
      return;
    end
    if (!first && !known[address]) begin
      $display("ERROR: test sends a read-modify-write to unwritten address 0x%02h", address);
      errors++;
    end
    for (int k = 0; k < CELLS; k++) begin
      if (first) begin
        if (known[address] && expected[address][k] > 4'd1) first_over_counts++;
        expected[address][k] = {3'b000, sense[k]};
      end else if (sense[k]) begin
        if (expected[address][k] == 4'd15) saturated++;
        if (expected[address][k] == 4'd14) reached_fifteen++;
        if (expected[address][k] == 4'd0) from_zero++;
        if (expected[address][k] != 4'd15) expected[address][k]++;
      end
    end
    known[address] = 1'b1;
    if (!first) step();
  endtask

  // A column read of the word, which the lane leaves on read_data in the
  // cycle after its command cycle.
  task automatic check_word(input logic [7:0] address, input string what);
    logic [WIDTH-1:0] word;
    map_valid = 1'b1;
    map_group = GROUP;
    map_address = address;
    beat_valid = 1'b0;
    step();
    idle_inputs();
    step();
    word = expected_word(address);
    checks++;
    if (read_data !== word) begin
      errors++;
      if (errors > REPORT_LIMIT) return;
      $display("ERROR: %s: address 0x%02h reads %h, expected %h", what, address, read_data, word);
      for (int k = 0; k < CELLS; k++)
        if (read_data[4*k +: 4] !== expected[address][k])
          $display("ERROR:   cell %0d reads %h, expected %h", k, read_data[4*k +: 4], expected[address][k]);
    end
  endtask

  // Builds the given counts with a first read and 14 read-modify-writes at
  // the shortest spacing; cell k receives a sense bit in beat j while its
  // count is below target.
  task automatic build_counts(input logic [7:0] address, input logic [3:0] target [CELLS], input bit check_each);
    logic [CELLS-1:0] sense;
    for (int j = 0; j < 15; j++) begin
      for (int k = 0; k < CELLS; k++) sense[k] = target[k] > j;
      send_beat(GROUP, j == 0, address, sense);
      if (check_each) check_word(address, $sformatf("building 0x%02h, beat %0d", address, j));
    end
  endtask

  task automatic random_operations(input int count);
    logic [7:0] addresses [4] = '{8'h00, 8'h01, 8'h7f, 8'hff};
    logic [7:0] address;
    logic [CELLS-1:0] sense;
    int choice;
    for (int i = 0; i < count; i++) begin
      address = addresses[$urandom_range(3)];
      choice = $urandom_range(99);
      // mostly ones, so that counts reach 15 often
      sense = random_sense() | random_sense() | random_sense();
      if (choice < 5 || !known[address]) send_beat(GROUP, 1'b1, address, random_sense());
      else if (choice < 10) send_beat(!GROUP, $urandom_range(1), address, '1);
      else if (choice < 75) send_beat(GROUP, 1'b0, address, sense);
      else check_word(address, $sformatf("random operation %0d", i));
    end
    foreach (addresses[i]) check_word(addresses[i], "after the random operations");
  endtask

  logic [3:0] target [CELLS];
  logic [3:0] fifteen [CELLS];
  logic [CELLS-1:0] last_sense;
  logic [CELLS-1:0] pattern;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin end
    void'($urandom(seed));
    if ($bits(u_lane.read_data) != WIDTH || $bits(u_lane.beat_sense) != CELLS) begin
      $display("FAIL bank-lane: the lane has %0d read bits and %0d sense bits, the test expects %0d and %0d",
               $bits(u_lane.read_data), $bits(u_lane.beat_sense), WIDTH, CELLS);
      $finish;
    end

    idle_inputs();
    repeat (4) step();
    reset_n = 1'b1;
    step();

    // neighbour words, checked again at the end
    send_beat(GROUP, 1'b1, 8'h40, {(CELLS / 2){2'b10}});
    send_beat(GROUP, 1'b1, 8'h42, {(CELLS / 2){2'b01}});
    send_beat(GROUP, 1'b1, 8'h90, '1);
    send_beat(GROUP, 1'b1, 8'h92, '0);

    // Mixed word at 0x41, checked after every beat. Cell k cycles through
    // 15 with a sense bit, 15 without, 14 with and without, 0 with and
    // without, a middle count with a sense bit, and 15 again, so every
    // saturating cell has neighbours of other counts.
    for (int k = 0; k < CELLS; k++) begin
      case (k % 8)
        0, 1, 7: target[k] = 4'd15;
        2, 3: target[k] = 4'd14;
        4, 5: target[k] = 4'd0;
        default: target[k] = 4'($urandom_range(1, 13));
      endcase
      last_sense[k] = !(k % 8 inside {1, 3, 5});
    end
    build_counts(8'h41, target, 1'b1);
    send_beat(GROUP, 1'b0, 8'h41, last_sense);
    check_word(8'h41, "15 + 1, 14 + 1 and 0 + 1 in one word");
    send_beat(GROUP, 1'b0, 8'h41, last_sense);
    send_beat(GROUP, 1'b0, 8'h41, '1);
    check_word(8'h41, "back-to-back read-modify-writes at 15");

    // every cell at 15, built back to back, then one with every sense bit and one without
    foreach (fifteen[k]) fifteen[k] = 4'd15;
    build_counts(8'h91, fifteen, 1'b0);
    check_word(8'h91, "every cell built to 15");
    send_beat(GROUP, 1'b0, 8'h91, '1);
    check_word(8'h91, "every cell at 15 plus one");
    send_beat(GROUP, 1'b0, 8'h91, '0);
    check_word(8'h91, "every cell at 15 plus nothing");

    // beats and first reads of the other group leave the lane alone
    send_beat(!GROUP, 1'b1, 8'h91, '0);
    send_beat(!GROUP, 1'b0, 8'h41, '1);
    check_word(8'h91, "first read of the other group");
    check_word(8'h41, "read-modify-write of the other group");

    // A first read writes its sense bits as counts without reading, so the
    // 15s go, and a read-modify-write straight after it adds to them.
    pattern = random_sense();
    send_beat(GROUP, 1'b1, 8'h91, pattern);
    send_beat(GROUP, 1'b0, 8'h91, '1);
    check_word(8'h91, "first read over 15s, then plus one");
    send_beat(GROUP, 1'b1, 8'h41, '0);
    check_word(8'h41, "first read of zeros over counts");
    send_beat(GROUP, 1'b0, 8'h41, pattern);
    check_word(8'h41, "0 + 1 after a first read of zeros");

    // neighbours untouched
    check_word(8'h40, "neighbour below 0x41");
    check_word(8'h42, "neighbour above 0x41");
    check_word(8'h90, "neighbour below 0x91");
    check_word(8'h92, "neighbour above 0x91");

    random_operations(RANDOM_OPERATIONS);

    if (saturated == 0 || reached_fifteen == 0 || from_zero == 0 || first_over_counts == 0 || other_group == 0) begin
      $display("ERROR: cases not reached: 15 + 1 %0d, 14 + 1 %0d, 0 + 1 %0d, first read over counts %0d, other group %0d",
               saturated, reached_fifteen, from_zero, first_over_counts, other_group);
      errors++;
    end
    $display("bank lane of %0d cells, seed %0d: %0d word checks, %0d cell increments at 15, %0d from 14, %0d from 0",
             CELLS, seed, checks, saturated, reached_fifteen, from_zero);
    if (errors == 0) $display("PASS bank-lane: %0d cells, %0d word checks", CELLS, checks);
    else $display("FAIL bank-lane: %0d errors", errors);
    $finish;
  end

endmodule
