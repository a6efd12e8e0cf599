`timescale 1ns/1ps
// MRAM array model of the four bank groups, with its timing and codeword checks
package ldc_mram_model_pkg;
  import ldc_tb_common::*;
  import ldc_ref_model_pkg::*;

  localparam int READ_BUSY = 4;
  localparam int WRITE_BUSY = 12;
  localparam int READ_LATENCY = 4;

  typedef struct {
    longint due;
    int line;
    int beat;
    codeword_t word;
    codeword_t error;
    longint version;
    int epoch;
    bit scrub;
    int read_kind;
  } return_t;

  class ldc_mram_model extends ldc_line_store;
    ldc_ref_model reference;

    // Stored lines: clean codewords, injected errors, content version
    codeword_t stored0 [int];
    codeword_t stored1 [int];
    codeword_t error0 [int];
    codeword_t error1 [int];
    longint version [int];
    bit undefined [int];
    bit restore_due [int];
    codeword_t armed0 [int];
    codeword_t armed1 [int];
    bit version_written [longint];
    int restore_due_count [4];

    // Reset state, set by the testbench
    int epoch;
    bit in_reset;
    bit reset_window;
    longint release_cycle;

    // Command timing
    longint bank_cycle [4][8];
    bit bank_write [4][8];
    bit bank_used [4][8];
    longint last_cycle [4];
    bit last_write [4];
    bit last_used [4];

    // Write whose beat 1 is due
    bit write_open [4];
    int write_line [4];
    codeword_t write_word0 [4];
    bit write_in_window [4];

    return_t returns [4][$];

    // Events for the testbench checkers
    longint drained_version [$];
    longint drained_cycle [$];
    int drained_partition [$];
    int scrub_lines [$];
    longint scrub_cycles [$];
    longint write_cycle_of_line [int];

    // Command cycles by line, and the first MRAM write of every version
    longint read_log [int][$];
    longint restore_log [int][$];
    longint version_write_cycle [longint];

    // Statistics
    longint reads_issued;
    longint writes_issued;
    longint restore_writes;
    longint scrub_reads;
    longint late_corrected_reads;
    longint late_corrected_scrub_reads;
    longint last_write_cycle;

    function new();
      epoch = 0;
      in_reset = 0;
      reset_window = 0;
      release_cycle = -1000;
      reads_issued = 0;
      writes_issued = 0;
      restore_writes = 0;
      scrub_reads = 0;
      late_corrected_reads = 0;
      late_corrected_scrub_reads = 0;
      last_write_cycle = 0;
      for (int p = 0; p < 4; p++) begin
        restore_due_count[p] = 0;
        last_cycle[p] = 0;
        last_write[p] = 0;
        last_used[p] = 0;
        write_open[p] = 0;
        write_line[p] = 0;
        write_word0[p] = '0;
        write_in_window[p] = 0;
        for (int b = 0; b < 8; b++) begin
          bank_cycle[p][b] = 0;
          bank_write[p][b] = 0;
          bank_used[p][b] = 0;
        end
      end
    endfunction

    // Wide entries are read under an if, never a ?:, because Verilator
    // evaluates both arms of a wide ?: and the read inserts a missing entry
    // with the array's default, which is random from a random start
    function codeword_t stored_word(int line, int beat);
      codeword_t word;
      word = '0;
      if (beat == 0) begin
        if (stored0.exists(line)) word = stored0[line];
      end else begin
        if (stored1.exists(line)) word = stored1[line];
      end
      return word;
    endfunction

    virtual function void peek(int line, output beat_t data0, output beat_t data1, output bit undefined_line);
      codeword_t word0;
      codeword_t word1;
      word0 = stored_word(line, 0);
      word1 = stored_word(line, 1);
      data0 = word0[273:18];
      data1 = word1[273:18];
      undefined_line = undefined.exists(line) ? undefined[line] : 1'b0;
    endfunction

    function longint stored_version(int line);
      return version.exists(line) ? version[line] : VERSION_BASE;
    endfunction

    function bit line_undefined(int line);
      return undefined.exists(line) && undefined[line];
    endfunction

    function codeword_t line_error(int line, int beat);
      codeword_t pattern;
      pattern = '0;
      if (beat == 0) begin
        if (error0.exists(line)) pattern = error0[line];
      end else begin
        if (error1.exists(line)) pattern = error1[line];
      end
      return pattern;
    endfunction

    function void set_restore_due(int line, bit value);
      bit old;
      old = restore_due.exists(line) && restore_due[line];
      if (old && !value) restore_due_count[line_partition(line)]--;
      if (!old && value) restore_due_count[line_partition(line)]++;
      if (value) restore_due[line] = 1;
      else if (restore_due.exists(line)) restore_due.delete(line);
    endfunction

    // Errors stay on the stored word until the line is written again
    function void inject(int line, int beat, int bits);
      inject_bits(line, beat, error_pattern(bits));
    endfunction

    function void inject_bits(int line, int beat, codeword_t pattern);
      if (beat == 0) error0[line] = pattern;
      else error1[line] = pattern;
      set_restore_due(line, 0);
    endfunction

    // An error armed on a line appears on its stored word as soon as the
    // line is next written, so that a read issued after that write sees it
    function void inject_after_write(int line, int beat, int bits);
      if (beat == 0) armed0[line] = error_pattern(bits);
      else armed1[line] = error_pattern(bits);
    endfunction

    function void disarm(int line);
      if (armed0.exists(line)) armed0.delete(line);
      if (armed1.exists(line)) armed1.delete(line);
    endfunction

    function void clear_errors(int line);
      if (error0.exists(line)) error0.delete(line);
      if (error1.exists(line)) error1.delete(line);
      set_restore_due(line, 0);
    endfunction

    // Every line keeps its content through a core reset, as its new base
    function void new_epoch();
      int lines [$];
      epoch++;
      foreach (version[line]) lines.push_back(line);
      foreach (lines[i]) version[lines[i]] = VERSION_BASE;
      lines.delete();
      foreach (restore_due[line]) lines.push_back(line);
      foreach (lines[i]) set_restore_due(lines[i], 0);
      version_written.delete();
    endfunction

    function void command_error(int partition, string reason);
      bench_fail($sformatf("mram%0d: %s", partition, reason));
    endfunction

    // One cycle of a bank group, called in the second half of the cycle
    // while the command and write data are stable
    function void cycle(int partition, longint now, bit command_valid, bit command_write,
                        logic [2:0] command_bank, logic [9:0] command_row, codeword_t write_data,
                        output bit read_valid, output codeword_t read_data);
      int line;
      int bank;
      return_t entry;
      codeword_t clean;

      if (command_valid) begin
        bank = int'(command_bank);
        line = line_from_mram(partition, bank, int'(command_row));
        if (in_reset) command_error(partition, "command while the core domain is in reset");
        if (now < release_cycle + WRITE_BUSY) begin
          command_error(partition, $sformatf("command %0d cycles after the core reset was released, inside the 12-cycle write-busy time",
                                             now - release_cycle));
        end
        if (last_used[partition] && last_cycle[partition] == now - 1 && last_write[partition] == command_write) begin
          command_error(partition, command_write ? "write command in the cycle after a write command"
                                                 : "read command in the cycle after a read command");
        end
        if (bank_used[partition][bank]) begin
          if (bank_write[partition][bank] && now - bank_cycle[partition][bank] < WRITE_BUSY) begin
            command_error(partition, $sformatf("bank %0d gets a command %0d cycles after a write", bank, now - bank_cycle[partition][bank]));
          end
          if (!bank_write[partition][bank] && now - bank_cycle[partition][bank] < READ_BUSY) begin
            command_error(partition, $sformatf("bank %0d gets a command %0d cycles after a read", bank, now - bank_cycle[partition][bank]));
          end
        end
      end

      // Beat 1 of the previous write shares the cycle with this command
      if (write_open[partition]) begin
        finish_write(partition, write_data, now);
        write_open[partition] = 0;
      end

      if (command_valid) begin
        bank_used[partition][bank] = 1;
        bank_write[partition][bank] = command_write;
        bank_cycle[partition][bank] = now;
        last_used[partition] = 1;
        last_write[partition] = command_write;
        last_cycle[partition] = now;

        if (command_write) begin
          write_open[partition] = 1;
          write_line[partition] = line;
          write_word0[partition] = write_data;
          write_in_window[partition] = reset_window;
        end else begin
          reads_issued++;
          read_log[line].push_back(now);
          entry.line = line;
          entry.version = stored_version(line);
          entry.epoch = epoch;
          entry.scrub = !reference.read_outstanding_line(line);
          entry.read_kind = BEAT_CLEAN;
          for (int beat = 0; beat < 2; beat++) begin
            if (beat_kind(line_error(line, beat)) > entry.read_kind) entry.read_kind = beat_kind(line_error(line, beat));
          end
          if (entry.scrub) begin
            scrub_reads++;
            scrub_lines.push_back(line);
            scrub_cycles.push_back(now);
          end
          if (line_undefined(line)) reference.counts_uncertain = 1;

          // A read of old data with a corrected beat while a later write of
          // its line waits, so its restore must give way
          if (entry.read_kind == BEAT_CORRECTED && reference.newer_write_accepted(line, entry.version)) begin
            if (entry.scrub) late_corrected_scrub_reads++;
            else late_corrected_reads++;
          end
          for (int beat = 0; beat < 2; beat++) begin
            clean = stored_word(line, beat);
            entry.due = now + READ_LATENCY + beat;
            entry.beat = beat;
            entry.word = clean;
            entry.error = line_error(line, beat);
            returns[partition].push_back(entry);
          end
        end
      end

      // Read data, random while not valid
      read_valid = 0;
      read_data = random_codeword();
      if (returns[partition].size() > 0 && returns[partition][0].due == now) begin
        entry = returns[partition].pop_front();
        read_valid = 1;
        read_data = entry.word ^ entry.error;
        deliver(entry, now);
      end
    endfunction

    function void deliver(return_t entry, longint now);
      bit counted;
      codeword_t received;
      counted = entry.epoch == epoch && !in_reset;
      received = entry.word ^ entry.error;
      reference.note_arrival(entry.line, entry.beat, beat_kind(entry.error), received[273:18], entry.version,
                             now, entry.scrub, counted);
      if (entry.beat == 1 && counted) begin
        if (entry.read_kind == BEAT_CORRECTED && (line_error(entry.line, 0) | line_error(entry.line, 1)) != 0) set_restore_due(entry.line, 1);
        if (entry.read_kind == BEAT_UNCORRECTABLE) set_restore_due(entry.line, 0);
      end
    endfunction

    function void finish_write(int partition, codeword_t word1, longint now);
      int line;
      codeword_t word0;
      longint found;
      bit window;
      bit restore;
      line = write_line[partition];
      word0 = write_word0[partition];
      window = write_in_window[partition] || reset_window;
      writes_issued++;
      last_write_cycle = now;

      // Writes cut by a core reset leave the line undefined
      if (!codeword_valid(word0) || !codeword_valid(word1)) begin
        if (window) begin
          store_line(line, word0, word1, VERSION_BASE);
          undefined[line] = 1;
          return;
        end
        command_error(partition, $sformatf("write of %s: beat %0d on mram_wdata is not the codeword of its data",
                                           line_name(line), codeword_valid(word0) ? 1 : 0));
        return;
      end
      found = reference.find_version(line, word0[273:18], word1[273:18]);
      if (found == VERSION_NONE) begin
        if (window) begin
          store_line(line, word0, word1, VERSION_BASE);
          undefined[line] = 1;
          return;
        end
        command_error(partition, $sformatf("write of %s carries data of no accepted write", line_name(line)));
        return;
      end
      if (found == VERSION_DECLINED) begin
        command_error(partition, $sformatf("write of %s carries the data of a declined write", line_name(line)));
        return;
      end
      if (!line_undefined(line) && found < stored_version(line)) begin
        command_error(partition, $sformatf("write of %s puts version %0d over the later version %0d",
                                           line_name(line), found, stored_version(line)));
      end
      restore = found == VERSION_BASE || version_written.exists(found);
      if (restore) begin
        restore_writes++;
        restore_log[line].push_back(now - 1);
      end else begin
        version_written[found] = 1;
        version_write_cycle[found] = now - 1;
        drained_version.push_back(found);
        drained_cycle.push_back(now - 1);
        drained_partition.push_back(partition);
      end
      store_line(line, word0, word1, found);
    endfunction

    function longint line_write_cycle(int line);
      return write_cycle_of_line.exists(line) ? write_cycle_of_line[line] : 64'h7fffffffffffffff;
    endfunction

    function void store_line(int line, codeword_t word0, codeword_t word1, longint content_version);
      write_cycle_of_line[line] = cycle_now - 1;
      stored0[line] = word0;
      stored1[line] = word1;
      version[line] = content_version;
      if (undefined.exists(line)) undefined.delete(line);
      clear_errors(line);
      if (armed0.exists(line)) inject_bits(line, 0, armed0[line]);
      if (armed1.exists(line)) inject_bits(line, 1, armed1[line]);
      disarm(line);
    endfunction

    // Reads of a line issued in a window of cycles
    function int reads_between(int line, longint first, longint last);
      int count;
      count = 0;
      if (read_log.exists(line)) foreach (read_log[line][i]) if (read_log[line][i] >= first && read_log[line][i] <= last) count++;
      return count;
    endfunction

    function int restores_between(int line, longint first, longint last);
      int count;
      count = 0;
      if (restore_log.exists(line)) foreach (restore_log[line][i]) if (restore_log[line][i] >= first && restore_log[line][i] <= last) count++;
      return count;
    endfunction

    function bit reads_in_flight();
      for (int p = 0; p < 4; p++) if (returns[p].size() > 0 || write_open[p]) return 1;
      return 0;
    endfunction

    // When idle, the last write of every line has won and every corrected
    // line has been restored
    function void check_contents();
      int lines [$];
      longint expected;
      bit pending;
      void'(reference.lines_with_history(lines));
      foreach (lines[i]) begin
        if (line_undefined(lines[i])) continue;
        expected = reference.latest_version(lines[i], pending);
        if (pending) begin
          bench_fail($sformatf("%s still has a write without a response when idle", line_name(lines[i])));
          continue;
        end
        if (stored_version(lines[i]) != expected) begin
          bench_fail($sformatf("%s holds version %0d in MRAM when idle, expected %0d",
                               line_name(lines[i]), stored_version(lines[i]), expected));
        end
      end
      foreach (restore_due[line]) begin
        if (restore_due[line] && (line_error(line, 0) | line_error(line, 1)) != 0) begin
          bench_fail($sformatf("%s was read with a corrected beat and never restored", line_name(line)));
        end
      end
    endfunction

  endclass

endpackage
