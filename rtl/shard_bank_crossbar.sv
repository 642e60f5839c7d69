// Bank crossbar and arbiter for the twelve banks. On record banks the banks claimed by
// stage I come first, then the record write buffer's ports, then the walk engines by
// index, and an engine that loses waits a cycle. Level banks serve the front end's and
// the dispatcher's reads first, then the level write queue in every bank but that of an
// amend's new level, and one finishing engine.
module shard_bank_crossbar
  import mbo_pkg::*;
  import shard_pkg::*;
#(
  parameter int ENGINES = 6
) (
  // record side
  input  logic [7:0]                  way_claim,
  input  logic [WAYS-1:0]             way_read,
  input  logic [WAYS-1:0][8:0]        way_index,
  input  logic [1:0]                  buffer_read_request,
  input  logic [1:0][BANK_SLOT_W-1:0] buffer_read_slot,
  output logic [1:0]                  buffer_read_fire,
  input  logic [7:0]                  buffer_write_request,
  input  logic [7:0][7:0]             buffer_write_address,
  input  record_t [7:0]               buffer_write_data,
  output logic [7:0]                  buffer_write_fire,
  input  logic                        head_read,
  input  pointer_t                    head_pointer,
  output logic                        head_grant,
  input  logic [ENGINES-1:0]          engine_request,
  input  pointer_t [ENGINES-1:0]      engine_pointer,
  input  logic [ENGINES-1:0]          engine_write,
  input  record_t [ENGINES-1:0]       engine_record,
  output logic [ENGINES-1:0]          engine_grant,
  output logic                        stash_read,
  output logic                        stash_read_head,
  output logic [4:0]                  stash_head_index,
  output logic [4:0]                  stash_read_index,
  output logic                        stash_write,
  output logic [4:0]                  stash_write_index,
  output logic [QTY_W-1:0]            stash_write_quantity,
  output logic [7:0]                  record_ce,
  output logic [7:0]                  record_we,
  output logic [7:0][7:0]             record_addr,
  output logic [7:0][127:0]           record_wdata,

  // level side
  input  logic                        front_new_read,
  input  logic [LEVEL_W-1:0]          front_new_index,
  output logic [3:0]                  level_write_busy,
  input  logic                        front_read,
  input  logic [LEVEL_W-1:0]          front_index,
  input  logic                        front_busy,
  input  logic [3:0]                  queue_request,
  input  level_change_t [3:0]         queue_entry,
  output logic [3:0]                  queue_fire,
  input  logic                        dispatch_read,
  input  logic                        dispatch_claim,
  input  logic [LEVEL_W-1:0]          dispatch_index,
  input  logic [ENGINES-1:0]          finish_request,
  input  logic [ENGINES-1:0]          finish_write,
  input  level_change_t [ENGINES-1:0] finish_level,
  output logic [ENGINES-1:0]          finish_grant,
  output logic [3:0]                  level_ce,
  output logic [3:0]                  level_we,
  output logic [3:0][7:0]             level_addr,
  output logic [3:0][127:0]           level_wdata,
  output logic                        level_clear,
  output logic [LEVEL_W-1:0]          level_clear_index
);

  // ---------------------------------------------------------------------------
  // record banks

  logic [7:0] way_bank;
  logic [7:0] buffer_bank;

  always_comb begin
    way_bank = '0;
    for (int w = 0; w < WAYS; w++)
      if (way_read[w])
        way_bank[2 * w + int'(way_index[w][8])] = 1'b1;
    // The buffer chose its writes and reads in distinct banks, and a choice keeps its slot
    // while it stands, so only the claims can stop them.
    buffer_bank = buffer_write_request;
    buffer_write_fire = buffer_write_request & ~way_claim;
    for (int p = 0; p < 2; p++) begin
      buffer_read_fire[p] = buffer_read_request[p] & ~way_claim[buffer_read_slot[p][10:8]];
      if (buffer_read_request[p])
        buffer_bank[buffer_read_slot[p][10:8]] = 1'b1;
    end
  end

  // Engines: the lowest index wins a bank, and the engines share one bank write, one stash
  // read and one stash write a cycle. Every grant is a flat priority over registered
  // requests, because this is the second half of the walk loop.
  logic [ENGINES-1:0][7:0] engine_bank;
  logic [ENGINES-1:0]      stash_reader;
  logic [ENGINES-1:0]      stash_writer;
  logic [ENGINES-1:0]      bank_write;
  logic [7:0][ENGINES-1:0] bank_winner;
  logic [7:0]              head_bank;
  logic [7:0]              taken;
  logic                    head_stash;
  record_t                 engine_wdata;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_bank[e] = '0;
      if (engine_request[e] & ~engine_pointer[e][11])
        engine_bank[e][engine_pointer[e][10:8]] = 1'b1;
      stash_reader[e] = engine_request[e] & engine_pointer[e][11] & ~engine_write[e];
      stash_writer[e] = engine_request[e] & engine_pointer[e][11] & engine_write[e];
      bank_write[e] = engine_request[e] & ~engine_pointer[e][11] & engine_write[e];
    end

    // the dispatcher's head read comes first
    head_stash = head_read & head_pointer[11];
    head_bank = '0;
    if (head_read & ~head_pointer[11] & ~(way_claim[head_pointer[10:8]] | buffer_bank[head_pointer[10:8]]))
      head_bank[head_pointer[10:8]] = 1'b1;
    head_grant = head_stash | (|head_bank);
    taken = way_claim | buffer_bank | head_bank;

    for (int b = 0; b < 8; b++) begin
      logic lower;
      lower = taken[b];
      for (int e = 0; e < ENGINES; e++) begin
        bank_winner[b][e] = engine_bank[e][b] & ~lower & ~(bank_write[e] & (|(bank_write & ((ENGINES)'(1) << e) - 1'b1)));
        lower = lower | engine_bank[e][b];
      end
    end

    engine_grant = '0;
    for (int e = 0; e < ENGINES; e++) begin
      logic lower_reader;
      logic lower_writer;
      lower_reader = head_stash;
      lower_writer = 1'b0;
      for (int f = 0; f < e; f++) begin
        lower_reader = lower_reader | stash_reader[f];
        lower_writer = lower_writer | stash_writer[f];
      end
      for (int b = 0; b < 8; b++)
        if (bank_winner[b][e])
          engine_grant[e] = 1'b1;
      if ((stash_reader[e] & ~lower_reader) | (stash_writer[e] & ~lower_writer))
        engine_grant[e] = 1'b1;
    end

    // The head's index goes to its own stash select, so the level read data that names a
    // stash entry picks the entry without first passing the engines' index select.
    stash_read = head_stash | (|stash_reader);
    stash_read_head = head_stash;
    stash_head_index = head_pointer[4:0];
    stash_read_index = '0;
    stash_write = |stash_writer;
    stash_write_index = '0;
    stash_write_quantity = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (stash_reader[e])
        stash_read_index = engine_pointer[e][4:0];
      if (stash_writer[e]) begin
        stash_write_index = engine_pointer[e][4:0];
        stash_write_quantity = engine_record[e].quantity;
      end
    end

    // the write data follows the requests, not the grants: it only matters where a write goes
    engine_wdata = '0;
    for (int e = ENGINES - 1; e >= 0; e--)
      if (bank_write[e])
        engine_wdata = engine_record[e];
  end

  for (genvar b = 0; b < 8; b++) begin : g_record
    // Write data follows the requests alone. A bank whose buffer write is held back writes nothing.
    assign record_wdata[b] = buffer_write_request[b] ? buffer_write_data[b] : engine_wdata;

    always_comb begin
      record_ce[b] = 1'b0;
      record_we[b] = 1'b0;
      record_addr[b] = '0;
      if (way_bank[b]) begin
        record_ce[b] = 1'b1;
        record_addr[b] = way_index[b / 2][7:0];
      end else if (buffer_read_fire[0] & (buffer_read_slot[0][10:8] == 3'(b))) begin
        record_ce[b] = 1'b1;
        record_addr[b] = buffer_read_slot[0][7:0];
      end else if (buffer_read_fire[1] & (buffer_read_slot[1][10:8] == 3'(b))) begin
        record_ce[b] = 1'b1;
        record_addr[b] = buffer_read_slot[1][7:0];
      end else if (buffer_write_fire[b]) begin
        record_ce[b] = 1'b1;
        record_we[b] = 1'b1;
        record_addr[b] = buffer_write_address[b];
      end else if (head_bank[b]) begin
        record_ce[b] = 1'b1;
        record_addr[b] = head_pointer[7:0];
      end else begin
        for (int e = 0; e < ENGINES; e++) begin
          if (bank_winner[b][e]) begin
            record_ce[b] = 1'b1;
            record_we[b] = engine_write[e];
            record_addr[b] = engine_pointer[e][7:0];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // level banks

  // Stage M's and the dispatcher's banks are only known late, so nothing else writes while
  // either may read. Stage I's read of an amend's new level comes before the queue's write
  // in its bank, which waits instead, and after a finishing engine's write.
  logic [3:0] queue_bank;
  logic [3:0] new_bank;
  logic       levels_busy;

  always_comb begin
    levels_busy = front_busy | dispatch_claim;
    queue_bank = queue_request;
    new_bank = front_new_read ? 4'(1) << front_new_index[1:0] : 4'b0;
    queue_fire = queue_request & ~new_bank & {4{~levels_busy}};
  end

  // one engine finishes a level a cycle
  logic [ENGINES-1:0] finish_ready;

  always_comb begin
    for (int e = 0; e < ENGINES; e++)
      finish_ready[e] = finish_request[e] & (~finish_write[e]
                        | (~levels_busy & ~queue_bank[finish_level[e].level[1:0]]));
    finish_grant = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (finish_ready[e]) begin
        finish_grant = '0;
        finish_grant[e] = 1'b1;
      end
    end
  end

  level_change_t finished;

  always_comb begin
    finished = '0;
    for (int e = 0; e < ENGINES; e++)
      if (finish_grant[e])
        finished = finish_level[e];
    level_clear = (|finish_grant) & ~finished.valid;
    level_clear_index = finished.level;
    level_write_busy = ((|finish_grant) & finished.valid) ? 4'(1) << finished.level[1:0] : 4'b0;
  end

  // While stage M may read, it alone drives the level banks, so the late bank choice of
  // its read only selects between two addresses. Write data follows the requests: a
  // finishing engine is granted only a bank in which the queue has no request.
  for (genvar b = 0; b < 4; b++) begin : g_level
    logic       other_ce;
    logic       other_we;
    logic [7:0] other_addr;

    assign level_wdata[b] = queue_request[b] ? queue_entry[b].entry : finished.entry;

    always_comb begin
      other_ce = 1'b0;
      other_we = 1'b0;
      other_addr = '0;
      if (dispatch_read & (dispatch_index[1:0] == 2'(b))) begin
        other_ce = 1'b1;
        other_addr = dispatch_index[9:2];
      end else if (queue_fire[b]) begin
        other_ce = 1'b1;
        other_we = 1'b1;
        other_addr = queue_entry[b].level[9:2];
      end else if ((|finish_grant) & finished.valid & (finished.level[1:0] == 2'(b))) begin
        other_ce = 1'b1;
        other_we = 1'b1;
        other_addr = finished.level[9:2];
      end else if (front_new_read & (front_new_index[1:0] == 2'(b))) begin
        other_ce = 1'b1;
        other_addr = front_new_index[9:2];
      end
      level_ce[b] = front_busy ? (front_read & (front_index[1:0] == 2'(b))) : other_ce;
      level_we[b] = ~front_busy & other_we;
      level_addr[b] = front_busy ? front_index[9:2] : other_addr;
    end
  end

endmodule
