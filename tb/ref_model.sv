// Reference model of summer_llr at the transaction level

package summer_llr_ref;

  localparam int SLOTS = 4;
  localparam int COLUMNS = 128;
  localparam int CELLS = 16384;
  localparam int RANKS = 15;
  localparam int TABLES = 256;

  // Slot states as the model knows them. QUEUED covers complete, mapping
  // and an idle slot whose done event has not been seen yet.
  localparam int IDLE = 0;
  localparam int FILLING = 1;
  localparam int QUEUED = 2;

  // Register addresses
  localparam logic [11:0] ADDR_ARM = 12'h000;
  localparam logic [11:0] ADDR_ABORT = 12'h004;
  localparam logic [11:0] ADDR_SLOT_STATE = 12'h008;
  localparam logic [11:0] ADDR_DONE = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_ERROR = 12'h014;
  localparam logic [11:0] ADDR_ERROR_TAG = 12'h018;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_RANK_MASK = 12'h020;
  localparam logic [11:0] ADDR_TABLE = 12'h800;

  typedef struct packed {
    logic [127:0] data;
    logic [1:0] slot;
    logic [3:0] rank;
    logic [10:0] column;
  } beat_t;

  typedef struct {
    logic [63:0] value;
    realtime start_time;
    realtime end_time;
  } table_write_t;

  // One codeword waiting to leave the block
  class codeword;
    int slot;
    int table_index;
    int serial;
    realtime complete_time;
    byte unsigned count[CELLS];
    logic [63:0] candidates[$];
    int next_beat;
  endclass

  class ref_model;
    int lanes;
    int beats_per_codeword;
    int errors;
    bit verbose;

    // slot tracker
    int state[SLOTS];
    int read_count[SLOTS];
    int table_index[SLOTS];
    int full_columns[SLOTS];
    bit dirty[SLOTS];
    byte unsigned column_count[SLOTS][COLUMNS];
    int rank_count[SLOTS][RANKS];
    byte unsigned cell_count[SLOTS][CELLS];

    // core registers
    bit [3:0] done_value;
    bit [3:0] done_maybe;
    bit [3:0] done_pending;
    bit [3:0] done_cleared_pending;
    realtime done_event_time[SLOTS];
    bit [2:0] error_bits;
    bit [31:0] error_tag;
    int drop_count;

    // APB domain registers
    bit [4:0] irq_enable;
    bit [31:0] staging;

    // table memory and its write history
    bit table_known[TABLES];
    table_write_t table_history[TABLES][$];

    // output path
    codeword out_queue[$];
    int completed;
    int accepted_beats;
    int dropped_by_cause[6];

    function new(int lanes_value = 64);
      lanes = lanes_value;
      beats_per_codeword = CELLS / lanes;
      errors = 0;
      verbose = 0;
      completed = 0;
      accepted_beats = 0;
      foreach (dropped_by_cause[i]) dropped_by_cause[i] = 0;
      foreach (table_known[t]) table_known[t] = 0;
      irq_enable = 0;
      staging = 0;
      core_reset();
    endfunction

    function void fail(string message);
      errors++;
      $display("[%0t] MODEL MISMATCH: %s", $realtime, message);
    endfunction

    // Resets

    function void core_reset();
      for (int s = 0; s < SLOTS; s++) begin
        state[s] = IDLE;
        done_event_time[s] = 0;
        read_count[s] = 0;
        table_index[s] = 0;
        dirty[s] = 0;
        clear_slot(s);
      end
      done_value = 0;
      done_maybe = 0;
      done_pending = 0;
      done_cleared_pending = 0;
      error_bits = 0;
      error_tag = 0;
      drop_count = 0;
      out_queue.delete();
    endfunction

    function void pclk_reset();
      irq_enable = 0;
      staging = 0;
    endfunction

    // A ch reset in mid-traffic loses an unknown number of the slot's beats
    function void mark_dirty(int slot);
      dirty[slot] = 1;
    endfunction

    function void clear_slot(int s);
      full_columns[s] = 0;
      for (int c = 0; c < COLUMNS; c++) column_count[s][c] = 0;
      for (int r = 0; r < RANKS; r++) rank_count[s][r] = 0;
      for (int i = 0; i < CELLS; i++) cell_count[s][i] = 0;
    endfunction

    // Ingress check

    function int drop_cause(beat_t b);
      int c;
      c = int'(b.column[10:4]);
      if (b.column[3:0] != 0) return 1;
      if (state[b.slot] != FILLING) return 2;
      if (b.rank == 15 || int'(b.rank) >= read_count[b.slot]) return 3;
      if (rank_count[b.slot][b.rank] == COLUMNS) return 4;
      if (int'(column_count[b.slot][c]) == read_count[b.slot]) return 5;
      return 0;
    endfunction

    function void record_drop(beat_t b, int cause);
      if (!error_bits[0]) begin
        error_tag = 0;
        error_tag[1:0] = b.slot;
        error_tag[7:4] = b.rank;
        error_tag[18:8] = b.column;
        error_tag[26:24] = 3'(cause);
      end
      error_bits[0] = 1;
      if (drop_count < 65535) drop_count++;
      dropped_by_cause[cause]++;
    endfunction

    // Returns the drop cause, 0 for a beat that is added
    function int check_beat(beat_t b);
      int cause;
      int s;
      int c;
      s = int'(b.slot);
      c = int'(b.column[10:4]);
      if (dirty[s] && state[s] == FILLING)
        fail($sformatf("beat sent to slot %0d whose contents are unknown", s));
      cause = drop_cause(b);
      accepted_beats++;
      if (cause != 0) begin
        record_drop(b, cause);
        return cause;
      end
      rank_count[s][b.rank]++;
      column_count[s][c]++;
      for (int i = 0; i < 128; i++)
        if (b.data[i] && cell_count[s][128 * c + i] < 15) cell_count[s][128 * c + i]++;
      if (int'(column_count[s][c]) == read_count[s]) begin
        full_columns[s]++;
        if (full_columns[s] == COLUMNS) complete_slot(s);
      end
      return 0;
    endfunction

    function void complete_slot(int s);
      codeword word;
      word = new();
      word.slot = s;
      word.table_index = table_index[s];
      word.serial = completed;
      word.complete_time = $realtime;
      word.next_beat = 0;
      for (int i = 0; i < CELLS; i++) word.count[i] = cell_count[s][i];
      out_queue.push_back(word);
      completed++;
      state[s] = QUEUED;
      done_pending[s] = 1;
      done_cleared_pending[s] = 0;
      if (!done_value[s]) done_maybe[s] = 1;
    endfunction

    // The mapper has read the slot's last column: idle, done set. A W1C
    // of DONE while the event was pending may have come before or after it.
    function void done_event(int s);
      if (!done_pending[s]) return;
      done_pending[s] = 0;
      done_event_time[s] = $realtime;
      state[s] = IDLE;
      if (done_cleared_pending[s]) begin
        done_maybe[s] = 1;
        done_cleared_pending[s] = 0;
      end else begin
        done_value[s] = 1;
        done_maybe[s] = 0;
      end
    endfunction

    // Commands from APB

    // Returns 1 when the observed pslverr is legal, and applies the arm
    function bit arm(int slot, int count, int table_number, bit observed_error);
      if (state[slot] == QUEUED && count != 0) begin
        if (!observed_error) done_event(slot);
      end
      if (count == 0 || state[slot] != IDLE) begin
        error_bits[1] = 1;
        return observed_error;
      end
      if (observed_error) return 0;
      state[slot] = FILLING;
      read_count[slot] = count;
      table_index[slot] = table_number;
      dirty[slot] = 0;
      clear_slot(slot);
      return 1;
    endfunction

    function bit abort(int slot, bit observed_error);
      if (state[slot] != FILLING) begin
        error_bits[2] = 1;
        return observed_error;
      end
      if (observed_error) return 0;
      state[slot] = IDLE;
      dirty[slot] = 0;
      return 1;
    endfunction

    // Slot state code as read, with the event it implies
    function bit slot_state_ok(int slot, int code, realtime start_time = 0);
      // a done event seen after the read started may come after its sample
      if (state[slot] == IDLE && done_event_time[slot] > start_time)
        return code == 0 || code == 2 || code == 3;
      case (state[slot])
        IDLE: return code == 0;
        FILLING: return code == 1;
        default: begin
          if (code == 0) done_event(slot);
          return code == 0 || code == 2 || code == 3;
        end
      endcase
    endfunction

    // Tables

    function void table_write_begin(int t, logic [31:0] high, realtime start_time);
      table_write_t entry;
      entry.value = {high, staging};
      entry.start_time = start_time;
      entry.end_time = 0;
      table_history[t].push_back(entry);
      while (table_history[t].size() > 16) void'(table_history[t].pop_front());
    endfunction

    function void table_write_end(int t, realtime end_time);
      table_history[t][$].end_time = end_time;
      table_known[t] = 1;
    endfunction

    // Values that table t may have held at some time in (from, to)
    function void table_candidates(int t, realtime from, realtime to, ref logic [63:0] result[$]);
      int last_before;
      result.delete();
      last_before = -1;
      foreach (table_history[t][i]) begin
        if (table_history[t][i].end_time != 0 && table_history[t][i].end_time <= from)
          last_before = i;
      end
      if (last_before >= 0) result.push_back(table_history[t][last_before].value);
      foreach (table_history[t][i]) begin
        if (i > last_before && table_history[t][i].start_time < to &&
            (table_history[t][i].end_time == 0 || table_history[t][i].end_time > from))
          result.push_back(table_history[t][i].value);
      end
    endfunction

    // Register reads: expected value and the bits that are known

    function bit core_register(logic [11:0] address);
      return address[11:2] <= 10'h00B && address != ADDR_IRQ_ENABLE;
    endfunction

    function bit mapped(logic [11:0] address);
      return address[11:2] <= 10'h00B || address[11];
    endfunction

    function bit rank_full(int s, int r);
      return rank_count[s][r] == COLUMNS;
    endfunction

    // Checks one APB read against the model. Reads may change the model
    // when they reveal a done event.
    function void check_read(logic [11:0] address, logic [31:0] data, bit slave_error,
                             realtime start_time, realtime end_time);
      logic [31:0] expected;
      logic [31:0] known;
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      expected = 0;
      known = '1;
      if (!mapped(word)) begin
        if (!slave_error) fail($sformatf("read of unmapped 0x%03h ended without pslverr", word));
        return;
      end
      if (slave_error) begin
        fail($sformatf("read of 0x%03h ended with pslverr", word));
        return;
      end
      if (word[11]) begin
        logic [63:0] options[$];
        int t;
        bit found;
        t = int'(word[10:3]);
        table_candidates(t, start_time, end_time, options);
        if (options.size() == 0) return;
        found = 0;
        foreach (options[i]) begin
          if (word[2] && data === options[i][63:32]) found = 1;
          if (!word[2] && data === options[i][31:0]) found = 1;
        end
        if (!found)
          fail($sformatf("table %0d %s read 0x%08h, expected 0x%08h", t, word[2] ? "HI" : "LO",
                         data, word[2] ? options[$][63:32] : options[$][31:0]));
        return;
      end
      case (word)
        ADDR_ARM, ADDR_ABORT: expected = 0;
        ADDR_SLOT_STATE: begin
          for (int s = 0; s < SLOTS; s++) begin
            if (!slot_state_ok(s, int'(data[2 * s +: 2]), start_time))
              fail($sformatf("SLOT_STATE slot %0d reads %0d, model state %0d", s, data[2 * s +: 2], state[s]));
          end
          expected = data & 32'h0000_01FF;
          known = 32'hFFFF_FEFF;
        end
        ADDR_DONE: begin
          for (int s = 0; s < SLOTS; s++) begin
            if (data[s] && done_maybe[s] && !done_value[s] && done_pending[s]) done_event(s);
          end
          expected = {28'b0, done_value};
          known = ~{28'b0, done_maybe};
          for (int s = 0; s < SLOTS; s++) if (done_event_time[s] > start_time) known[s] = 0;
        end
        ADDR_IRQ_ENABLE: expected = {27'b0, irq_enable};
        ADDR_ERROR: expected = {29'b0, error_bits};
        ADDR_ERROR_TAG: expected = error_tag;
        ADDR_DROP_COUNT: expected = drop_count;
        default: begin
          int s;
          s = int'(word[3:2]);
          for (int r = 0; r < RANKS; r++) expected[r] = rank_full(s, r);
          if (dirty[s]) known[14:0] = 0;
        end
      endcase
      if ((data & known) !== (expected & known))
        fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)", word, data, expected, known));
    endfunction

    // Register writes. Returns the pslverr that the model expects, or 2
    // when either is legal. commit_write applies the write once its
    // outcome is known.
    function int expected_write_error(logic [11:0] address, logic [31:0] data);
      logic [11:0] word;
      int slot;
      word = {address[11:2], 2'b00};
      if (!mapped(word)) return 1;
      slot = int'(data[1:0]);
      if (word == ADDR_ARM) begin
        if (data[11:8] == 0) return 1;
        if (state[slot] == QUEUED) return 2;
        return state[slot] != IDLE;
      end
      if (word == ADDR_ABORT) return state[slot] != FILLING;
      return 0;
    endfunction

    function void commit_write(logic [11:0] address, logic [31:0] data, bit slave_error);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (!mapped(word)) begin
        if (!slave_error) fail($sformatf("write to unmapped 0x%03h ended without pslverr", word));
        return;
      end
      case (word)
        ADDR_ARM: begin
          if (!arm(int'(data[1:0]), int'(data[11:8]), int'(data[23:16]), slave_error))
            fail($sformatf("ARM slot %0d count %0d ended with pslverr %0b, model state %0d",
                           data[1:0], data[11:8], slave_error, state[data[1:0]]));
        end
        ADDR_ABORT: begin
          if (!abort(int'(data[1:0]), slave_error))
            fail($sformatf("ABORT slot %0d ended with pslverr %0b, model state %0d",
                           data[1:0], slave_error, state[data[1:0]]));
        end
        default: begin
          if (slave_error) fail($sformatf("write to 0x%03h ended with pslverr", word));
          case (word)
            ADDR_DONE: begin
              for (int s = 0; s < SLOTS; s++) begin
                if (data[s]) begin
                  if (done_pending[s]) begin
                    done_value[s] = 0;
                    done_maybe[s] = 1;
                    done_cleared_pending[s] = 1;
                  end else begin
                    done_value[s] = 0;
                    done_maybe[s] = 0;
                  end
                end
              end
            end
            ADDR_IRQ_ENABLE: irq_enable = data[4:0];
            ADDR_ERROR: error_bits = error_bits & ~data[2:0];
            default: begin
              if (word[11] && !word[2]) staging = data;
            end
          endcase
        end
      endcase
    endfunction

    // Interrupt level once DONE and ERROR have settled; 2 when unknown
    function int expected_irq();
      if ((done_value & ~done_maybe & irq_enable[3:0]) != 0) return 1;
      if (error_bits != 0 && irq_enable[4]) return 1;
      if ((done_maybe & irq_enable[3:0]) != 0) return 2;
      return 0;
    endfunction

    // LLR output

    function int cell_of(int beat, int lane);
      int c;
      int h;
      int q;
      if (lanes == 64) return 64 * beat + lane;
      c = beat / 4;
      h = (beat / 2) % 2;
      q = beat % 2;
      if (lane < 16) return 128 * c + 64 * h + 16 * q + lane;
      return 128 * c + 64 * h + 32 + 16 * q + (lane - 16);
    endfunction

    function bit pending_output();
      return out_queue.size() != 0;
    endfunction

    // Checks one transferred LLR beat; returns 1 on the codeword's last beat
    function bit check_llr(logic [255:0] data, logic [1:0] slot, logic last);
      codeword word;
      logic [63:0] kept[$];
      int beat;
      bit is_last;
      if (out_queue.size() == 0) begin
        fail($sformatf("LLR beat with no codeword expected (slot %0d last %0b)", slot, last));
        return 0;
      end
      word = out_queue[0];
      beat = word.next_beat;
      if (beat == 0) begin
        table_candidates(word.table_index, word.complete_time, $realtime, word.candidates);
        if (word.candidates.size() == 0) begin
          fail($sformatf("table %0d was never written before slot %0d mapped", word.table_index, word.slot));
          word.candidates.push_back('x);
        end
      end
      if (slot !== 2'(word.slot))
        fail($sformatf("LLR beat %0d: llr_slot %0d, expected %0d", beat, slot, word.slot));
      is_last = beat == beats_per_codeword - 1;
      if (last !== is_last)
        fail($sformatf("LLR beat %0d of slot %0d: llr_last %0b", beat, word.slot, last));
      foreach (word.candidates[k]) begin
        bit match;
        match = 1;
        for (int l = 0; l < lanes; l++) begin
          int n;
          n = int'(word.count[cell_of(beat, l)]);
          if (data[4 * l +: 4] !== word.candidates[k][4 * n +: 4]) match = 0;
        end
        if (match) kept.push_back(word.candidates[k]);
      end
      if (kept.size() == 0) begin
        for (int l = 0; l < lanes; l++) begin
          int n;
          n = int'(word.count[cell_of(beat, l)]);
          if (data[4 * l +: 4] !== word.candidates[0][4 * n +: 4]) begin
            fail($sformatf("LLR slot %0d beat %0d lane %0d: 0x%h, expected 0x%h (cell %0d count %0d table %0d)",
                           word.slot, beat, l, data[4 * l +: 4], word.candidates[0][4 * n +: 4],
                           cell_of(beat, l), n, word.table_index));
            break;
          end
        end
        // keep checking the rest against the first candidate
      end else begin
        word.candidates = kept;
      end
      word.next_beat++;
      if (is_last) begin
        void'(out_queue.pop_front());
        if (done_pending[word.slot] && !later_codeword_of(word.slot)) done_event(word.slot);
        return 1;
      end
      return 0;
    endfunction

    function bit later_codeword_of(int s);
      foreach (out_queue[i]) if (out_queue[i].slot == s) return 1;
      return 0;
    endfunction

  endclass

endpackage
