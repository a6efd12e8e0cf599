`timescale 1ns/1ps
// Transaction-level reference model of line contents, read data and error counts
package ldc_ref_model_pkg;
  import ldc_tb_common::*;

  // A version names line contents, either by the serial number of a write
  // or as the base content that the array held when the epoch began
  localparam longint VERSION_BASE = 0;
  localparam longint VERSION_NONE = -1;
  localparam longint VERSION_DECLINED = -2;

  localparam int WRITE_PENDING = 0;
  localparam int WRITE_TAKEN = 1;
  localparam int WRITE_DECLINED = 2;

  localparam int CLEAN_READ_LATENCY = 6;

  typedef struct {
    int line;
    longint cycle;
    bit fill;
    beat_t data0;
    beat_t data1;
    bit complete;
    int state;
  } write_record_t;

  typedef struct {
    int line;
    longint serial;
    longint cycle;
    bit [1:0] returned;
  } read_record_t;

  typedef struct {
    longint cycle;
    int beat;
    int kind;
    beat_t raw;
    longint version;
    bit consumed;
  } arrival_t;

  typedef struct {
    int id;
    int line;
    longint serial;
    longint accept_cycle;
    int beat;
    bit error;
    beat_t data;
    longint cycle;
  } response_t;

  class ldc_ref_model;
    ldc_line_store store;
    longint next_serial;

    // Writes of this epoch
    write_record_t writes [longint];
    longint history [int][$];
    beat_t base0 [int];
    beat_t base1 [int];
    bit base_undefined [int];

    // Reads outstanding, by ID
    read_record_t reads [int];
    int reads_per_line [int];

    // Beats delivered by the MRAM arrays, for matching responses
    arrival_t arrivals [int][$];
    response_t deferred [$];

    // Expected registers
    longint corrected_beats;
    longint uncorrectable_beats;
    longint declined_writebacks;
    longint declined_fills;
    bit status_corrected;
    bit status_uncorrectable;
    bit log_valid;
    bit counts_uncertain;
    logic [31:0] log_candidates [$];
    longint log_first_cycle;

    // Statistics
    longint window_start;
    longint window_end;
    longint latency_sum;
    longint latency_count;
    int latency_max;
    longint beats_checked;
    longint beats_forwarded_or_late;
    longint reads_saw_declined;
    longint reads_saw_base;
    longint uncorrectable_returned;

    function new(ldc_line_store store);
      this.store = store;
      next_serial = 1;
      window_start = 0;
      window_end = 0;
      latency_sum = 0;
      latency_count = 0;
      latency_max = 0;
      beats_checked = 0;
      beats_forwarded_or_late = 0;
      reads_saw_declined = 0;
      reads_saw_base = 0;
      uncorrectable_returned = 0;
      clear_counts();
    endfunction

    function void clear_counts();
      corrected_beats = 0;
      uncorrectable_beats = 0;
      declined_writebacks = 0;
      declined_fills = 0;
      status_corrected = 0;
      status_uncorrectable = 0;
      log_valid = 0;
      counts_uncertain = 0;
      log_candidates.delete();
      log_first_cycle = 0;
    endfunction

    // A core reset drops the requests in flight, and the array content
    // becomes the base of every line
    function void new_epoch();
      writes.delete();
      history.delete();
      base0.delete();
      base1.delete();
      base_undefined.delete();
      reads.delete();
      reads_per_line.delete();
      arrivals.delete();
      deferred.delete();
      clear_counts();
    endfunction

    // Writes

    function longint accept_write(int line, bit fill, beat_t data0, longint cycle);
      longint serial;
      beat_t peek0;
      beat_t peek1;
      bit undefined;
      if (!history.exists(line) || history[line].size() == 0) begin
        if (!base0.exists(line)) begin
          store.peek(line, peek0, peek1, undefined);
          base0[line] = peek0;
          base1[line] = peek1;
          base_undefined[line] = undefined;
        end
      end
      serial = next_serial++;
      writes[serial] = '{line: line, cycle: cycle, fill: fill, data0: data0, data1: '0,
                           complete: 0, state: WRITE_PENDING};
      history[line].push_back(serial);
      return serial;
    endfunction

    function void write_second_beat(longint serial, beat_t data1);
      if (!writes.exists(serial)) return;
      writes[serial].data1 = data1;
      writes[serial].complete = 1;
    endfunction

    function void resolve_write(longint serial, bit declined);
      if (!writes.exists(serial)) return;
      if (declined) begin
        writes[serial].state = WRITE_DECLINED;
        if (writes[serial].fill) declined_fills++;
        else declined_writebacks++;
      end else begin
        writes[serial].state = WRITE_TAKEN;
      end
      retry_deferred();
    endfunction

    function bit write_exists(longint serial);
      return writes.exists(serial);
    endfunction

    function int write_line(longint serial);
      return writes[serial].line;
    endfunction

    // Version that a read with this serial number must see. Returns 0 while
    // a write ahead of it has no response yet.
    function bit resolve_version(int line, longint serial, output longint version, output bit saw_declined);
      longint candidate;
      version = VERSION_BASE;
      saw_declined = 0;
      if (!history.exists(line)) return 1;
      for (int i = history[line].size() - 1; i >= 0; i--) begin
        candidate = history[line][i];
        if (candidate > serial) continue;
        if (writes[candidate].state == WRITE_PENDING) return 0;
        if (writes[candidate].state == WRITE_DECLINED) begin
          saw_declined = 1;
          continue;
        end
        version = candidate;
        return 1;
      end
      return 1;
    endfunction

    function void version_data(int line, longint version, output beat_t data0, output beat_t data1, output bit undefined);
      undefined = 0;
      if (version == VERSION_BASE) begin
        if (base0.exists(line)) begin
          data0 = base0[line];
          data1 = base1[line];
          undefined = base_undefined[line];
        end else begin
          store.peek(line, data0, data1, undefined);
        end
      end else begin
        data0 = writes[version].data0;
        data1 = writes[version].data1;
      end
    endfunction

    // Latest write that took effect, and whether any write is unresolved
    function longint latest_version(int line, output bit pending);
      longint candidate;
      pending = 0;
      if (!history.exists(line)) return VERSION_BASE;
      for (int i = history[line].size() - 1; i >= 0; i--) begin
        candidate = history[line][i];
        if (writes[candidate].state == WRITE_PENDING) pending = 1;
        if (writes[candidate].state == WRITE_TAKEN) return candidate;
      end
      return VERSION_BASE;
    endfunction

    // A write newer than `version` was accepted and not declined
    function bit newer_write_accepted(int line, longint version);
      if (!history.exists(line)) return 0;
      foreach (history[line][i]) begin
        if (history[line][i] > version && writes[history[line][i]].state != WRITE_DECLINED) return 1;
      end
      return 0;
    endfunction

    // Which version a codeword pair written to MRAM carries
    function longint find_version(int line, beat_t data0, beat_t data1);
      longint candidate;
      beat_t expected0;
      beat_t expected1;
      bit undefined;
      if (history.exists(line)) begin
        for (int i = history[line].size() - 1; i >= 0; i--) begin
          candidate = history[line][i];
          if (!writes[candidate].complete) continue;
          if (writes[candidate].data0 == data0 && writes[candidate].data1 == data1) begin
            if (writes[candidate].state == WRITE_DECLINED) return VERSION_DECLINED;
            return candidate;
          end
        end
      end
      version_data(line, VERSION_BASE, expected0, expected1, undefined);
      if (expected0 == data0 && expected1 == data1) return VERSION_BASE;
      return VERSION_NONE;
    endfunction

    function int lines_with_history(ref int lines [$]);
      lines.delete();
      foreach (history[line]) lines.push_back(line);
      return lines.size();
    endfunction

    // Reads

    function longint accept_read(int id, int line, longint cycle);
      longint serial;
      if (reads.exists(id)) bench_fail($sformatf("tag pipeline model reused read ID %0d", id));
      serial = next_serial++;
      reads[id] = '{line: line, serial: serial, cycle: cycle, returned: 2'b00};
      if (!reads_per_line.exists(line)) reads_per_line[line] = 0;
      reads_per_line[line]++;
      return serial;
    endfunction

    function bit read_outstanding_line(int line);
      return reads_per_line.exists(line) && reads_per_line[line] > 0;
    endfunction

    function int reads_outstanding();
      return reads.num();
    endfunction

    function bit read_outstanding(int id);
      return reads.exists(id);
    endfunction

    function longint oldest_read_cycle(output int id);
      longint oldest;
      oldest = -1;
      id = -1;
      foreach (reads[i]) begin
        if (oldest < 0 || reads[i].cycle < oldest) begin
          oldest = reads[i].cycle;
          id = i;
        end
      end
      return oldest;
    endfunction

    // MRAM beats, as delivered on mram<p>_rdata
    function void note_arrival(int line, int beat, int kind, beat_t raw, longint version, longint cycle,
                               bit scrub, bit counted);
      arrival_t arrival;
      arrival = '{cycle: cycle, beat: beat, kind: kind, raw: raw, version: version, consumed: 0};
      if (read_outstanding_line(line)) arrivals[line].push_back(arrival);
      if (!counted) return;
      if (kind == BEAT_CORRECTED) begin
        corrected_beats++;
        status_corrected = 1;
      end
      if (kind == BEAT_UNCORRECTABLE) begin
        uncorrectable_beats++;
        status_uncorrectable = 1;
        if (!log_valid) begin
          log_valid = 1;
          log_first_cycle = cycle;
        end
        if (cycle <= log_first_cycle + 32) begin
          log_candidates.push_back({1'b1, 14'b0, scrub, 1'(beat), 4'(line & 15), 11'(line >> 4)});
        end
      end
    endfunction

    function void clear_status(bit corrected, bit uncorrectable);
      if (corrected) status_corrected = 0;
      if (uncorrectable) begin
        status_uncorrectable = 0;
        log_valid = 0;
        log_candidates.delete();
      end
    endfunction

    // Responses on tp_rsp

    function void check_response(int id, int beat, bit error, beat_t data, longint cycle);
      response_t response;
      if (!reads.exists(id)) begin
        bench_fail($sformatf("tp_rsp beat %0d for ID %0d, which has no read outstanding", beat, id));
        return;
      end
      if (reads[id].returned[beat]) begin
        bench_fail($sformatf("tp_rsp beat %0d for ID %0d returned twice", beat, id));
        return;
      end
      reads[id].returned[beat] = 1'b1;
      response = '{id: id, line: reads[id].line, serial: reads[id].serial, accept_cycle: reads[id].cycle,
                   beat: beat, error: error, data: data, cycle: cycle};
      if (reads[id].returned == 2'b11) begin
        reads_per_line[reads[id].line]--;
        if (reads_per_line[reads[id].line] == 0) reads_per_line.delete(reads[id].line);
        reads.delete(id);
      end
      if (!check_beat(response)) deferred.push_back(response);
    endfunction

    // Drop arrivals that no outstanding or deferred read can still use
    function void prune_arrivals();
      int oldest_id;
      longint oldest;
      int lines [$];
      oldest = oldest_read_cycle(oldest_id);
      foreach (deferred[i]) begin
        if (oldest < 0 || deferred[i].accept_cycle < oldest) oldest = deferred[i].accept_cycle;
      end
      foreach (arrivals[line]) lines.push_back(line);
      foreach (lines[i]) begin
        if (oldest < 0) begin
          arrivals.delete(lines[i]);
          continue;
        end
        while (arrivals[lines[i]].size() > 0 && arrivals[lines[i]][0].cycle < oldest) void'(arrivals[lines[i]].pop_front());
        if (arrivals[lines[i]].size() == 0) arrivals.delete(lines[i]);
      end
    endfunction

    function void retry_deferred();
      response_t waiting [$];
      waiting = deferred;
      deferred.delete();
      foreach (waiting[i]) begin
        if (!check_beat(waiting[i])) deferred.push_back(waiting[i]);
      end
    endfunction

    function int deferred_count();
      return deferred.size();
    endfunction

    // Which write carried a beat, for failure messages
    function string data_source(beat_t data);
      foreach (writes[serial]) begin
        if (writes[serial].data0 == data) return $sformatf(" (beat 0 of version %0d, %s)", serial, line_name(writes[serial].line));
        if (writes[serial].complete && writes[serial].data1 == data) return $sformatf(" (beat 1 of version %0d, %s)", serial, line_name(writes[serial].line));
      end
      return "";
    endfunction

    function bit check_beat(response_t response);
      longint version;
      bit saw_declined;
      beat_t expected0;
      beat_t expected1;
      beat_t expected;
      bit undefined;
      bit matched;
      int late;
      if (!resolve_version(response.line, response.serial, version, saw_declined)) return 0;
      version_data(response.line, version, expected0, expected1, undefined);
      expected = response.beat ? expected1 : expected0;
      beats_checked++;
      if (saw_declined) reads_saw_declined++;
      if (version == VERSION_BASE) reads_saw_base++;
      if (undefined) return 1;
      if (response.error) begin
        uncorrectable_returned++;
        matched = 0;
        if (arrivals.exists(response.line)) begin
          foreach (arrivals[response.line][i]) begin
            if (matched) break;
            if (arrivals[response.line][i].consumed) continue;
            if (arrivals[response.line][i].beat != response.beat) continue;
            if (arrivals[response.line][i].kind != BEAT_UNCORRECTABLE) continue;
            if (arrivals[response.line][i].version != version) continue;
            if (arrivals[response.line][i].cycle < response.accept_cycle) continue;
            if (arrivals[response.line][i].raw != response.data) continue;
            arrivals[response.line][i].consumed = 1;
            matched = 1;
          end
        end
        if (!matched) begin
          bench_fail($sformatf("ID %0d beat %0d of %s returned with tp_rsp_error but no uncorrectable MRAM beat of version %0d with that data was read",
                               response.id, response.beat, line_name(response.line), version));
        end
        return 1;
      end
      if (response.data != expected) begin
        bench_fail($sformatf("ID %0d beat %0d of %s: data %h, expected version %0d %h%s",
                             response.id, response.beat, line_name(response.line), response.data, version, expected,
                             data_source(response.data)));
        return 1;
      end

      // Clean beats from MRAM must leave six cycles after they arrived
      matched = 0;
      late = -1;
      if (arrivals.exists(response.line)) begin
        foreach (arrivals[response.line][i]) begin
          if (arrivals[response.line][i].consumed) continue;
          if (arrivals[response.line][i].beat != response.beat) continue;
          if (arrivals[response.line][i].kind != BEAT_CLEAN) continue;
          if (arrivals[response.line][i].version != version) continue;
          if (arrivals[response.line][i].cycle < response.accept_cycle) continue;
          if (arrivals[response.line][i].cycle == response.cycle - CLEAN_READ_LATENCY) begin
            arrivals[response.line][i].consumed = 1;
            matched = 1;
            break;
          end
          if (arrivals[response.line][i].cycle < response.cycle - CLEAN_READ_LATENCY) begin
            late = int'(response.cycle - arrivals[response.line][i].cycle);
          end
        end
      end
      if (matched) begin
        if (response.cycle >= window_start && response.cycle < window_end) begin
          latency_sum += CLEAN_READ_LATENCY;
          latency_count++;
          if (latency_max < CLEAN_READ_LATENCY) latency_max = CLEAN_READ_LATENCY;
        end
      end else if (late >= 0) begin
        bench_fail($sformatf("ID %0d beat %0d of %s: clean beat left tp_rsp %0d cycles after it arrived on mram_rdata, not %0d",
                             response.id, response.beat, line_name(response.line), late, CLEAN_READ_LATENCY));
      end else begin
        beats_forwarded_or_late++;
      end
      return 1;
    endfunction

  endclass

endpackage
