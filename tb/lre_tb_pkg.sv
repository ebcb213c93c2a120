// ------------------------------------------------------------------
// lre_tb_pkg.sv: testbench codes, media image and scoreboard
// ------------------------------------------------------------------

`timescale 1ns/100fs

package lre_tb_pkg;

  // ==================================================================
  // Types and constants
  // ==================================================================

  typedef logic [33:0]  line_t;
  typedef logic [255:0] data_t;
  typedef logic [31:0]  ecc_t;
  typedef logic [31:0]  seq_t;

  typedef struct packed {
    ecc_t  ecc;
    data_t data;
  } beat_t;

  localparam logic [15:0] MARK_RECORD     = 16'h5E01;
  localparam logic [15:0] MARK_NOOP       = 16'h5E02;
  localparam logic [15:0] MARK_CHECKPOINT = 16'h5E03;

  // Register offsets
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_PACE          = 12'h00C;
  localparam logic [11:0] REG_LOG_BASE_LO   = 12'h010;
  localparam logic [11:0] REG_LOG_BASE_HI   = 12'h014;
  localparam logic [11:0] REG_LOG_SIZE      = 12'h018;
  localparam logic [11:0] REG_LOG_HEAD      = 12'h01C;
  localparam logic [11:0] REG_HEAD          = 12'h020;
  localparam logic [11:0] REG_TAIL          = 12'h024;
  localparam logic [11:0] REG_SAVED_HEAD    = 12'h028;
  localparam logic [11:0] REG_CRC_ERRORS    = 12'h02C;
  localparam logic [11:0] REG_CRC_ADDR_LO   = 12'h030;
  localparam logic [11:0] REG_CRC_ADDR_HI   = 12'h034;
  localparam logic [11:0] REG_CRC_SEQ       = 12'h038;
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h03C;
  localparam logic [11:0] REG_ECC_POISONED  = 12'h040;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h044;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h048;
  localparam logic [11:0] REG_RECOVERY_END  = 12'h04C;

  localparam logic [31:0] ID_VALUE = 32'h4C524501;

  // STATUS bits
  localparam int ST_OPEN       = 0;
  localparam int ST_RECOVERING = 1;
  localparam int ST_WALK_EMPTY = 2;
  localparam int ST_CONFLICT   = 3;
  localparam int ST_CKPT_FOUND = 4;

  // Errors placed in a record on its way to the media
  localparam int INJ_NONE        = 0;
  localparam int INJ_LOG_SINGLE  = 1;  // one data bit of the logged beat
  localparam int INJ_LOG_CHECK2  = 2;  // two check bits of one word
  localparam int INJ_LOG_DATA2   = 3;  // two data bits of one word
  localparam int INJ_LOG_CRC     = 4;  // one data bit, check byte made to match
  localparam int INJ_HDR_SINGLE  = 5;  // one bit of the header line
  localparam int INJ_HDR_MARKER  = 6;  // marker changed, check bytes made to match
  localparam int INJ_HOST_SINGLE = 7;  // one data bit flipped by the host

  // Record kinds
  localparam int KIND_RECORD = 0;
  localparam int KIND_NOOP   = 1;

  // Engine phases as the bench drives them
  localparam int PH_CLOSED   = 0;
  localparam int PH_RECOVERY = 1;
  localparam int PH_OPEN     = 2;

  // ==================================================================
  // Reporting
  // ==================================================================

  int    errors;
  int    error_limit = 25;
  string test_name = "";

  // ==================================================================
  // Random numbers
  // ==================================================================

  // The bench keeps its own generator, so a seed repeats in any simulator
  longint unsigned rng_state = 64'h9E3779B97F4A7C15;

  // ==================================================================
  // SEC-DED code
  // ==================================================================

  logic [7:0] columns [64];

  // ==================================================================
  // Log configuration and media contents
  // ==================================================================

  line_t       log_base;
  int unsigned log_size = 512;
  seq_t        log_head_cfg;
  longint unsigned init_salt = 64'h5A5A_1234_9876_C3C3;

  beat_t mem [line_t];
  beat_t mem_prev [line_t];

  // ==================================================================
  // Scoreboard state
  // ==================================================================

  typedef struct {
    line_t line;
    data_t data;
    ecc_t  ecc;
    int    inject;
    int    ordinal;
    bit    logged;
    seq_t  seq;
    bit    live;
    beat_t media;
    bit    checks_pass;
    bit    home_written;
  } write_t;

  typedef struct {
    int    kind;
    line_t line;
    int    write_id;
    bit    torn;
    bit    discarded;
    bit    home_written;
    int    header_corrected;
    int    session;
  } record_t;

  write_t  writes[$];
  int      line_newest [line_t];
  int      line_taken [line_t];
  int      line_logged [line_t];
  int      key_raw [longint unsigned];
  int      key_home [longint unsigned];

  record_t records [seq_t];
  seq_t    slot_seq [int unsigned];
  int      slot_data_write [int unsigned];
  seq_t    line_record [line_t];
  seq_t    line_home [line_t];

  int      phase = PH_CLOSED;
  int      session_id;
  seq_t    next_seq;
  seq_t    session_start;
  seq_t    checkpoint_seq;
  bit      checkpoint_seen;
  seq_t    expected_recovery_end;
  bit      expected_checkpoint_found;
  seq_t    last_home_seq;
  bit      any_home;
  bit      recovery_checkpoint_done;

  // Expected counters since the last core reset
  int      expect_corrected;
  int      expect_poisoned;
  int      expect_crc_errors;
  line_t   expect_crc_line;
  seq_t    expect_crc_seq;
  int      injected_recovery_words;

  // Host reads in flight, by host tag
  bit      read_busy [256];
  bit      read_at_media [256];
  line_t   read_line [256];
  int      read_expect [256];
  typedef struct {
    logic [7:0] tag;
    beat_t      beat;
  } return_t;
  return_t host_returns[$];

  // Port statistics
  longint  count_log_writes;
  longint  count_noops;
  longint  count_home_writes;
  longint  count_checkpoints;
  longint  count_host_reads;
  longint  count_walker_reads;

  // ==================================================================
  // Functions
  // ==================================================================

  // Static methods of a class keep one copy of each in the compiled
  // bench, where package functions would be expanded at every call
  class board;

    // Reporting
    static function void fail(string message);
      errors++;
      $display("ERROR %0.3f ns: %s", $realtime, message);
      if (errors >= error_limit) begin
        $display("error limit reached");
        $display("BENCH FAIL");
        $fatal(1, "%0d checks failed", errors);
      end
    endfunction

    static function void note(string message);
      $display("NOTE %0.3f ns: %s", $realtime, message);
    endfunction

    // Random numbers
    static function void rng_seed(longint unsigned seed);
      rng_state = seed * 64'hD1B54A32D192ED03 + 64'h8CB92BA72F3D8DD7;
      if (rng_state == 0) rng_state = 1;
    endfunction

    static function longint unsigned rand64();
      rng_state = rng_state ^ (rng_state >> 12);
      rng_state = rng_state ^ (rng_state << 25);
      rng_state = rng_state ^ (rng_state >> 27);
      return rng_state * 64'h2545F4914F6CDD1D;
    endfunction

    static function int unsigned urange(int unsigned low, int unsigned high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(rand64() % span);
    endfunction

    static function bit chance(int percent);
      if (percent >= 100) return 1'b1;
      if (percent <= 0) return 1'b0;
      return (rand64() % 100) < longint'(percent);
    endfunction

    static function data_t rand_data();
      data_t value;
      for (int k = 0; k < 4; k++) value[64*k +: 64] = rand64();
      return value;
    endfunction

    static function longint unsigned mix64(longint unsigned value);
      value = value + 64'h9E3779B97F4A7C15;
      value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
      value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
      return value ^ (value >> 31);
    endfunction

    // SEC-DED code
    static function void codes_init();
      int count;
      count = 0;
      for (int value = 0; value < 256; value++) begin
        if ($countones(value[7:0]) == 3) begin
          columns[count] = value[7:0];
          count++;
        end
      end
      for (int value = 0; value < 256; value++) begin
        if ($countones(value[7:0]) == 5 && count < 64) begin
          columns[count] = value[7:0];
          count++;
        end
      end
    endfunction

    static function logic [7:0] check_byte(logic [63:0] word);
      logic [7:0] check;
      check = 8'h00;
      for (int i = 0; i < 64; i++) begin
        if (word[i]) check = check ^ columns[i];
      end
      return check;
    endfunction

    static function ecc_t line_check(data_t data);
      ecc_t ecc;
      for (int k = 0; k < 4; k++) ecc[8*k +: 8] = check_byte(data[64*k +: 64]);
      return ecc;
    endfunction

    // Status 0 clean, 1 corrected, 2 uncorrectable
    static function int decode_word(logic [63:0] word, logic [7:0] check, output logic [63:0] fixed);
      logic [7:0] syndrome;
      syndrome = check ^ check_byte(word);
      fixed = word;
      if (syndrome == 8'h00) return 0;
      for (int i = 0; i < 64; i++) begin
        if (columns[i] == syndrome) begin
          fixed[i] = ~word[i];
          return 1;
        end
      end
      if ($countones(syndrome) == 1) return 1;
      return 2;
    endfunction

    static function data_t corrected(beat_t beat);
      data_t result;
      logic [63:0] fixed;
      for (int k = 0; k < 4; k++) begin
        void'(decode_word(beat.data[64*k +: 64], beat.ecc[8*k +: 8], fixed));
        result[64*k +: 64] = fixed;
      end
      return result;
    endfunction

    static function int count_status(beat_t beat, int status);
      int count;
      logic [63:0] fixed;
      count = 0;
      for (int k = 0; k < 4; k++) begin
        if (decode_word(beat.data[64*k +: 64], beat.ecc[8*k +: 8], fixed) == status) count++;
      end
      return count;
    endfunction

    // Home line written by the replay of a logged beat
    static function beat_t home_image(beat_t logged, bit checks_pass);
      beat_t result;
      logic [63:0] fixed;
      int status;
      for (int k = 0; k < 4; k++) begin
        status = decode_word(logged.data[64*k +: 64], logged.ecc[8*k +: 8], fixed);
        result.data[64*k +: 64] = fixed;
        if (checks_pass && status != 2) result.ecc[8*k +: 8] = check_byte(fixed);
        else result.ecc[8*k +: 8] = check_byte(fixed) ^ 8'h7F;
      end
      return result;
    endfunction

    static function int poison_words(beat_t beat);
      int count;
      count = 0;
      for (int k = 0; k < 4; k++) begin
        if (beat.ecc[8*k +: 8] == (check_byte(beat.data[64*k +: 64]) ^ 8'h7F)) count++;
      end
      return count;
    endfunction

    // CRC-32C and record formats
    static function logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
      crc = crc ^ {24'h0, value};
      for (int i = 0; i < 8; i++) begin
        if (crc[0]) crc = (crc >> 1) ^ 32'h82F63B78;
        else crc = crc >> 1;
      end
      return crc;
    endfunction

    static function logic [31:0] record_crc(logic [63:0] word0, seq_t seq, data_t data);
      logic [31:0] crc;
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < 8; i++) crc = crc_byte(crc, word0[8*i +: 8]);
      for (int i = 0; i < 4; i++) crc = crc_byte(crc, seq[8*i +: 8]);
      for (int i = 0; i < 32; i++) crc = crc_byte(crc, data[8*i +: 8]);
      return ~crc;
    endfunction

    static function beat_t make_header(logic [15:0] marker, line_t line, seq_t seq, data_t data);
      beat_t header;
      logic [63:0] word0;
      word0 = {marker, 14'h0, line};
      header.data = {128'h0, record_crc(word0, seq, data), seq, word0};
      header.ecc = line_check(header.data);
      return header;
    endfunction

    // Check values of the specification
    static function void codes_self_test();
      logic [31:0] crc;
      string digits;
      data_t data;
      digits = "123456789";
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < 9; i++) crc = crc_byte(crc, digits[i]);
      if (~crc != 32'hE3069283) fail($sformatf("bench CRC-32C of 123456789 is %h", ~crc));
      for (int i = 0; i < 32; i++) data[8*i +: 8] = 8'(12 + i);
      crc = record_crc(64'h0706050403020100, 32'h0B0A0908, data);
      if (crc != 32'h8C580FA3) fail($sformatf("bench CRC-32C of 0..43 is %h", crc));
      if (check_byte(64'h0123456789ABCDEF) != 8'h42) fail("bench check byte of 0123456789ABCDEF");
      if (check_byte(64'hFFFFFFFFFFFFFFFF) != 8'hD8) fail("bench check byte of all ones");
      if (check_byte(64'h1) != 8'h07) fail("bench check byte of bit 0");
    endfunction

    static function beat_t init_beat(line_t line);
      beat_t beat;
      for (int k = 0; k < 4; k++) beat.data[64*k +: 64] = mix64({28'h0, line, k[1:0]} ^ init_salt);
      beat.ecc = line_check(beat.data);
      return beat;
    endfunction

    // Media contents
    static function beat_t make_beat(data_t data, ecc_t ecc);
      beat_t beat;
      beat.data = data;
      beat.ecc = ecc;
      return beat;
    endfunction

    static function beat_t mem_read(line_t line);
      if (mem.exists(line)) return mem[line];
      return init_beat(line);
    endfunction

    static function bit in_log(line_t line);
      return line >= log_base && (line - log_base) < line_t'(2 * log_size);
    endfunction

    static function line_t checkpoint_line();
      return log_base + line_t'(2 * log_size);
    endfunction

    static function int unsigned slot_of(line_t line);
      return int'((line - log_base) >> 1);
    endfunction

    static function line_t header_line(seq_t seq);
      return log_base + line_t'(2 * (seq & (log_size - 1)));
    endfunction

    // a is older than b
    static function bit seq_before(seq_t a, seq_t b);
      seq_t difference;
      difference = b - a;
      return difference != 0 && difference[31] == 1'b0;
    endfunction

    // Host side
    static function int sb_host_write(line_t line, data_t data, ecc_t ecc, int inject);
      write_t entry;
      int id;
      entry.line = line;
      entry.data = data;
      entry.ecc = ecc;
      entry.inject = inject;
      entry.ordinal = line_taken.exists(line) ? line_taken[line] : 0;
      entry.logged = 1'b0;
      entry.seq = '0;
      entry.live = 1'b1;
      entry.media = make_beat(data, ecc);
      entry.checks_pass = 1'b1;
      entry.home_written = 1'b0;
      id = writes.size();
      writes.push_back(entry);
      line_taken[line] = entry.ordinal + 1;
      line_newest[line] = id;
      if (key_raw.exists(data[63:0])) fail($sformatf("bench reused write data %h", data[63:0]));
      key_raw[data[63:0]] = id;
      return id;
    endfunction

    static function void sb_host_read(logic [7:0] tag, line_t line);
      if (read_busy[tag]) fail($sformatf("bench reused host tag %0d", tag));
      read_busy[tag] = 1'b1;
      read_at_media[tag] = 1'b0;
      read_line[tag] = line;
      read_expect[tag] = line_newest.exists(line) ? line_newest[line] : -1;
    endfunction

    // Copies of the line that a read may return
    static function bit read_matches(int id, line_t line, beat_t beat);
      write_t entry;
      beat_t raw;
      if (id < 0) return beat == init_beat(line);
      entry = writes[id];
      raw = make_beat(entry.data, entry.ecc);
      if (beat == raw) return 1'b1;
      if (beat == entry.media) return 1'b1;
      if (beat == home_image(entry.media, entry.checks_pass)) return 1'b1;
      return 1'b0;
    endfunction

    static function void sb_check_read(logic [7:0] tag, data_t data, ecc_t ecc);
      beat_t beat;
      beat = make_beat(data, ecc);
      if (!read_busy[tag]) begin
        fail($sformatf("read data with tag %0d, which has no read outstanding", tag));
        return;
      end
      if (!read_at_media[tag]) fail($sformatf("read data with tag %0d before its media read", tag));
      if (host_returns.size() == 0) begin
        fail($sformatf("read data with tag %0d that the media has not returned", tag));
      end else begin
        if (host_returns[0].tag != tag) begin
          fail($sformatf("read data with tag %0d out of media return order (next is %0d)", tag, host_returns[0].tag));
        end else if (host_returns[0].beat != beat) begin
          fail($sformatf("read data with tag %0d differs from what the media returned", tag));
        end
        void'(host_returns.pop_front());
      end
      if (!read_matches(read_expect[tag], read_line[tag], beat)) begin
        fail($sformatf("read of line %h (tag %0d) returned %h/%h, expected write %0d", read_line[tag], tag,
                       data[63:0], ecc, read_expect[tag]));
      end
      read_busy[tag] = 1'b0;
      read_at_media[tag] = 1'b0;
    endfunction

    // Media side
    // A slot may be rewritten only once a checkpoint has passed its record
    static function void check_slot_free(int unsigned slot, string what);
      seq_t old;
      if (!slot_seq.exists(slot)) return;
      old = slot_seq[slot];
      if (!checkpoint_seen || !seq_before(old, checkpoint_seq)) begin
        fail($sformatf("%s overwrites slot %0d of record %h, saved head %h", what, slot, old, checkpoint_seq));
      end
    endfunction

    static function beat_t log_data_write(int unsigned slot, beat_t beat);
      beat_t stored;
      int id;
      int word;
      int bit_a;
      int bit_b;
      stored = beat;
      if (phase != PH_OPEN) fail($sformatf("log data written to slot %0d while the engine is not open", slot));
      check_slot_free(slot, "data beat");
      if (!key_raw.exists(beat.data[63:0])) begin
        fail($sformatf("data beat in slot %0d matches no host write", slot));
        return stored;
      end
      id = key_raw[beat.data[63:0]];
      if (writes[id].data != beat.data || writes[id].ecc != beat.ecc) begin
        fail($sformatf("data beat in slot %0d differs from host write %0d", slot, id));
      end
      if (writes[id].logged) fail($sformatf("host write %0d logged twice", id));
      if (!writes[id].live) fail($sformatf("host write %0d logged after it was dropped", id));
      foreach (slot_data_write[other]) begin
        if (slot_data_write[other] == id) fail($sformatf("data beat of host write %0d sent twice", id));
      end

      word = urange(0, 3);
      bit_a = urange(0, 63);
      bit_b = (bit_a + urange(1, 63)) % 64;
      case (writes[id].inject)
        INJ_LOG_SINGLE: begin
          stored.data[64*word + bit_a] = ~stored.data[64*word + bit_a];
        end
        INJ_LOG_CHECK2: begin
          stored.ecc[8*word + bit_a % 8] = ~stored.ecc[8*word + bit_a % 8];
          stored.ecc[8*word + (bit_a + 1 + bit_b % 7) % 8] = ~stored.ecc[8*word + (bit_a + 1 + bit_b % 7) % 8];
        end
        INJ_LOG_DATA2: begin
          stored.data[64*word + bit_a] = ~stored.data[64*word + bit_a];
          stored.data[64*word + bit_b] = ~stored.data[64*word + bit_b];
          writes[id].checks_pass = 1'b0;
        end
        INJ_LOG_CRC: begin
          stored.data[64*word + bit_a] = ~stored.data[64*word + bit_a];
          stored.ecc[8*word +: 8] = check_byte(stored.data[64*word +: 64]);
          writes[id].checks_pass = 1'b0;
        end
        default: ;
      endcase
      writes[id].media = stored;
      key_home[corrected(stored)[63:0]] = id;
      slot_data_write[slot] = id;
      count_log_writes++;
      return stored;
    endfunction

    static function beat_t log_header_write(int unsigned slot, beat_t beat);
      beat_t stored;
      logic [15:0] marker;
      line_t line;
      seq_t seq;
      logic [31:0] crc;
      int id;
      int position;
      stored = beat;
      count_log_writes++;
      if (phase != PH_OPEN) fail($sformatf("log header written to slot %0d while the engine is not open", slot));
      check_slot_free(slot, "header");
      marker = beat.data[63:48];
      line = beat.data[33:0];
      seq = beat.data[95:64];
      crc = beat.data[127:96];
      if (beat.ecc != line_check(beat.data)) fail($sformatf("header in slot %0d has wrong check bytes", slot));
      if (beat.data[47:34] != 0 || beat.data[255:128] != 0) fail($sformatf("header in slot %0d has nonzero reserved bits", slot));
      if (seq != next_seq) fail($sformatf("header number %h, expected %h", seq, next_seq));
      if ((seq & (log_size - 1)) != slot) fail($sformatf("header %h in slot %0d", seq, slot));
      if (!seq_before(seq, checkpoint_seq + seq_t'(log_size))) begin
        fail($sformatf("record %h allocated at or beyond saved head %h plus LOG_SIZE", seq, checkpoint_seq));
      end
      if (marker == MARK_RECORD) begin
        if (!slot_data_write.exists(slot)) begin
          fail($sformatf("record header %h without its data beat", seq));
        end else begin
          id = slot_data_write[slot];
          slot_data_write.delete(slot);
          if (line != writes[id].line) fail($sformatf("record %h names line %h, host wrote %h", seq, line, writes[id].line));
          if (crc != record_crc({MARK_RECORD, 14'h0, line}, seq, corrected(make_beat(writes[id].data, writes[id].ecc)))) begin
            fail($sformatf("record %h has a wrong CRC", seq));
          end
          if (writes[id].ordinal != (line_logged.exists(line) ? line_logged[line] : 0)) begin
            fail($sformatf("record %h logs write %0d of line %h out of order", seq, writes[id].ordinal, line));
          end
          line_logged[line] = line_logged.exists(line) ? line_logged[line] + 1 : 1;
          writes[id].logged = 1'b1;
          writes[id].seq = seq;
          records[seq] = '{kind: KIND_RECORD, line: line, write_id: id, torn: 0, discarded: 0, home_written: 0,
                           header_corrected: 0, session: session_id};
          line_record[line] = seq;

          position = urange(0, 127);
          case (writes[id].inject)
            INJ_HDR_SINGLE: begin
              stored.data[position] = ~stored.data[position];
              records[seq].header_corrected = 1;
            end
            INJ_HDR_MARKER: begin
              stored.data[48] = ~stored.data[48];
              stored.data[50] = ~stored.data[50];
              stored.ecc = line_check(stored.data);
              writes[id].checks_pass = 1'b0;
            end
            default: ;
          endcase
        end
      end else if (marker == MARK_NOOP) begin
        count_noops++;
        if (crc != record_crc({MARK_NOOP, 14'h0, line}, seq, '0)) fail($sformatf("no-op %h has a wrong CRC", seq));
        if (!line_taken.exists(line) || line_taken[line] <= (line_logged.exists(line) ? line_logged[line] : 0)) begin
          fail($sformatf("no-op %h names line %h, which has no write waiting", seq, line));
        end
        records[seq] = '{kind: KIND_NOOP, line: line, write_id: -1, torn: 0, discarded: 0, home_written: 0,
                         header_corrected: 0, session: session_id};
      end else begin
        fail($sformatf("header %h with marker %h", seq, marker));
      end
      slot_seq[slot] = seq;
      next_seq = seq + 1;
      return stored;
    endfunction

    // Every line whose newest logged record is below the new head must be home
    static function void check_durable(seq_t head);
      seq_t newest;
      foreach (line_record[line]) begin
        newest = line_record[line];
        if (seq_before(newest, head)) begin
          if (!line_home.exists(line) || line_home[line] != newest) begin
            fail($sformatf("checkpoint %h passes record %h of line %h before it is home or superseded on the media",
                           head, newest, line));
          end
        end
      end
    endfunction

    // The recovery checkpoint may be accepted only once every surviving record is home
    static function void check_recovered_home(seq_t head);
      int id;
      int missing;
      missing = 0;
      foreach (line_newest[line]) begin
        id = line_newest[line];
        if (!writes[id].logged || !writes[id].live) continue;
        if (mem_read(line) != home_image(writes[id].media, writes[id].checks_pass)) begin
          missing++;
          if (missing <= 3) fail($sformatf("recovery checkpoint %h accepted before record %h of line %h is home", head,
                                           writes[id].seq, line));
        end
      end
      if (missing > 3) fail($sformatf("recovery checkpoint %h accepted before %0d more records are home", head, missing - 3));
    endfunction

    static function beat_t checkpoint_write(beat_t beat);
      seq_t head;
      count_checkpoints++;
      head = beat.data[95:64];
      if (beat.ecc != line_check(beat.data)) fail("checkpoint has wrong check bytes");
      if (beat.data[63:48] != MARK_CHECKPOINT || beat.data[47:0] != 0 || beat.data[255:128] != 0) begin
        fail($sformatf("checkpoint line malformed: %h", beat.data[127:0]));
      end
      if (beat.data[127:96] != record_crc({MARK_CHECKPOINT, 48'h0}, head, '0)) fail("checkpoint has a wrong CRC");
      if (phase == PH_RECOVERY) begin
        if (head != expected_recovery_end + seq_t'(log_size)) begin
          fail($sformatf("recovery checkpoint holds %h, expected %h", head, expected_recovery_end + seq_t'(log_size)));
        end
        check_recovered_home(head);
        recovery_checkpoint_done = 1'b1;
        phase = PH_OPEN;
        next_seq = head;
        session_start = head;
        session_id++;
      end else if (phase == PH_OPEN) begin
        if (checkpoint_seen && seq_before(head, checkpoint_seq)) fail($sformatf("checkpoint %h goes back from %h", head, checkpoint_seq));
        if (seq_before(next_seq, head)) fail($sformatf("checkpoint %h beyond the tail %h", head, next_seq));
        check_durable(head);
      end else begin
        fail("checkpoint written while the engine is closed");
      end
      checkpoint_seq = head;
      checkpoint_seen = 1'b1;
      return beat;
    endfunction

    static function beat_t home_write(line_t line, beat_t beat);
      int id;
      seq_t seq;
      beat_t expected;
      count_home_writes++;
      if (phase == PH_CLOSED) fail($sformatf("home write to %h while the engine is closed", line));
      if (!key_home.exists(beat.data[63:0])) begin
        fail($sformatf("write to line %h matches no logged record", line));
        return beat;
      end
      id = key_home[beat.data[63:0]];
      expected = home_image(writes[id].media, writes[id].checks_pass);
      if (line != writes[id].line) fail($sformatf("home write of write %0d to line %h, expected %h", id, line, writes[id].line));
      if (beat != expected) begin
        fail($sformatf("home write of line %h: %h/%h, expected %h/%h", line, beat.data[63:0], beat.ecc,
                       expected.data[63:0], expected.ecc));
      end
      if (!writes[id].logged) fail($sformatf("home write of write %0d before its record", id));
      if (!writes[id].live) fail($sformatf("home write of write %0d, whose record the recovery discarded", id));
      seq = writes[id].seq;
      if (phase == PH_OPEN && recovery_checkpoint_done) begin
        if (any_home && !seq_before(last_home_seq, seq)) begin
          fail($sformatf("home write of record %h after record %h", seq, last_home_seq));
        end
        if (line_home.exists(line) && !seq_before(line_home[line], seq)) begin
          fail($sformatf("home write of record %h over newer record %h", seq, line_home[line]));
        end
      end
      last_home_seq = seq;
      any_home = 1'b1;
      expect_poisoned += poison_words(expected);
      if (!writes[id].checks_pass) begin
        expect_crc_errors++;
        expect_crc_line = line;
        expect_crc_seq = seq;
      end
      if (records.exists(seq)) begin
        expect_corrected += count_status(writes[id].media, 1) + records[seq].header_corrected;
        records[seq].home_written = 1'b1;
      end
      writes[id].home_written = 1'b1;
      line_home[line] = seq;
      return beat;
    endfunction

    // Stored image of an accepted media write
    static function beat_t sb_media_write(line_t line, beat_t beat);
      if (line == checkpoint_line()) return checkpoint_write(beat);
      if (in_log(line)) begin
        if (((line - log_base) & 1) == 1) return log_data_write(slot_of(line), beat);
        return log_header_write(slot_of(line), beat);
      end
      return home_write(line, beat);
    endfunction

    static function void sb_media_read(line_t line, logic [8:0] tag);
      int unsigned slot;
      logic [7:0] host_tag;
      if (!tag[8]) begin
        count_host_reads++;
        host_tag = tag[7:0];
        if (!read_busy[host_tag]) begin
          fail($sformatf("media read with host tag %0d, which has no read outstanding", host_tag));
          return;
        end
        if (read_at_media[host_tag]) fail($sformatf("host read with tag %0d sent to the media twice", host_tag));
        read_at_media[host_tag] = 1'b1;
        if (line == read_line[host_tag]) return;
        if (in_log(line) && ((line - log_base) & 1) == 1) begin
          slot = slot_of(line);
          if (!slot_seq.exists(slot) || records[slot_seq[slot]].line != read_line[host_tag]
              || records[slot_seq[slot]].kind != KIND_RECORD) begin
            fail($sformatf("host read of line %h went to log slot %0d of another line", read_line[host_tag], slot));
          end
          return;
        end
        fail($sformatf("host read of line %h went to line %h", read_line[host_tag], line));
        return;
      end

      count_walker_reads++;
      if (phase == PH_CLOSED) fail($sformatf("walker read of %h while the engine is closed", line));
      if (line == checkpoint_line()) begin
        if (phase != PH_RECOVERY) fail("walker read of the checkpoint in normal operation");
        return;
      end
      if (!in_log(line)) begin
        fail($sformatf("walker read outside the log at %h", line));
        return;
      end
      slot = slot_of(line);
      if (tag[7:1] != 7'(slot % 128)) fail($sformatf("walker read of slot %0d with tag %h", slot, tag));
      if (phase == PH_OPEN && recovery_checkpoint_done) begin
        if (!slot_seq.exists(slot) || records[slot_seq[slot]].kind != KIND_RECORD) begin
          fail($sformatf("walker read of slot %0d, which holds no committed record", slot));
        end else if (records[slot_seq[slot]].home_written) begin
          fail($sformatf("walker read of record %h after its home write", slot_seq[slot]));
        end
      end
    endfunction

    // Recovery over the media contents
    static function bit record_valid(seq_t seq);
      beat_t header;
      beat_t data_line;
      data_t header_data;
      data_t fixed_data;
      logic [15:0] marker;
      header = mem_read(header_line(seq));
      data_line = mem_read(header_line(seq) + 1);
      header_data = corrected(header);
      marker = header_data[63:48];
      if (header_data[95:64] != seq) return 1'b0;
      if (marker == MARK_RECORD) fixed_data = corrected(data_line);
      else if (marker == MARK_NOOP) fixed_data = '0;
      else return 1'b0;
      return header_data[127:96] == record_crc(header_data[63:0], seq, fixed_data);
    endfunction

    static function bit media_checkpoint(output seq_t head);
      data_t line_data;
      line_data = corrected(mem_read(checkpoint_line()));
      head = line_data[95:64];
      if (line_data[63:48] != MARK_CHECKPOINT) return 1'b0;
      return line_data[127:96] == record_crc(line_data[63:0], head, '0);
    endfunction

    static function seq_t media_recovery_end(output bit found, output seq_t start);
      seq_t seq;
      found = media_checkpoint(start);
      if (!found) start = log_head_cfg;
      seq = start;
      for (int i = 0; i < int'(log_size); i++) begin
        if (!record_valid(seq)) return seq;
        seq = seq + 1;
      end
      return seq;
    endfunction

    // Power failure
    // The header of a logged record reverts to its old contents on the media
    static function void sb_tear(seq_t seq);
      line_t line;
      line = header_line(seq);
      mem[line] = mem_prev.exists(line) ? mem_prev[line] : init_beat(line);
      if (records.exists(seq)) records[seq].torn = 1'b1;
    endfunction

    // The oldest record that can be torn at a power failure. The engine may
    // count on any accepted header, so a tear must spare every record that
    // stands in for an older record below the saved head that is not home.
    static function seq_t tear_floor(seq_t head);
      seq_t  below [line_t];
      seq_t  above [line_t];
      seq_t  floor;
      line_t line;
      foreach (records[seq]) begin
        if (records[seq].session != session_id || records[seq].kind != KIND_RECORD || records[seq].discarded) continue;
        line = records[seq].line;
        if (seq_before(seq, head)) begin
          if (!below.exists(line)) below[line] = seq;
          else if (seq_before(below[line], seq)) below[line] = seq;
        end else begin
          if (!above.exists(line)) above[line] = seq;
          else if (seq_before(seq, above[line])) above[line] = seq;
        end
      end
      floor = head;
      foreach (below[key]) begin
        if (line_home.exists(key) && !seq_before(line_home[key], below[key])) continue;
        if (above.exists(key) && !seq_before(above[key], floor)) floor = above[key] + 1;
      end
      return floor;
    endfunction

    // One bit of a line flipped on the media
    static function void sb_flip(line_t line, int position);
      beat_t beat;
      beat = mem_read(line);
      beat.data[position] = ~beat.data[position];
      mem[line] = beat;
    endfunction

    // Expected outcome of a recovery over the media as it is now
    static function void sb_expect_recovery();
      seq_t start;
      bit found;
      expected_recovery_end = media_recovery_end(found, start);
      expected_checkpoint_found = found;
    endfunction

    // Engine state is lost: records at and beyond the end of the log are dropped
    static function void sb_power_fail(bit check_durable_end);
      seq_t end_seq;
      seq_t first_gap;
      seq_t seq;
      seq_t start;
      bit found;

      end_seq = media_recovery_end(found, start);
      expected_recovery_end = end_seq;
      expected_checkpoint_found = found;

      first_gap = session_start;
      while (seq_before(first_gap, next_seq) && records.exists(first_gap) && !records[first_gap].torn) first_gap++;
      if (check_durable_end && phase == PH_OPEN && end_seq != first_gap) begin
        fail($sformatf("media log ends at %h, but every record up to %h was logged", end_seq, first_gap));
      end

      foreach (records[seq_key]) begin
        if (records[seq_key].session == session_id && !seq_before(seq_key, end_seq)) records[seq_key].discarded = 1'b1;
      end
      for (int id = 0; id < writes.size(); id++) begin
        if (!writes[id].live) continue;
        if (!writes[id].logged) begin
          writes[id].live = 1'b0;
        end else if (records.exists(writes[id].seq)) begin
          // The record is read only under the exists test. Verilator may evaluate
          // every operand of a longer && chain, and its read of a missing key
          // inserts a default record.
          if (records[writes[id].seq].write_id == id && records[writes[id].seq].discarded) writes[id].live = 1'b0;
        end
      end

      line_newest.delete();
      line_record.delete();
      for (int id = 0; id < writes.size(); id++) begin
        if (writes[id].live) begin
          line_newest[writes[id].line] = id;
          if (records.exists(writes[id].seq) && records[writes[id].seq].write_id == id) line_record[writes[id].line] = writes[id].seq;
          else line_record.delete(writes[id].line);
        end
      end
      // Writes taken but not logged are gone, so the per-line count restarts
      line_taken.delete();
      line_logged.delete();
      foreach (line_newest[line]) begin
        line_taken[line] = writes[line_newest[line]].ordinal + 1;
        line_logged[line] = line_taken[line];
      end
      for (int id = 0; id < writes.size(); id++) begin
        if (writes[id].live) writes[id].ordinal = line_taken[writes[id].line] - 1;
      end

      slot_data_write.delete();
      for (int tag = 0; tag < 256; tag++) begin
        read_busy[tag] = 1'b0;
        read_at_media[tag] = 1'b0;
      end
      host_returns.delete();
      any_home = 1'b0;
      phase = PH_CLOSED;
      recovery_checkpoint_done = 1'b0;
      expect_corrected = 0;
      expect_poisoned = 0;
      expect_crc_errors = 0;
      injected_recovery_words = 0;
    endfunction

    // Forget the log, for a new configuration on a fresh region
    static function void sb_new_log();
      records.delete();
      line_record.delete();
      line_home.delete();
      slot_seq.delete();
      slot_data_write.delete();
      checkpoint_seen = 1'b0;
    endfunction

  endclass

  // ==================================================================
  // Package-level names
  // ==================================================================

  function automatic void fail(string message);
    board::fail(message);
  endfunction

  function automatic void note(string message);
    board::note(message);
  endfunction

  function automatic void rng_seed(longint unsigned seed);
    board::rng_seed(seed);
  endfunction

  function automatic longint unsigned rand64();
    return board::rand64();
  endfunction

  function automatic int unsigned urange(int unsigned low, int unsigned high);
    return board::urange(low, high);
  endfunction

  function automatic bit chance(int percent);
    return board::chance(percent);
  endfunction

  function automatic data_t rand_data();
    return board::rand_data();
  endfunction

  function automatic longint unsigned mix64(longint unsigned value);
    return board::mix64(value);
  endfunction

  function automatic void codes_init();
    board::codes_init();
  endfunction

  function automatic logic [7:0] check_byte(logic [63:0] word);
    return board::check_byte(word);
  endfunction

  function automatic ecc_t line_check(data_t data);
    return board::line_check(data);
  endfunction

  function automatic int decode_word(logic [63:0] word, logic [7:0] check, output logic [63:0] fixed);
    return board::decode_word(word, check, fixed);
  endfunction

  function automatic data_t corrected(beat_t beat);
    return board::corrected(beat);
  endfunction

  function automatic int count_status(beat_t beat, int status);
    return board::count_status(beat, status);
  endfunction

  function automatic beat_t home_image(beat_t logged, bit checks_pass);
    return board::home_image(logged, checks_pass);
  endfunction

  function automatic int poison_words(beat_t beat);
    return board::poison_words(beat);
  endfunction

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
    return board::crc_byte(crc, value);
  endfunction

  function automatic logic [31:0] record_crc(logic [63:0] word0, seq_t seq, data_t data);
    return board::record_crc(word0, seq, data);
  endfunction

  function automatic beat_t make_header(logic [15:0] marker, line_t line, seq_t seq, data_t data);
    return board::make_header(marker, line, seq, data);
  endfunction

  function automatic void codes_self_test();
    board::codes_self_test();
  endfunction

  function automatic beat_t init_beat(line_t line);
    return board::init_beat(line);
  endfunction

  function automatic beat_t make_beat(data_t data, ecc_t ecc);
    return board::make_beat(data, ecc);
  endfunction

  function automatic beat_t mem_read(line_t line);
    return board::mem_read(line);
  endfunction

  function automatic bit in_log(line_t line);
    return board::in_log(line);
  endfunction

  function automatic line_t checkpoint_line();
    return board::checkpoint_line();
  endfunction

  function automatic int unsigned slot_of(line_t line);
    return board::slot_of(line);
  endfunction

  function automatic line_t header_line(seq_t seq);
    return board::header_line(seq);
  endfunction

  function automatic bit seq_before(seq_t a, seq_t b);
    return board::seq_before(a, b);
  endfunction

  function automatic int sb_host_write(line_t line, data_t data, ecc_t ecc, int inject);
    return board::sb_host_write(line, data, ecc, inject);
  endfunction

  function automatic void sb_host_read(logic [7:0] tag, line_t line);
    board::sb_host_read(tag, line);
  endfunction

  function automatic bit read_matches(int id, line_t line, beat_t beat);
    return board::read_matches(id, line, beat);
  endfunction

  function automatic void sb_check_read(logic [7:0] tag, data_t data, ecc_t ecc);
    board::sb_check_read(tag, data, ecc);
  endfunction

  function automatic void check_slot_free(int unsigned slot, string what);
    board::check_slot_free(slot, what);
  endfunction

  function automatic beat_t log_data_write(int unsigned slot, beat_t beat);
    return board::log_data_write(slot, beat);
  endfunction

  function automatic beat_t log_header_write(int unsigned slot, beat_t beat);
    return board::log_header_write(slot, beat);
  endfunction

  function automatic void check_durable(seq_t head);
    board::check_durable(head);
  endfunction

  function automatic beat_t checkpoint_write(beat_t beat);
    return board::checkpoint_write(beat);
  endfunction

  function automatic beat_t home_write(line_t line, beat_t beat);
    return board::home_write(line, beat);
  endfunction

  function automatic beat_t sb_media_write(line_t line, beat_t beat);
    return board::sb_media_write(line, beat);
  endfunction

  function automatic void sb_media_read(line_t line, logic [8:0] tag);
    board::sb_media_read(line, tag);
  endfunction

  function automatic bit record_valid(seq_t seq);
    return board::record_valid(seq);
  endfunction

  function automatic bit media_checkpoint(output seq_t head);
    return board::media_checkpoint(head);
  endfunction

  function automatic seq_t media_recovery_end(output bit found, output seq_t start);
    return board::media_recovery_end(found, start);
  endfunction

  function automatic void sb_tear(seq_t seq);
    board::sb_tear(seq);
  endfunction

  function automatic seq_t tear_floor(seq_t head);
    return board::tear_floor(head);
  endfunction

  function automatic void sb_flip(line_t line, int position);
    board::sb_flip(line, position);
  endfunction

  function automatic void sb_expect_recovery();
    board::sb_expect_recovery();
  endfunction

  function automatic void sb_power_fail(bit check_durable_end);
    board::sb_power_fail(check_durable_end);
  endfunction

  function automatic void sb_new_log();
    board::sb_new_log();
  endfunction
endpackage
