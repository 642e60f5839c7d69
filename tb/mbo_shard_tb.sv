`timescale 1ns/1ps

// Long sweeps and purges of one shard from every reorder buffer start place
module mbo_shard_tb #(
  parameter int WALK_ENGINES = 7
);
  import mbo_pkg::*;
  import mbo_ref_pkg::*;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic [255:0] cmd_data = '0;
  wire          cmd_credit;
  wire          ret_valid;
  wire  [639:0] ret_data;
  logic         ret_credit = 1'b0;
  wire          bist_done;
  wire  [13:0]  bist_fail;
  wire  [3:0]   scan_out;

  mbo_shard #(.WALK_ENGINES(WALK_ENGINES)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_data   (cmd_data),
    .cmd_credit (cmd_credit),
    .ret_valid  (ret_valid),
    .ret_data   (ret_data),
    .ret_credit (ret_credit),
    .bist_start (1'b0),
    .bist_algo  (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  localparam int INSTRUMENT = 1;
  localparam int LADDER = 64;
  localparam int FIRST_LEVEL = 300;
  localparam longint BASE_PRICE = 70000;
  localparam int TICK_LOG2 = 2;
  localparam bit FEED = 1'b1;
  localparam int STALL_CYCLES = 4000;
  localparam int CASE_ERRORS = 6;

  initial forever begin
    #0.417 clk = 1'b1;
    #0.416 clk = 1'b0;
  end

  // run state
  mbo_ref model;
  entry_t entry;
  longint cycle = 0;
  longint last_beat = 0;
  int errors = 0;
  int case_errors = 0;
  string case_name = "";
  int extra_deletes = 0;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  bit id_used [logic [OID_W-1:0]];

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic logic [OID_W-1:0] fresh_id();
    logic [OID_W-1:0] order_id;
    do order_id = OID_W'(next_random());
    while (order_id == '0 || id_used.exists(order_id));
    id_used[order_id] = 1'b1;
    return order_id;
  endfunction

  function automatic string describe(message_t message);
    return $sformatf("kind %0d side %0d cause %0d order_id %h price %0d quantity %0d change %0d prio %0d level_orders %0d level_quantity %0d seq %0d",
                     message.kind, message.side, message.cause, message.order_id, message.price, message.quantity,
                     message.change_quantity, message.prio, message.level_orders, message.level_quantity,
                     message.seq_num);
  endfunction

  function automatic void fail(string text);
    errors++;
    case_errors++;
    if (case_errors <= CASE_ERRORS) $display("ERROR %s, %0d engines, cycle %0d: %s", case_name, WALK_ENGINES, cycle, text);
  endfunction

  function automatic int level_of(logic [PRICE_W-1:0] price);
    return model.price_level(entry, price);
  endfunction

  // Expected return slots in event order. An event without a message
  // returns one empty slot marked last.
  typedef struct {
    longint seq;
    bit valid;
    bit last;
    logic [2:0] status;
    message_t message;
    int position;
    int count;
  } slot_t;

  slot_t expected [$];

  // deletes of the sweep under check
  longint sweep_seq = -1;
  int sweep_expected [logic [OID_W-1:0]];
  int sweep_level [logic [OID_W-1:0]];
  int sweep_seen [logic [OID_W-1:0]];
  int sweep_count = 0;
  int sweep_last_level = -1;

  // Commands go out as the top's dispatch sends them, at most one a cycle and
  // only while a credit is held. The data register loads only on a send, and
  // a credit returned on cmd_credit counts a cycle later.
  logic [255:0] pending [$];
  int credit = CMD_QUEUE;
  bit credit_return = 1'b0;

  always @(posedge clk) begin
    bit send;
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      credit = CMD_QUEUE;
      credit_return = 1'b0;
    end else begin
      send = pending.size() != 0 && credit != 0;
      credit = credit - int'(send) + int'(credit_return);
      credit_return = cmd_credit;
      if (cmd_credit !== 1'b0 && cmd_credit !== 1'b1) fail("cmd_credit unknown");
      if (credit > CMD_QUEUE) fail($sformatf("command credits rose to %0d", credit));
      cmd_valid <= send;
      if (send) cmd_data <= pending.pop_front();
    end
  end

  // Return beats are taken as the top's sequencer takes them, through an
  // input register into a queue of four, one slot a cycle. A popped beat
  // gives its credit back through a register.
  bit input_valid = 1'b0;
  return_t input_beat;
  return_t held [$];
  bit second = 1'b0;

  always @(posedge clk) begin
    return_t head;
    bit pop;
    if (!rst_n) begin
      input_valid = 1'b0;
      held.delete();
      second = 1'b0;
      ret_credit <= 1'b0;
    end else begin
      pop = 1'b0;
      if (held.size() != 0 || input_valid) begin
        head = (held.size() != 0) ? held[0] : input_beat;
        if (!second && head.header.slot0.valid && head.header.slot1.valid) begin
          second = 1'b1;
        end else begin
          second = 1'b0;
          pop = 1'b1;
        end
      end
      if (input_valid) held.push_back(input_beat);
      if (pop) void'(held.pop_front());
      if (held.size() > RET_QUEUE) fail($sformatf("%0d return beats held, more than the %0d credits", held.size(), RET_QUEUE));
      ret_credit <= pop;
      input_valid = ret_valid;
      input_beat = return_t'(ret_data);
      if (ret_valid === 1'b1) check_beat(return_t'(ret_data));
      else if (ret_valid !== 1'b0) fail("ret_valid unknown");
    end
  end

  always @(posedge clk) cycle++;

  // return beat checks
  function automatic void check_slot(header_t header, int index, message_t message);
    slot_t item;
    slot_flags_t flags;
    flags = (index == 0) ? header.slot0 : header.slot1;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected return slot %0d, seq %0d valid %0b: %s", index, header.seq_num, flags.valid,
                     describe(message)));
      return;
    end
    item = expected.pop_front();
    if (header.seq_num !== SEQ_W'(item.seq) || header.instrument !== INSTR_W'(INSTRUMENT))
      fail($sformatf("slot %0d of seq %0d and instrument %0d, expected seq %0d", index, header.seq_num,
                     header.instrument, item.seq));
    if (flags.valid !== item.valid || flags.last !== item.last)
      fail($sformatf("seq %0d slot %0d valid %0b last %0b, expected valid %0b last %0b (delta %0d of %0d)",
                     item.seq, index, flags.valid, flags.last, item.valid, item.last, item.position, item.count));
    if (item.last && header.status !== item.status)
      fail($sformatf("seq %0d status %0d, expected %0d", item.seq, header.status, item.status));
    if (item.valid && flags.valid === 1'b1) begin
      if (flags.feed !== FEED) fail($sformatf("seq %0d delta %0d on feed %0b", item.seq, item.position, flags.feed));
      if (message !== item.message)
        fail($sformatf("delta %0d of %0d differs\n  expected %s\n  seen     %s", item.position, item.count,
                       describe(item.message), describe(message)));
    end
    if (flags.valid === 1'b1 && sweep_seq >= 0 && header.seq_num == SEQ_W'(sweep_seq)) sweep_delta(message);
  endfunction

  function automatic void check_beat(return_t beat);
    last_beat = cycle;
    check_slot(beat.header, 0, beat.delta0);
    if (beat.header.slot1.valid === 1'b1) begin
      if (beat.header.slot0.valid !== 1'b1 || beat.header.slot0.last === 1'b1)
        fail($sformatf("seq %0d slot 1 valid after slot 0 valid %0b last %0b", beat.header.seq_num,
                       beat.header.slot0.valid, beat.header.slot0.last));
      else check_slot(beat.header, 1, beat.delta1);
    end
  endfunction

  function automatic void sweep_delta(message_t message);
    int level;
    sweep_count++;
    level = level_of(message.price);
    if (message.kind != MSG_DELETE) fail($sformatf("sweep delta %0d is not a delete: %s", sweep_count, describe(message)));
    if (!sweep_expected.exists(message.order_id))
      fail($sformatf("sweep delta %0d deletes order %h, which did not rest", sweep_count, message.order_id));
    else if (sweep_seen.exists(message.order_id))
      fail($sformatf("sweep delta %0d repeats delta %0d: order %h of level %0d deleted twice", sweep_count,
                     sweep_seen[message.order_id], message.order_id, sweep_level[message.order_id]));
    else
      sweep_seen[message.order_id] = sweep_count;
    if (level < sweep_last_level)
      fail($sformatf("sweep delta %0d at level %0d follows level %0d", sweep_count, level, sweep_last_level));
    sweep_last_level = level;
  endfunction

  // The sweep must delete each resting order exactly once, in level order.
  task automatic check_sweep();
    if (sweep_count != sweep_expected.size() + extra_deletes)
      fail($sformatf("sweep gave %0d deletes, expected %0d", sweep_count, sweep_expected.size() + extra_deletes));
    if (sweep_seen.size() != sweep_expected.size() + extra_deletes)
      fail($sformatf("sweep deleted %0d distinct orders, expected %0d", sweep_seen.size(),
                     sweep_expected.size() + extra_deletes));
    foreach (sweep_expected[order_id]) begin
      if (!sweep_seen.exists(order_id))
        fail($sformatf("order %h of level %0d (delta %0d expected) was never deleted", order_id,
                       sweep_level[order_id], sweep_expected[order_id]));
    end
    sweep_seq = -1;
  endtask

  // Stimulus. Each event goes through the reference model, and the command
  // is built as the top's parser builds it from the directory entry that
  // the event met.
  function automatic command_t command_of(event_t beat, entry_t current, longint seq);
    command_t command;
    int level;
    command = '0;
    command.kind = (beat.kind == EV_CONFIG) ? CMD_PURGE : beat.kind;
    command.seq_num = SEQ_W'(seq);
    command.instrument = beat.instrument;
    command.side = beat.side;
    command.feed = current.feed;
    command.order_id = beat.order_id;
    command.price = beat.price;
    command.quantity = beat.quantity;
    command.aux_price = (beat.kind == EV_AMEND) ? beat.price : current.base_price;
    command.new_quantity = beat.quantity;
    command.first_level = current.first_level;
    command.level_count = current.level_count;
    command.tick_log2 = current.tick_log2;
    level = int'(current.first_level);
    if (beat.kind == EV_ACCEPT || beat.kind == EV_AMEND) level = model.price_level(current, beat.price);
    if (beat.kind == EV_FILL) begin
      level = model.limit_level(current, beat.side, beat.price);
      if (level < 0) begin
        level = int'(current.first_level);
        command.quantity = '0;
      end
    end
    command.level = LEVEL_W'(level);
    command.new_level = LEVEL_W'(level);
    return command;
  endfunction

  function automatic logic [2:0] status_of(result_t result);
    case (result)
      RESULT_UNKNOWN: return ST_UNKNOWN_ORDER;
      RESULT_DUPLICATE: return ST_DUPLICATE;
      RESULT_TABLE_FULL: return ST_TABLE_FULL;
      RESULT_SIDE_CONFLICT: return ST_SIDE_CONFLICT;
      RESULT_BAD_AMEND: return ST_BAD_AMEND;
      default: return ST_OK;
    endcase
  endfunction

  // returns the number of deltas the event makes
  function automatic int send_event(event_t beat, result_t want);
    entry_t current;
    result_t result;
    slot_t item;
    current = model.directory[beat.instrument];
    result = model.apply(beat);
    if (result != want) fail($sformatf("the model gave result %s for an event, expected %s", result.name(), want.name()));
    if (model.event_seq < 0) return 0;
    pending.push_back(command_of(beat, current, model.event_seq));
    item.seq = model.event_seq;
    item.status = status_of(result);
    item.count = model.deltas.size();
    if (model.deltas.size() == 0) begin
      item.valid = 1'b0;
      item.last = 1'b1;
      item.message = '0;
      item.position = 0;
      expected.push_back(item);
    end
    foreach (model.deltas[index]) begin
      item.valid = 1'b1;
      item.last = model.deltas[index].last;
      item.message = model.deltas[index].message;
      item.position = index + 1;
      expected.push_back(item);
    end
    return model.deltas.size();
  endfunction

  function automatic event_t event_of(event_type_t kind, logic side, logic [OID_W-1:0] order_id, longint price,
                                      longint quantity);
    event_t beat;
    beat = '0;
    beat.kind = kind;
    beat.side = side;
    beat.instrument = INSTR_W'(INSTRUMENT);
    beat.order_id = order_id;
    beat.price = PRICE_W'(price);
    beat.quantity = QTY_W'(quantity);
    return beat;
  endfunction

  function automatic longint price_at(int step);
    return BASE_PRICE + (longint'(step) << TICK_LOG2);
  endfunction

  task automatic configure();
    event_t beat;
    entry.enable = 1'b1;
    beat = event_of(EV_CONFIG, 1'b0, '0, 0, 0);
    beat.entry = entry;
    void'(send_event(beat, RESULT_CONFIGURED));
  endtask

  // run control
  task automatic reset_shard();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    pending.delete();
    expected.delete();
    id_used.delete();
    sweep_seq = -1;
    model.reset();
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    last_beat = cycle;
  endtask

  task automatic drain();
    forever begin
      @(negedge clk);
      if (pending.size() == 0 && expected.size() == 0 && held.size() == 0 && !input_valid && cycle - last_beat > 16)
        break;
      if (cycle - last_beat > STALL_CYCLES) begin
        fail($sformatf("no return beat for %0d cycles, %0d commands unsent, %0d slots outstanding", STALL_CYCLES,
                       pending.size(), expected.size()));
        if (expected.size() != 0)
          $display("  waiting for seq %0d delta %0d of %0d: %s", expected[0].seq, expected[0].position, expected[0].count,
                   describe(expected[0].message));
        break;
      end
    end
  endtask

  // books swept from every start place
  typedef struct {
    int levels;
    int size;
    bit purge;
  } book_t;

  book_t books [$];

  // a size of 0 gives 22 to 26 orders, varying by level
  function automatic int orders_at(book_t book, int step);
    return (book.size != 0) ? book.size : 22 + (3 * step) % 5;
  endfunction

  function automatic string book_name(book_t book);
    return $sformatf("%s of %0d levels of %s asks", book.purge ? "purge" : "fill", book.levels,
                     (book.size != 0) ? $sformatf("%0d", book.size) : "22 to 26");
  endfunction

  // One case: the book's asks at ladder steps 0 and up, empty cancels until
  // the reorder buffer's pointers stand at place, then one fill through the
  // far end or one purge.
  task automatic run_case(int index, int place, output bit passed);
    book_t book;
    int orders;
    int empties;
    int errors_before;
    event_t beat;
    book = books[index];
    errors_before = errors;
    case_errors = 0;
    case_name = $sformatf("%s from place %0d", book_name(book), place);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(index * 256 + place) * 64'hBF58_476D_1CE4_E5B9);
    reset_shard();
    configure();

    orders = 0;
    for (int step = 0; step < book.levels; step++) begin
      for (int k = 0; k < orders_at(book, step); k++) begin
        logic [63:0] value;
        value = next_random();
        void'(send_event(event_of(EV_ACCEPT, 1'b1, fresh_id(), price_at(step), 1 + value[35:32] % 5), RESULT_DONE));
        orders++;
      end
    end

    // every command so far took one slot
    empties = (place - orders) & (shard_pkg::SLOTS - 1);
    for (int k = 0; k < empties; k++)
      void'(send_event(event_of(EV_CANCEL, 1'b1, fresh_id(), 0, 0), RESULT_UNKNOWN));
    drain();

    if (book.purge) begin
      entry.enable = 1'b0;
      beat = event_of(EV_CONFIG, 1'b0, '0, 0, 0);
      beat.entry = entry;
    end else begin
      beat = event_of(EV_FILL, 1'b1, '0, price_at(LADDER + 5), 24'hFF_FFFF);
    end
    sweep_expected.delete();
    sweep_level.delete();
    sweep_seen.delete();
    sweep_count = 0;
    sweep_last_level = -1;
    sweep_seq = model.next_seq;
    if (send_event(beat, book.purge ? RESULT_CONFIGURED : RESULT_DONE) != orders)
      fail($sformatf("the model gave %0d deletes for %0d orders", model.deltas.size(), orders));
    foreach (model.deltas[position]) begin
      sweep_expected[model.deltas[position].message.order_id] = position + 1;
      sweep_level[model.deltas[position].message.order_id] = level_of(model.deltas[position].message.price);
    end
    drain();
    check_sweep();
    if (credit != CMD_QUEUE) fail($sformatf("%0d command credits back after the drain, not %0d", credit, CMD_QUEUE));
    passed = (errors == errors_before);
  endtask

  initial begin
    int place_step;
    int cases;
    int failed;
    place_step = 1;
    void'($value$plusargs("place_step=%d", place_step));
    void'($value$plusargs("extra_deletes=%d", extra_deletes));
    model = new();
    entry = '0;
    entry.feed = FEED;
    entry.base_price = PRICE_W'(BASE_PRICE);
    entry.tick_log2 = 4'(TICK_LOG2);
    entry.first_level = LEVEL_W'(FIRST_LEVEL);
    entry.level_count = 11'(LADDER);

    books.push_back('{12, 22, 1'b0});
    books.push_back('{12, 22, 1'b1});
    for (int size = 23; size <= 26; size++) books.push_back('{12, size, 1'b0});
    books.push_back('{9, 26, 1'b0});
    books.push_back('{9, 26, 1'b1});
    books.push_back('{10, 0, 1'b0});
    $display("mbo_shard with %0d walk engines, start places 0 to %0d in steps of %0d", WALK_ENGINES,
             shard_pkg::SLOTS - 1, place_step);

    cases = 0;
    failed = 0;
    foreach (books[index]) begin
      string failing;
      failing = "";
      for (int place = 0; place < shard_pkg::SLOTS; place += place_step) begin
        bit passed;
        run_case(index, place, passed);
        cases++;
        if (!passed) begin
          failed++;
          failing = $sformatf("%s %0d", failing, place);
        end
      end
      if (failing != "") $display("FAILED %s, from places%s", book_name(books[index]), failing);
      else $display("passed %s from every place", book_name(books[index]));
    end

    $display("%0d cases, %0d failed, %0d cycles", cases, failed, cycle);
    if (errors == 0) begin
      $display("SHARD PASS");
      $finish(0);
    end
    $display("SHARD FAIL: %0d errors in %0d of %0d cases, %0d walk engines", errors, failed, cases, WALK_ENGINES);
    $fatal(1, "%0d errors", errors);
  end

endmodule
