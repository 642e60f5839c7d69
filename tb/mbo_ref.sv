// Reference model of the Celadon-MBO directory, books and feeds, and the testbench stimulus
package mbo_ref_pkg;
  import mbo_pkg::*;

  // outcome of one event beat
  typedef enum int {
    RESULT_DONE,
    RESULT_CONFIGURED,
    RESULT_OUTSIDE,
    RESULT_DISABLED,
    RESULT_INVALID,
    RESULT_CONFIG_REJECTED,
    RESULT_UNKNOWN,
    RESULT_DUPLICATE,
    RESULT_TABLE_FULL,
    RESULT_SIDE_CONFLICT,
    RESULT_BAD_AMEND
  } result_t;

  // STATUS counter numbers
  localparam int COUNT_OUTSIDE = 0;
  localparam int COUNT_DISABLED = 1;
  localparam int COUNT_INVALID = 2;
  localparam int COUNT_CONFIG = 3;
  localparam int COUNT_UNKNOWN = 4;
  localparam int COUNT_DUPLICATE = 5;
  localparam int COUNT_TABLE_FULL = 6;
  localparam int COUNT_CONFLICT = 7;

  // one expected feed message
  typedef struct {
    message_t message;
    bit feed;
    bit last;
  } delta_t;

  // one resting order
  typedef struct {
    logic [INSTR_W-1:0] instrument;
    logic side;
    logic [PRICE_W-1:0] price;
    logic [QTY_W-1:0] quantity;
    logic [PRIO_W-1:0] prio;
    int level;
    int slot;
  } order_t;

  function automatic message_t make_message(input logic [1:0] kind, input logic side, input logic [1:0] cause,
                                            input logic [INSTR_W-1:0] instrument, input logic [OID_W-1:0] order_id,
                                            input logic [PRICE_W-1:0] price, input logic [QTY_W-1:0] quantity,
                                            input logic [QTY_W-1:0] change, input logic [PRIO_W-1:0] prio,
                                            input int level_orders, input longint level_quantity,
                                            input longint seq_num);
    message_t message;
    message.kind = kind;
    message.side = side;
    message.cause = cause;
    message.instrument = instrument;
    message.order_id = order_id;
    message.price = price;
    message.quantity = quantity;
    message.change_quantity = change;
    message.prio = prio;
    message.level_orders = COUNT_W'(level_orders);
    message.level_quantity = AGG_W'(level_quantity);
    message.seq_num = SEQ_W'(seq_num);
    return message;
  endfunction

  // Book and order table of one shard
  class shard_book;
    order_t orders [logic [OID_W-1:0]];
    logic [OID_W-1:0] queue [LEVELS][$];
    logic level_side [LEVELS];
    logic [PRIO_W-1:0] arrivals [LEVELS];
    longint aggregate [LEVELS];
    bit slot_used [RECORDS + STASH];
    int occupancy;

    function new();
      clear();
    endfunction

    function void clear();
      orders.delete();
      for (int level = 0; level < LEVELS; level++) begin
        queue[level].delete();
        level_side[level] = 1'b0;
        arrivals[level] = '0;
        aggregate[level] = 0;
      end
      for (int slot = 0; slot < RECORDS + STASH; slot++) slot_used[slot] = 1'b0;
      occupancy = 0;
    endfunction

    // first free way in order 0 to 3, else the lowest free stash entry
    function int free_slot(logic [OID_W-1:0] order_id);
      for (int way = 0; way < WAYS; way++) begin
        int slot;
        slot = way * 512 + int'(way_hash(order_id, way));
        if (!slot_used[slot]) return slot;
      end
      for (int entry = 0; entry < STASH; entry++) begin
        if (!slot_used[RECORDS + entry]) return RECORDS + entry;
      end
      return -1;
    endfunction

    function int orders_at(int level);
      return queue[level].size();
    endfunction

    function bit conflicts(int level, logic side);
      return queue[level].size() != 0 && level_side[level] != side;
    endfunction

    // join the tail of a level
    function void link(logic [OID_W-1:0] order_id, int level);
      if (queue[level].size() == 0) level_side[level] = orders[order_id].side;
      orders[order_id].level = level;
      orders[order_id].prio = arrivals[level];
      arrivals[level] = arrivals[level] + 1'b1;
      queue[level].push_back(order_id);
      aggregate[level] += longint'(orders[order_id].quantity);
    endfunction

    // leave a level; an emptied level restarts its arrival count
    function void unlink(logic [OID_W-1:0] order_id);
      int level;
      level = orders[order_id].level;
      for (int position = 0; position < queue[level].size(); position++) begin
        if (queue[level][position] == order_id) begin
          queue[level].delete(position);
          break;
        end
      end
      aggregate[level] -= longint'(orders[order_id].quantity);
      if (queue[level].size() == 0) arrivals[level] = '0;
    endfunction

    function void insert(logic [OID_W-1:0] order_id, order_t order);
      orders[order_id] = order;
      slot_used[order.slot] = 1'b1;
      occupancy++;
    endfunction

    function void remove(logic [OID_W-1:0] order_id);
      unlink(order_id);
      slot_used[orders[order_id].slot] = 1'b0;
      orders.delete(order_id);
      occupancy--;
    endfunction
  endclass

  // Directory, sequencer, counters and the four shards
  class mbo_ref;
    entry_t directory [INSTRUMENTS];
    shard_book books [SHARDS];
    int counters [8];
    longint next_seq;
    delta_t deltas [$];
    longint event_seq;
    int event_shard;

    function new();
      for (int shard = 0; shard < SHARDS; shard++) books[shard] = new();
      reset();
    endfunction

    function void reset();
      for (int instrument = 0; instrument < INSTRUMENTS; instrument++) directory[instrument] = '0;
      for (int shard = 0; shard < SHARDS; shard++) books[shard].clear();
      for (int counter = 0; counter < 8; counter++) counters[counter] = 0;
      next_seq = 0;
      deltas.delete();
    endfunction

    function void count(int counter);
      if (counters[counter] < 65535) counters[counter]++;
    endfunction

    function logic [127:0] status_word();
      logic [127:0] word;
      for (int counter = 0; counter < 8; counter++) word[counter*16 +: 16] = 16'(counters[counter]);
      return word;
    endfunction

    // level of a price on the ladder, or -1 when the price is outside it
    function int price_level(entry_t entry, logic [PRICE_W-1:0] price);
      longint offset;
      longint ticks;
      offset = longint'(price) - longint'(entry.base_price);
      if (offset < 0) return -1;
      if ((offset & ((longint'(1) << entry.tick_log2) - 1)) != 0) return -1;
      ticks = offset >> entry.tick_log2;
      if (ticks >= longint'(entry.level_count)) return -1;
      return int'(entry.first_level) + int'(ticks);
    endfunction

    // limit level of a fill after rounding and clamping, or -1 when it takes nothing
    function int limit_level(entry_t entry, logic side, logic [PRICE_W-1:0] price);
      longint offset;
      longint ticks;
      longint tick;
      tick = longint'(1) << entry.tick_log2;
      offset = longint'(price) - longint'(entry.base_price);
      if (side == 1'b0) begin
        if (offset <= 0) return int'(entry.first_level);
        ticks = (offset + tick - 1) >> entry.tick_log2;
        if (ticks >= longint'(entry.level_count)) return -1;
      end else begin
        if (offset < 0) return -1;
        ticks = offset >> entry.tick_log2;
        if (ticks >= longint'(entry.level_count)) ticks = longint'(entry.level_count) - 1;
      end
      return int'(entry.first_level) + int'(ticks);
    endfunction

    function void publish(bit feed, message_t message);
      delta_t delta;
      delta.message = message;
      delta.feed = feed;
      delta.last = 1'b0;
      deltas.push_back(delta);
    endfunction

    // Apply one event beat as taken by the top. The messages of the event
    // are left in deltas, the last one marked.
    function result_t apply(logic [CMD_W-1:0] beat);
      event_t event_beat;
      entry_t entry;
      int level;
      event_beat = event_t'(beat);
      deltas.delete();
      event_seq = -1;
      event_shard = -1;
      entry = directory[event_beat.instrument];

      // rejects at the top
      if (event_beat.kind > 3'd4) begin
        count(COUNT_INVALID);
        return finish(RESULT_INVALID);
      end
      if (event_beat.kind == 3'd4) return configure(event_beat);
      if (!entry.enable) begin
        count(COUNT_DISABLED);
        return finish(RESULT_DISABLED);
      end
      level = -1;
      if (event_beat.kind == 3'd0 || event_beat.kind == 3'd2) begin
        level = price_level(entry, event_beat.price);
        if (level < 0) begin
          count(COUNT_OUTSIDE);
          return finish(RESULT_OUTSIDE);
        end
      end

      event_seq = next_seq;
      next_seq++;
      event_shard = int'(entry.shard);
      case (event_beat.kind)
        3'd0: return finish(accept(event_beat, entry, level));
        3'd1: return finish(fill(event_beat, entry));
        3'd2: return finish(amend(event_beat, entry, level));
        default: return finish(cancel(event_beat, entry));
      endcase
    endfunction

    function result_t finish(result_t outcome);
      if (deltas.size() != 0) deltas[deltas.size() - 1].last = 1'b1;
      return outcome;
    endfunction

    function result_t configure(event_t event_beat);
      entry_t current;
      entry_t next;
      int last;
      current = directory[event_beat.instrument];
      next = entry_t'(event_beat.entry);
      if (!current.enable) begin
        last = int'(next.first_level) + int'(next.level_count);
        if (next.level_count >= 11'd1 && next.level_count <= 11'd1024 && last <= LEVELS) begin
          directory[event_beat.instrument] = next;
          return finish(RESULT_CONFIGURED);
        end
        count(COUNT_CONFIG);
        return finish(RESULT_CONFIG_REJECTED);
      end
      if (next.enable) begin
        count(COUNT_CONFIG);
        return finish(RESULT_CONFIG_REJECTED);
      end

      // disabling purges the old ladder under the packet's own next_seq number
      directory[event_beat.instrument] = next;
      event_seq = next_seq;
      next_seq++;
      event_shard = int'(current.shard);
      purge(event_beat.instrument, current);
      return finish(RESULT_CONFIGURED);
    endfunction

    function void purge(logic [INSTR_W-1:0] instrument, entry_t entry);
      shard_book book;
      int first;
      book = books[entry.shard];
      first = int'(entry.first_level);
      for (int level = first; level < first + int'(entry.level_count); level++) begin
        logic [OID_W-1:0] members [$];
        members = book.queue[level];
        foreach (members[position]) begin
          order_t order;
          order = book.orders[members[position]];
          if (order.instrument != instrument) continue;
          book.remove(members[position]);
          publish(entry.feed, make_message(MSG_DELETE, order.side, 2'd3, instrument, members[position], order.price,
                                           '0, order.quantity, order.prio, book.orders_at(level),
                                           book.aggregate[level], event_seq));
        end
      end
    endfunction

    function result_t accept(event_t event_beat, entry_t entry, int level);
      shard_book book;
      order_t order;
      int slot;
      book = books[entry.shard];
      if (book.orders.exists(event_beat.order_id)) begin
        count(COUNT_DUPLICATE);
        return RESULT_DUPLICATE;
      end
      if (book.conflicts(level, event_beat.side)) begin
        count(COUNT_CONFLICT);
        return RESULT_SIDE_CONFLICT;
      end
      slot = book.free_slot(event_beat.order_id);
      if (slot < 0) begin
        count(COUNT_TABLE_FULL);
        return RESULT_TABLE_FULL;
      end
      order.instrument = event_beat.instrument;
      order.side = event_beat.side;
      order.price = event_beat.price;
      order.quantity = event_beat.quantity;
      order.prio = '0;
      order.level = level;
      order.slot = slot;
      book.insert(event_beat.order_id, order);
      book.link(event_beat.order_id, level);
      order = book.orders[event_beat.order_id];
      publish(entry.feed, make_message(MSG_ADD, order.side, 2'd0, order.instrument, event_beat.order_id, order.price,
                                       order.quantity, order.quantity, order.prio, book.orders_at(level),
                                       book.aggregate[level], event_seq));
      return RESULT_DONE;
    endfunction

    function result_t cancel(event_t event_beat, entry_t entry);
      shard_book book;
      order_t order;
      book = books[entry.shard];
      if (!book.orders.exists(event_beat.order_id)) begin
        count(COUNT_UNKNOWN);
        return RESULT_UNKNOWN;
      end
      order = book.orders[event_beat.order_id];
      if (order.instrument != event_beat.instrument) begin
        count(COUNT_UNKNOWN);
        return RESULT_UNKNOWN;
      end
      book.remove(event_beat.order_id);
      publish(entry.feed, make_message(MSG_DELETE, order.side, 2'd3, order.instrument, event_beat.order_id, order.price,
                                       '0, order.quantity, order.prio, book.orders_at(order.level),
                                       book.aggregate[order.level], event_seq));
      return RESULT_DONE;
    endfunction

    function result_t amend(event_t event_beat, entry_t entry, int level);
      shard_book book;
      order_t order;
      logic [QTY_W-1:0] change;
      book = books[entry.shard];
      if (event_beat.quantity == '0) begin
        count(COUNT_CONFLICT);
        return RESULT_BAD_AMEND;
      end
      if (!book.orders.exists(event_beat.order_id)) begin
        count(COUNT_UNKNOWN);
        return RESULT_UNKNOWN;
      end
      order = book.orders[event_beat.order_id];
      if (order.instrument != event_beat.instrument) begin
        count(COUNT_UNKNOWN);
        return RESULT_UNKNOWN;
      end
      change = (event_beat.quantity > order.quantity) ? event_beat.quantity - order.quantity
                                                      : order.quantity - event_beat.quantity;

      // same price, no larger: keeps its place
      if (event_beat.price == order.price && event_beat.quantity <= order.quantity) begin
        book.aggregate[level] -= longint'(change);
        book.orders[event_beat.order_id].quantity = event_beat.quantity;
        publish(entry.feed, make_message(MSG_MODIFY, order.side, 2'd2, order.instrument, event_beat.order_id,
                                         order.price, event_beat.quantity, change, order.prio, book.orders_at(level),
                                         book.aggregate[level], event_seq));
        return RESULT_DONE;
      end

      // otherwise it leaves its level and joins the tail of the new one
      if (level != order.level && book.conflicts(level, order.side)) begin
        count(COUNT_CONFLICT);
        return RESULT_SIDE_CONFLICT;
      end
      book.unlink(event_beat.order_id);
      book.orders[event_beat.order_id].price = event_beat.price;
      book.orders[event_beat.order_id].quantity = event_beat.quantity;
      book.link(event_beat.order_id, level);
      order = book.orders[event_beat.order_id];
      publish(entry.feed, make_message(MSG_MODIFY, order.side, 2'd2, order.instrument, event_beat.order_id,
                                       order.price, order.quantity, change, order.prio, book.orders_at(level),
                                       book.aggregate[level], event_seq));
      return RESULT_DONE;
    endfunction

    function result_t fill(event_t event_beat, entry_t entry);
      shard_book book;
      int limit;
      int first;
      int last;
      longint remaining;
      book = books[entry.shard];
      limit = limit_level(entry, event_beat.side, event_beat.price);
      remaining = longint'(event_beat.quantity);
      if (limit < 0 || remaining == 0) return RESULT_DONE;
      first = int'(entry.first_level);
      last = first + int'(entry.level_count) - 1;

      // best level first: highest bid, lowest ask
      for (int step = 0; step <= last - first && remaining > 0; step++) begin
        int level;
        level = (event_beat.side == 1'b0) ? last - step : first + step;
        if (event_beat.side == 1'b0 && level < limit) break;
        if (event_beat.side == 1'b1 && level > limit) break;
        if (book.orders_at(level) == 0 || book.level_side[level] != event_beat.side) continue;

        // A quantity-0 order reached while quantity is left is retired with a change of 0.
        // Quantity-0 orders behind the order that uses up the quantity stay.
        while (book.orders_at(level) != 0 && remaining > 0) begin
          logic [OID_W-1:0] order_id;
          order_t order;
          order_id = book.queue[level][0];
          order = book.orders[order_id];
          if (longint'(order.quantity) <= remaining) begin
            remaining -= longint'(order.quantity);
            book.remove(order_id);
            publish(entry.feed, make_message(MSG_DELETE, order.side, 2'd1, order.instrument, order_id, order.price,
                                             '0, order.quantity, order.prio, book.orders_at(level),
                                             book.aggregate[level], event_seq));
          end else begin
            book.orders[order_id].quantity = order.quantity - QTY_W'(remaining);
            book.aggregate[level] -= remaining;
            publish(entry.feed, make_message(MSG_MODIFY, order.side, 2'd1, order.instrument, order_id, order.price,
                                             book.orders[order_id].quantity, QTY_W'(remaining), order.prio,
                                             book.orders_at(level), book.aggregate[level], event_seq));
            remaining = 0;
          end
        end
      end
      return RESULT_DONE;
    endfunction
  endclass

  // one event beat for the driver
  typedef struct {
    logic [255:0] data;
    int gap;
    bit on_ready;
    int probe;
  } beat_t;

  // Stimulus for the testbench: event beats built from the configured
  // ladders, with fields that a kind does not use filled with random bits.
  // A generator of its own keeps both simulators on one sequence.
  class mbo_stimulus;
    mbo_ref model;
    logic [63:0] state;
    logic [63:0] id_state;
    beat_t beats [$];
    entry_t setup [INSTRUMENTS];
    bit id_used [logic [OID_W-1:0]];
    bit doomed [logic [OID_W-1:0]];

    function new(mbo_ref reference, int seed);
      model = reference;
      state = 64'h243F_6A88_85A3_08D3 ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
      id_state = 64'hA409_3822_299F_31D0 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      clear();
    endfunction

    function void clear();
      beats.delete();
      doomed.delete();
      for (int instrument = 0; instrument < INSTRUMENTS; instrument++) setup[instrument] = '0;
    endfunction

    function logic [63:0] next_random();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int random_range(int low, int high);
      logic [63:0] value;
      value = next_random();
      return low + int'(value[62:32] % 31'(high - low + 1));
    endfunction

    function logic [255:0] random_word();
      logic [255:0] word;
      for (int part = 0; part < 4; part++) word[part*64 +: 64] = next_random();
      return word;
    endfunction

    // Order ids come from a stream of their own, and a statement draws from
    // each stream at most once, so the order in which a simulator evaluates
    // arguments does not change the run.
    function logic [OID_W-1:0] fresh_id();
      logic [OID_W-1:0] order_id;
      do begin
        id_state = id_state ^ (id_state >> 12);
        id_state = id_state ^ (id_state << 25);
        id_state = id_state ^ (id_state >> 27);
        order_id = OID_W'(id_state * 64'h2545_F491_4F6C_DD1D);
      end while (id_used.exists(order_id) || order_id == '0);
      id_used[order_id] = 1'b1;
      return order_id;
    endfunction

    function entry_t make_entry(int shard, bit enable, bit feed, longint base, int tick, int first, int count);
      entry_t entry;
      entry = entry_t'(next_random());
      entry.shard = 2'(shard);
      entry.enable = enable;
      entry.feed = feed;
      entry.base_price = PRICE_W'(base);
      entry.tick_log2 = 4'(tick);
      entry.first_level = LEVEL_W'(first);
      entry.level_count = 11'(count);
      return entry;
    endfunction

    function longint price_at(int instrument, int step);
      return longint'(setup[instrument].base_price) + (longint'(step) << setup[instrument].tick_log2);
    endfunction

    function int shard_of(int instrument);
      return int'(setup[instrument].shard);
    endfunction

    function int level_of(int instrument, int step);
      return int'(setup[instrument].first_level) + step;
    endfunction

    function logic [255:0] event_beat(int kind, int instrument, bit side, logic [OID_W-1:0] order_id, longint price,
                                      longint quantity, entry_t entry, bit keep_entry);
      event_t beat;
      beat = event_t'(random_word());
      beat.kind = 3'(kind);
      beat.instrument = INSTR_W'(instrument);
      if (kind != 4) beat.side = side;
      if (kind == 0 || kind == 2 || kind == 3) beat.order_id = order_id;
      if (kind == 0 || kind == 1 || kind == 2) begin
        beat.price = PRICE_W'(price);
        beat.quantity = QTY_W'(quantity);
      end
      if (keep_entry) beat.entry = entry;
      return beat;
    endfunction

    function void send(logic [255:0] data, int gap = 0, int probe = 0, bit on_ready = 1'b0);
      beat_t beat;
      beat.data = data;
      beat.gap = gap;
      beat.probe = probe;
      beat.on_ready = on_ready;
      beats.push_back(beat);
    endfunction

    function void configure(int instrument, int shard, bit feed, longint base, int tick, int first, int count,
                            bit on_ready = 1'b0);
      entry_t entry;
      entry = make_entry(shard, 1'b1, feed, base, tick, first, count);
      setup[instrument] = entry;
      send(event_beat(4, instrument, 0, 0, 0, 0, entry, 1'b1), 0, 0, on_ready);
    endfunction

    function void send_config(int instrument, entry_t entry, int gap = 0);
      send(event_beat(4, instrument, 0, 0, 0, 0, entry, 1'b1), gap);
    endfunction

    function void disable_instrument(int instrument);
      entry_t entry;
      entry = setup[instrument];
      entry.enable = 1'b0;
      setup[instrument] = entry;
      send_config(instrument, entry);
    endfunction

    function void add(int instrument, bit side, logic [OID_W-1:0] order_id, int step, longint quantity, int gap = 0,
                      int probe = 0);
      send(event_beat(0, instrument, side, order_id, price_at(instrument, step), quantity, '0, 1'b0), gap, probe);
    endfunction

    function void add_price(int instrument, bit side, logic [OID_W-1:0] order_id, longint price, longint quantity);
      send(event_beat(0, instrument, side, order_id, price, quantity, '0, 1'b0));
    endfunction

    function void cancel(int instrument, bit side, logic [OID_W-1:0] order_id, int gap = 0, int probe = 0);
      send(event_beat(3, instrument, side, order_id, 0, 0, '0, 1'b0), gap, probe);
    endfunction

    function void amend(int instrument, bit side, logic [OID_W-1:0] order_id, int step, longint quantity, int gap = 0,
                        int probe = 0);
      send(event_beat(2, instrument, side, order_id, price_at(instrument, step), quantity, '0, 1'b0), gap, probe);
    endfunction

    function void amend_price(int instrument, bit side, logic [OID_W-1:0] order_id, longint price, longint quantity);
      send(event_beat(2, instrument, side, order_id, price, quantity, '0, 1'b0));
    endfunction

    function void fill(int instrument, bit side, longint limit, longint quantity, int gap = 0, int probe = 0);
      send(event_beat(1, instrument, side, 0, limit, quantity, '0, 1'b0), gap, probe);
    endfunction

    function void invalid_kind(int kind, int instrument);
      send(event_beat(kind, instrument, 1'b0, '0, 0, 0, '0, 1'b0));
    endfunction

    // an order at a random step with a random quantity; order id 0 takes a fresh one
    function void add_random(int instrument, bit side, logic [OID_W-1:0] order_id, int low_step, int high_step,
                             int low_quantity, int high_quantity);
      int step;
      int quantity;
      step = random_range(low_step, high_step);
      quantity = random_range(low_quantity, high_quantity);
      add(instrument, side, order_id == '0 ? fresh_id() : order_id, step, quantity);
    endfunction

    function void amend_random(int instrument, bit side, logic [OID_W-1:0] order_id, int low_step, int high_step,
                               int low_quantity, int high_quantity);
      int step;
      int quantity;
      step = random_range(low_step, high_step);
      quantity = random_range(low_quantity, high_quantity);
      amend(instrument, side, order_id, step, quantity);
    endfunction

    // an order's side from the model, for cancels and amends
    function bit side_of(int instrument, logic [OID_W-1:0] order_id);
      shard_book book;
      book = model.books[shard_of(instrument)];
      if (book.orders.exists(order_id)) return book.orders[order_id].side;
      return 1'b0;
    endfunction

    // a random resting order of an instrument, or 0 when none is left
    function logic [OID_W-1:0] pick_order(int instrument);
      shard_book book;
      int first;
      int count;
      int start;
      book = model.books[shard_of(instrument)];
      first = int'(setup[instrument].first_level);
      count = int'(setup[instrument].level_count);
      start = random_range(0, count - 1);
      for (int step = 0; step < count; step++) begin
        int level;
        level = first + (start + step) % count;
        if (book.queue[level].size() != 0) begin
          logic [OID_W-1:0] order_id;
          order_id = book.queue[level][random_range(0, book.queue[level].size() - 1)];
          if (!doomed.exists(order_id) && book.orders[order_id].instrument == INSTR_W'(instrument)) return order_id;
        end
      end
      return '0;
    endfunction

    // a level of resting orders on one side
    function void build_level(int instrument, bit side, int step, int orders, int low, int high,
                              ref logic [OID_W-1:0] ids [$]);
      for (int index = 0; index < orders; index++) begin
        logic [OID_W-1:0] order_id;
        order_id = fresh_id();
        ids.push_back(order_id);
        add(instrument, side, order_id, step, random_range(low, high));
      end
    endfunction

    // levels away from the best price: upwards for asks, downwards for bids
    function void build_levels(int instrument, bit side, int first_step, int levels, int orders, int low, int high);
      logic [OID_W-1:0] ids [$];
      for (int level = 0; level < levels; level++)
        build_level(instrument, side, first_step + (side ? level : -level), orders, low, high, ids);
    endfunction

    // Random traffic generated just in time from the model's books. Bids
    // rest in the lower half of a ladder and asks in the upper half, with a
    // few crossings for side conflicts. Mix 0 is accepts and cancels, mix 1
    // every kind of event, rejects included.
    function void random_event(int instrument, int mix);
      int choice;
      int count;
      bit side;
      int step;
      logic [OID_W-1:0] order_id;
      count = int'(setup[instrument].level_count);
      choice = random_range(0, 99);
      order_id = pick_order(instrument);
      if (mix == 0) begin
        if (choice < 45 && order_id != '0) begin
          doomed[order_id] = 1'b1;
          cancel(instrument, side_of(instrument, order_id), order_id);
          return;
        end
        side = random_range(0, 1);
        if (side) add_random(instrument, side, '0, (count + 1) / 2, count - 1, 1, 500);
        else add_random(instrument, side, '0, 0, count / 2 - ((count > 1) ? 1 : 0), 1, 500);
        return;
      end

      if (choice < 36 || order_id == '0) begin
        side = random_range(0, 1);
        if (random_range(0, 29) != 0) order_id = '0;
        if (random_range(0, 19) == 0) add_random(instrument, side, order_id, 0, count - 1, 1, 500);
        else if (side) add_random(instrument, side, order_id, (count + 1) / 2, count - 1, 1, 500);
        else add_random(instrument, side, order_id, 0, count / 2 - ((count > 1) ? 1 : 0), 1, 500);
      end else if (choice < 54) begin
        doomed[order_id] = 1'b1;
        cancel(instrument, side_of(instrument, order_id), order_id);
      end else if (choice < 70) begin
        int step_now;
        side = side_of(instrument, order_id);
        step_now = model.books[shard_of(instrument)].orders[order_id].level - int'(setup[instrument].first_level);
        case (random_range(0, 3))
          0: amend_random(instrument, side, order_id, step_now, step_now, 1, 300);
          1: begin
            if (side) amend_random(instrument, side, order_id, (count + 1) / 2, count - 1, 1, 600);
            else amend_random(instrument, side, order_id, 0, count / 2, 1, 600);
          end
          2: amend_random(instrument, side, order_id, 0, count - 1, 0, 3);
          default: amend_random(instrument, side, order_id, 0, count - 1, 1, 600);
        endcase
      end else if (choice < 84) begin
        int limit_step;
        int offset;
        int quantity;
        side = random_range(0, 1);
        limit_step = random_range(-2, count + 1);
        offset = random_range(-1, 1);
        quantity = random_range(0, 1500);
        fill(instrument, side, price_at(instrument, limit_step) + offset, quantity);
      end else if (choice < 89) begin
        side = random_range(0, 1);
        cancel(instrument, side, fresh_id());
      end else if (choice < 93) begin
        int outside_step;
        int offset;
        int quantity;
        side = random_range(0, 1);
        outside_step = random_range(-3, count + 3);
        offset = random_range(0, 2);
        quantity = random_range(1, 100);
        add_price(instrument, side, fresh_id(), price_at(instrument, outside_step) + offset, quantity);
      end else if (choice < 95) begin
        invalid_kind(random_range(5, 7), instrument);
      end else if (choice < 97) begin
        amend_random(instrument, 1'b0, fresh_id(), 0, count - 1, 1, 100);
      end else if (choice < 98) begin
        send_config(instrument, make_entry(shard_of(instrument), 1'b1, 1'b0, 0, 0, 0, 1));
      end else begin
        entry_t entry;
        int gap;
        entry = setup[instrument];
        disable_instrument(instrument);
        entry.enable = 1'b1;
        entry.feed = random_range(0, 1);
        gap = random_range(0, 2);
        setup[instrument] = entry;
        send_config(instrument, entry, gap);
      end
    endfunction

    function longint book_quantity(int instrument, bit side);
      shard_book book;
      longint total;
      total = 0;
      book = model.books[shard_of(instrument)];
      for (int level = int'(setup[instrument].first_level);
           level < int'(setup[instrument].first_level) + int'(setup[instrument].level_count); level++) begin
        if (book.queue[level].size() != 0 && book.level_side[level] == side) total += book.aggregate[level];
      end
      return total;
    endfunction
  endclass

endpackage
