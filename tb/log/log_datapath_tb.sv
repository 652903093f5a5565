// Log datapath self-check
`timescale 1ns/1ps

module log_datapath_tb
  import recorder_pkg::*;
#(
  // A ring smaller than the package's, so that slot folding and the tail limit are exercised
  parameter int RING_PAGES_TB = 128
);

  localparam int P = 4;

  logic clk = 0;
  logic rst = 1;
  always #4 clk = ~clk;

  // DUT signals
  logic         rx_frame_valid [P];
  logic         rx_stopped [P];
  logic         rx_frame_ready [P];
  logic [63:0]  rx_frame_stamp [P];
  logic [13:0]  rx_frame_length [P];
  logic         rx_frame_fcs_error [P];
  logic         rx_frame_truncated [P];
  logic [15:0]  rx_frame_dropped [P];
  logic         rx_data_valid [P];
  logic         rx_data_ready [P];
  logic [31:0]  rx_data [P];
  logic         rx_data_last [P];
  logic         tx_frame_valid [P];
  logic         tx_frame_ready [P];
  logic [63:0]  tx_frame_due [P];
  logic [13:0]  tx_frame_length [P];
  logic         tx_data_valid [P];
  logic         tx_data_ready [P];
  logic [31:0]  tx_data [P];
  logic         tx_data_last [P];

  logic w_req_valid, w_req_ready, w_req_write; logic [17:0] w_req_burst;
  logic w_wr_valid, w_wr_ready; logic [31:0] w_wr_data; logic w_wr_done;
  logic w_rd_valid, w_rd_ready; logic [31:0] w_rd_data; logic w_rd_last;
  logic r_req_valid, r_req_ready, r_req_write; logic [17:0] r_req_burst;
  logic r_wr_valid, r_wr_ready; logic [31:0] r_wr_data; logic r_wr_done;
  logic r_rd_valid, r_rd_ready; logic [31:0] r_rd_data; logic r_rd_last;

  logic record_start, record_stop, record_stopped;
  logic [31:0] recording;
  logic page_close_valid, page_close_ready;
  page_header_t page_close_header;
  logic [11:0] page_close_slot;
  logic [31:0] ring_tail_page;
  logic replay_start, replay_go, replay_done, replay_stop;
  logic [31:0] replay_first_page, replay_last_page;
  logic [63:0] replay_start_time, replay_lead, time_now;
  logic [31:0] reader_page;
  logic reader_page_present;
  logic [15:0] reader_page_uncorrectable;
  logic reader_page_consumed;
  logic [31:0] walker_drop_count, records_logged, pages_closed;

  log_datapath #(.RING_PAGES(RING_PAGES_TB)) dut (
    .sys_clk(clk), .sys_rst(rst),
    .rx_frame_valid, .rx_frame_ready, .rx_frame_stamp, .rx_frame_length, .rx_frame_fcs_error,
    .rx_frame_truncated, .rx_frame_dropped, .rx_data_valid, .rx_data_ready, .rx_data, .rx_data_last, .rx_stopped,
    .tx_frame_valid, .tx_frame_ready, .tx_frame_due, .tx_frame_length, .tx_data_valid, .tx_data_ready,
    .tx_data, .tx_data_last,
    .writer_ring_request_valid(w_req_valid), .writer_ring_request_ready(w_req_ready),
    .writer_ring_request_write(w_req_write), .writer_ring_request_burst(w_req_burst),
    .writer_ring_write_valid(w_wr_valid), .writer_ring_write_ready(w_wr_ready),
    .writer_ring_write_data(w_wr_data), .writer_ring_write_done(w_wr_done),
    .writer_ring_read_valid(w_rd_valid), .writer_ring_read_ready(w_rd_ready),
    .writer_ring_read_data(w_rd_data), .writer_ring_read_last(w_rd_last),
    .reader_ring_request_valid(r_req_valid), .reader_ring_request_ready(r_req_ready),
    .reader_ring_request_write(r_req_write), .reader_ring_request_burst(r_req_burst),
    .reader_ring_write_valid(r_wr_valid), .reader_ring_write_ready(r_wr_ready),
    .reader_ring_write_data(r_wr_data), .reader_ring_write_done(r_wr_done),
    .reader_ring_read_valid(r_rd_valid), .reader_ring_read_ready(r_rd_ready),
    .reader_ring_read_data(r_rd_data), .reader_ring_read_last(r_rd_last),
    .record_start, .recording, .record_stop, .record_stopped,
    .page_close_valid, .page_close_ready, .page_close_header, .page_close_slot, .ring_tail_page,
    .replay_start, .replay_first_page, .replay_last_page, .replay_start_time, .replay_lead, .replay_go,
    .time_now, .replay_done, .replay_stop,
    .reader_page, .reader_page_present, .reader_page_uncorrectable, .reader_page_consumed,
    .walker_drop_count, .records_logged, .pages_closed
  );

  // Bookkeeping
  int passed = 0, failed = 0;
  longint cycle = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed < 40) $display("FAIL  %s (cycle %0d)", what, cycle);
    end
  endtask

  // Frames
  typedef struct {
    int     port;
    longint stamp;
    int     length;
    bit     fcs;
    bit     trunc;
    int     dropped;
    int     words[$];
    longint done_cycle;
  } frame_t;

  frame_t frames[$];
  int     port_frames[P][$];     // frame indices in per-port order
  int     desc_next[P];          // next descriptor to present (index into port_frames)
  int     data_frame[P];         // frame whose data is on the data stream
  int     data_word[P];
  int     data_gap_percent = 0;
  int     frame_gap_percent = 0;

  // Ring memory, word addressed
  logic [31:0] ring [int];
  function automatic logic [31:0] ring_word(int address);
    if (ring.exists(address)) return ring[address];
    return 32'hDEAD_BEEF;
  endfunction

  // Writer port model
  int     w_ready_percent = 100;
  int     w_data_percent = 100;
  int     w_done_latency = 10;
  int     w_req_q[$];
  int     w_word_index = 0;
  longint w_done_q[$];
  int     bursts_done[int];         // global burst number -> done
  int     requested_bursts = 0;
  int     max_request_page = -1;
  int     request_burst_expect = 0;

  // Reader port model
  int     r_ready_percent = 100;
  int     r_latency = 30;
  int     r_gap_percent = 0;
  int     r_req_q[$];
  longint r_due_q[$];
  int     r_word_index = 0;

  // Flash manager model
  page_header_t closed[$];
  int     close_ready_percent = 100;
  int     present_limit = -1;        // pages <= this are present
  logic [15:0] uncorrectable_map [int];
  int     consumed_count = 0;
  int     consumed_pages[$];

  // Replay capture
  longint sent_due[P][$];
  int     sent_length[P][$];
  int     tx_words[P][$];
  int     tx_ready_percent = 100;
  longint go_cycle_time = 0;

  // Helpers
  function automatic logic [7:0] crc8(input logic [7:0] bytes [11]);
    logic [7:0] c = 0;
    for (int b = 0; b < 11; b++) begin
      c ^= bytes[b];
      for (int i = 0; i < 8; i++) c = c[7] ? ((c << 1) ^ 8'h07) : (c << 1);
    end
    return c;
  endfunction

  function automatic logic [7:0] header_crc(logic [31:0] w0, logic [31:0] w1, logic [31:0] w2);
    logic [7:0] bytes [11];
    for (int b = 0; b < 4; b++) begin bytes[b] = w0[8*b +: 8]; bytes[4+b] = w1[8*b +: 8]; end
    for (int b = 0; b < 3; b++) bytes[8+b] = w2[8*b +: 8];
    return crc8(bytes);
  endfunction

  function automatic void add_frame(int port, longint stamp, int length, bit fcs, bit trunc, int dropped);
    frame_t f;
    int words;
    f.port = port; f.stamp = stamp; f.length = length; f.fcs = fcs; f.trunc = trunc; f.dropped = dropped;
    words = (length + 3) / 4;
    for (int i = 0; i < words; i++) f.words.push_back($urandom);
    f.done_cycle = -1;
    frames.push_back(f);
    port_frames[port].push_back(frames.size() - 1);
  endfunction

  // Report a source stopped once it has presented its last frame
  always @(negedge clk) begin
    for (int n = 0; n < P; n++)
      rx_stopped[n] = desc_next[n] >= port_frames[n].size();
  end

  // Capture source
  always @(negedge clk) begin
    for (int n = 0; n < P; n++) begin
      rx_frame_valid[n] = 0; rx_frame_stamp[n] = 0; rx_frame_length[n] = 0;
      rx_frame_fcs_error[n] = 0; rx_frame_truncated[n] = 0; rx_frame_dropped[n] = 0;
      rx_data_valid[n] = 0; rx_data[n] = 32'hA5A5_A5A5; rx_data_last[n] = 0;
      if (desc_next[n] < port_frames[n].size() && $urandom_range(99) >= frame_gap_percent) begin
        frame_t f;
        f = frames[port_frames[n][desc_next[n]]];
        rx_frame_valid[n]     = 1;
        rx_frame_stamp[n]     = f.stamp;
        rx_frame_length[n]    = 14'(f.length);
        rx_frame_fcs_error[n] = f.fcs;
        rx_frame_truncated[n] = f.trunc;
        rx_frame_dropped[n]   = 16'(f.dropped);
      end
      if (data_frame[n] < port_frames[n].size() && $urandom_range(99) >= data_gap_percent) begin
        frame_t f;
        f = frames[port_frames[n][data_frame[n]]];
        rx_data_valid[n] = 1;
        rx_data[n]       = f.words[data_word[n]];
        rx_data_last[n]  = (data_word[n] == f.words.size() - 1);
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int n = 0; n < P; n++) begin
      if (rx_frame_valid[n] && rx_frame_ready[n]) desc_next[n]++;
      if (rx_data_valid[n] && rx_data_ready[n]) begin
        if (data_word[n] == ((frames[port_frames[n][data_frame[n]]].length > 1522 ? 1522 :
                              frames[port_frames[n][data_frame[n]]].length) + 3) / 4 - 1)
          frames[port_frames[n][data_frame[n]]].done_cycle = cycle;
        if (rx_data_last[n]) begin
          data_frame[n]++;
          data_word[n] = 0;
        end else data_word[n]++;
      end
    end
  end

  // Time base
  always @(posedge clk) time_now <= rst ? 64'd1_000_000 : time_now + 8;

  // Writer ring port
  int w_done_burst_q[$];
  always @(negedge clk) begin
    w_req_ready = ($urandom_range(99) < w_ready_percent);
    w_wr_ready  = ($urandom_range(99) < w_data_percent) && w_req_q.size() > 0;
  end
  assign w_rd_valid = 0; assign w_rd_data = 0; assign w_rd_last = 0;

  always @(posedge clk) begin
    w_wr_done <= 0;
    // A page's bursts are requested as 1 to 63 and then 0, which carries the page header
    if (w_req_valid && w_req_ready) begin
      int page, burst;
      page  = request_burst_expect / 64;
      burst = page * 64 + (request_burst_expect % 64 + 1) % 64;
      check(w_req_write == 1, "writer request is a write");
      check(w_req_burst == 18'(burst % (RING_PAGES_TB * 64)),
            $sformatf("writer burst order %0d (slot %0d) got slot %0d burst %0d", burst, page % RING_PAGES_TB,
                      w_req_burst[17:6], w_req_burst[5:0]));
      check(page - int'(ring_tail_page) < RING_PAGES_TB, "writer respects ring_tail_page");
      w_req_q.push_back(burst);
      if (page > max_request_page) max_request_page = page;
      request_burst_expect++;
    end
    if (w_wr_valid && w_wr_ready) begin
      int burst;
      burst = w_req_q[0];
      ring[((burst % (RING_PAGES_TB * 64)) * 64) + w_word_index] = w_wr_data;
      if (w_word_index == 63) begin
        void'(w_req_q.pop_front());
        w_done_q.push_back(cycle + w_done_latency);
        w_done_burst_q.push_back(burst);
        bursts_done[burst] = 0;
        w_word_index = 0;
      end else w_word_index++;
    end
    if (w_done_q.size() > 0 && w_done_q[0] <= cycle) begin
      void'(w_done_q.pop_front());
      w_wr_done <= 1;
      bursts_done[w_done_burst_q.pop_front()] = 1;
    end
  end

  // The header engine and the data words never enter the last copy stage in one cycle, at most one source of
  // that stage shows a word, and no write meets a read of the first burst at its address
  always @(posedge clk) begin
    if (!rst && dut.log_writer.header_write && dut.log_writer.s2_valid)
      check(0, "header word and data word enter the last copy stage at once");
    if (!rst && (dut.log_writer.s2_valid || dut.log_writer.header_write) &&
        ((dut.mover[0].port_mover.stage_data != 0) + (dut.mover[1].port_mover.stage_data != 0) +
         (dut.mover[2].port_mover.stage_data != 0) + (dut.mover[3].port_mover.stage_data != 0) +
         ((dut.log_writer.s2_hold ? dut.log_writer.hold_data : 0) != 0) + (dut.log_writer.header_write_data != 0)) > 1)
      check(0, "more than one source of the last copy stage shows a word");
    if (!rst && dut.log_writer.hold_write && dut.log_writer.read_hold &&
        dut.log_writer.hold_write_address == dut.log_writer.read_position[5:0])
      check(0, "hold buffer read and written at one address");
  end

  // Neither the completion queue nor the burst buffer overflows, although both are judged from counts of earlier
  // cycles
  always @(posedge clk) begin
    if (!rst && dut.log_writer.order_queue.write_valid && !dut.log_writer.order_queue.write_ready)
      check(0, "completion queue full at a push");
    if (!rst && dut.log_writer.burst_buffer.write_valid && !dut.log_writer.burst_buffer.write_ready)
      check(0, "burst buffer full at a push");
  end

  // The writer never picks in the cycle in which its completion queue replaces the head entry
  always @(posedge clk)
    if (!rst && dut.log_writer.order_popped && dut.log_writer.pick)
      check(0, "pick in the cycle after a completion queue pop");

  // A mover reads its staging buffer for transmission only below the commit pointer, although it judges the
  // committed words from the pointers of the cycle before
  for (genvar n = 0; n < P; n++) begin : transmit_commit
    always @(posedge clk)
      if (!rst && dut.mover[n].port_mover.transmit_read &&
          dut.mover[n].port_mover.read_pointer == dut.mover[n].port_mover.commit_pointer)
        check(0, $sformatf("mover %0d reads a word that is not committed", n));
  end

  // No staging buffer reads the address that it writes in the same cycle
  for (genvar n = 0; n < P; n++) begin : stage_collision
    always @(posedge clk)
      if (!rst && dut.mover[n].port_mover.stage_write && dut.mover[n].port_mover.stage_read_enable &&
          dut.mover[n].port_mover.write_pointer[9:0] == dut.mover[n].port_mover.read_pointer[9:0])
        check(0, $sformatf("staging buffer %0d read and written at one address", n));
  end

  // Flash manager
  always @(negedge clk) page_close_ready = ($urandom_range(99) < close_ready_percent);

  // Release pages as a manager would that keeps RING_PAGES_TB - 2 closed pages in the ring
  bit wrap_release = 0;
  always @(negedge clk)
    if (wrap_release) ring_tail_page = (closed.size() > RING_PAGES_TB - 2) ? 32'(closed.size() - (RING_PAGES_TB - 2)) : 0;

  always @(posedge clk) begin
    if (page_close_valid && page_close_ready) begin
      int g;
      g = page_close_header.page_number;
      check(g == closed.size(), $sformatf("page close order %0d", g));
      check(page_close_slot == 12'(g % RING_PAGES_TB), $sformatf("page %0d closed in slot %0d", g, page_close_slot));
      for (int b = 0; b < 64; b++)
        check(bursts_done.exists(g * 64 + b) && bursts_done[g * 64 + b] == 1, $sformatf("page %0d burst %0d done before close", g, b));
      closed.push_back(page_close_header);
    end
    if (reader_page_consumed) begin
      consumed_count++;
      consumed_pages.push_back(reader_page);
    end
  end

  // Registered like a real manager, one cycle behind reader_page
  always @(posedge clk) begin
    reader_page_present <= (int'(reader_page) <= present_limit);
    reader_page_uncorrectable <= uncorrectable_map.exists(int'(reader_page)) ? uncorrectable_map[int'(reader_page)] : 16'h0;
  end

  // Reader ring port
  assign r_wr_ready = 0; assign r_wr_done = 0;

  always @(negedge clk) begin
    r_req_ready = ($urandom_range(99) < r_ready_percent);
    r_rd_valid = 0; r_rd_data = 0; r_rd_last = 0;
    if (r_req_q.size() > 0 && r_due_q[0] <= cycle && $urandom_range(99) >= r_gap_percent) begin
      r_rd_valid = 1;
      r_rd_data  = ring_word(r_req_q[0] * 64 + r_word_index);
      r_rd_last  = (r_word_index == 63);
    end
  end

  always @(posedge clk) begin
    if (r_req_valid && r_req_ready) begin
      check(r_req_write == 0, "reader request is a read");
      r_req_q.push_back(int'(r_req_burst));
      r_due_q.push_back(cycle + r_latency);
    end
    if (r_rd_valid && r_rd_ready) begin
      if (r_word_index == 63) begin
        void'(r_req_q.pop_front());
        void'(r_due_q.pop_front());
        r_word_index = 0;
      end else r_word_index++;
    end
  end

  // Transmit sink
  always @(negedge clk) for (int n = 0; n < P; n++) begin
    tx_frame_ready[n] = ($urandom_range(99) < tx_ready_percent);
    tx_data_ready[n]  = ($urandom_range(99) < tx_ready_percent);
  end

  always @(posedge clk) begin
    for (int n = 0; n < P; n++) begin
      if (tx_frame_valid[n] && tx_frame_ready[n]) begin
        sent_due[n].push_back(tx_frame_due[n]);
        sent_length[n].push_back(tx_frame_length[n]);
      end
      if (tx_data_valid[n] && tx_data_ready[n]) begin
        tx_words[n].push_back(tx_data[n]);
      end
    end
  end

  // Log check after a recording
  typedef struct {
    int     port;
    bit     marker;
    longint stamp;
    int     length;
    int     flags;
    int     words[$];
    longint key;
  } record_t;

  task automatic check_recording(input int expected_records, input int expected_pages);
    record_t expect_q [P][$];
    int     total_words = 0;
    longint last_key = -1;
    int     pages = closed.size();
    int     log_words[$];
    int     log_page[$];
    int     log_pos[$];
    int     used_words;
    int     index;
    int     record_count_seen = 0;
    int     page_first [int];
    int     page_count [int];
    longint page_min [int];
    longint page_max [int];
    longint last_stamp = 0;

    // Expected records per port
    for (int n = 0; n < P; n++) begin
      foreach (port_frames[n][i]) begin
        frame_t f;
        record_t r;
        if (i >= desc_next[n]) break;
        f = frames[port_frames[n][i]];
        if (f.dropped != 0) begin
          r.port = n; r.marker = 1; r.stamp = f.stamp; r.length = 4; r.flags = 4;
          r.words.delete(); r.words.push_back(f.dropped); r.key = -1;
          expect_q[n].push_back(r);
        end
        r.port = n; r.marker = 0; r.stamp = f.stamp;
        r.length = f.length > 1522 ? 1522 : f.length;
        r.flags = (f.fcs ? 1 : 0) | ((f.trunc || f.length > 1522) ? 2 : 0);
        r.words = f.words;
        while (r.words.size() > (r.length + 3) / 4) void'(r.words.pop_back());
        if (r.length % 4 != 0) r.words[r.words.size() - 1] &= (32'hFFFF_FFFF >> (8 * (4 - r.length % 4)));
        r.key = f.done_cycle * 4 + n;
        expect_q[n].push_back(r);
      end
    end

    check(pages == expected_pages || expected_pages < 0, $sformatf("pages closed %0d", pages));
    check(pages_closed == pages, "pages_closed counter");

    // Flatten the log
    for (int g = 0; g < pages; g++) begin
      page_header_t h;
      h = closed[g];
      check(h.page_number == g, "header page number");
      check(h.recording == recording, "header recording");
      if (g == pages - 1) begin
        check(h.flags == 16'h0005, $sformatf("last page flags %h", h.flags));
        used_words = h.used_bytes / 4;
      end else begin
        check(h.flags == 0, "page flags zero");
        check(h.used_bytes == 16384, "used bytes full");
        used_words = 4096;
      end
      for (int w = 16; w < 4096; w++) begin
        if (w < used_words) begin
          log_words.push_back(ring_word((g % RING_PAGES_TB) * 4096 + w));
          log_page.push_back(g);
          log_pos.push_back(w);
        end else
          check(ring_word((g % RING_PAGES_TB) * 4096 + w) == 0, $sformatf("page %0d word %0d zero after used", g, w));
      end
    end

    // Parse
    index = 0;
    while (index < log_words.size()) begin
      int g = log_page[index];
      int w = log_pos[index];
      logic [31:0] w0, w1, w2;
      int port, length, flags, words;
      longint stamp;
      record_t r;
      if (w > 4093) begin
        check(log_words[index] == 0, "page end pad is zero");
        index++;
        continue;
      end
      w0 = log_words[index]; w1 = log_words[index + 1]; w2 = log_words[index + 2];
      stamp = {w1, w0};
      length = w2[13:0]; port = w2[15:14]; flags = w2[23:16];
      check(w2[31:24] == header_crc(w0, w1, w2), $sformatf("header check at page %0d word %0d", g, w));
      words = (flags & 4) ? 1 : (length + 3) / 4;
      if (!page_first.exists(g)) begin page_first[g] = w * 4; page_count[g] = 0; page_min[g] = stamp; page_max[g] = stamp; end
      page_count[g]++;
      if (stamp < page_min[g]) page_min[g] = stamp;
      if (stamp > page_max[g]) page_max[g] = stamp;
      last_stamp = stamp;
      if (expect_q[port].size() == 0) begin
        check(0, $sformatf("unexpected record on port %0d", port));
        break;
      end
      r = expect_q[port].pop_front();
      check(r.stamp == stamp, $sformatf("record stamp port %0d", port));
      check(r.length == length, $sformatf("record length port %0d: %0d vs %0d", port, length, r.length));
      check(r.flags == flags, $sformatf("record flags port %0d: %0d vs %0d", port, flags, r.flags));
      for (int i = 0; i < words; i++)
        check(log_words[index + 3 + i] == r.words[i], $sformatf("record word %0d port %0d page %0d pos %0d got %h expected %h",
              i, port, log_page[index + 3 + i], log_pos[index + 3 + i], log_words[index + 3 + i], r.words[i]));
      if (!r.marker) begin
        check(r.key > last_key, $sformatf("completion order key %0d after %0d", r.key, last_key));
        last_key = r.key;
      end
      record_count_seen++;
      index += 3 + words;
    end
    for (int n = 0; n < P; n++) check(expect_q[n].size() == 0, $sformatf("port %0d records left %0d", n, expect_q[n].size()));
    check(record_count_seen == expected_records || expected_records < 0, $sformatf("records %0d", record_count_seen));
    check(records_logged == record_count_seen, "records_logged counter");

    // Page header fields
    for (int g = 0; g < pages; g++) begin
      page_header_t h;
      h = closed[g];
      if (page_first.exists(g)) begin
        check(h.first_record == page_first[g], $sformatf("page %0d first record %0d vs %0d", g, h.first_record, page_first[g]));
        check(h.record_count == page_count[g], $sformatf("page %0d count", g));
        check(h.min_stamp == page_min[g] && h.max_stamp == page_max[g], $sformatf("page %0d stamps", g));
      end else begin
        check(h.first_record == 16'hFFFF && h.record_count == 0, $sformatf("page %0d empty", g));
      end
    end
    if (pages > 0 && !page_first.exists(pages - 1))
      check(closed[pages-1].min_stamp == last_stamp && closed[pages-1].max_stamp == last_stamp, "empty last page stamps");
  endtask

  // CRC-32 of IEEE 802.3 written in its non-reflected form, with the bit order of every byte and of the result
  // reversed, so that it shares nothing with the writer's reflected shift
  function automatic logic [31:0] reference_crc32(input logic [7:0] bytes [$]);
    logic [31:0] c = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      logic [7:0] b;
      for (int k = 0; k < 8; k++) b[7 - k] = bytes[i][k];
      c ^= {b, 24'h000000};
      for (int k = 0; k < 8; k++) c = c[31] ? ((c << 1) ^ 32'h04C1_1DB7) : (c << 1);
    end
    for (int k = 0; k < 16; k++) begin
      logic t = c[k];
      c[k] = c[31 - k];
      c[31 - k] = t;
    end
    return ~c;
  endfunction

  // Check the page headers that the writer put into the ring slots
  int header_bad_crc = 0;

  task automatic check_page_headers(input string name);
    foreach (closed[g]) begin
      page_header_t h;
      int base;
      logic [31:0] expect_words [16];
      logic [7:0]  bytes [$];
      logic [31:0] crc_stored;
      // Skip pages whose slot a later page of a wrapped ring has taken
      if (g < closed.size() - RING_PAGES_TB) continue;
      h = closed[g];
      base = (g % RING_PAGES_TB) * 4096;
      expect_words = '{default: 32'h0};
      expect_words[0] = 32'h5244_5353;
      expect_words[1] = {h.flags, 16'd1};
      expect_words[2] = h.page_number;
      expect_words[3] = h.recording;
      expect_words[4] = {h.used_bytes, h.first_record};
      expect_words[5] = {16'h0, h.record_count};
      expect_words[6] = h.min_stamp[31:0];
      expect_words[7] = h.min_stamp[63:32];
      expect_words[8] = h.max_stamp[31:0];
      expect_words[9] = h.max_stamp[63:32];
      if (header_bad_crc != 0 && g == closed.size() - 1) begin
        $display("  %s: flipping bit 0 of the stored CRC of page %0d", name, g);
        ring[base + 15] ^= 32'h1;
      end
      for (int i = 0; i < 15; i++)
        check(ring_word(base + i) == expect_words[i], $sformatf("%s: page %0d header word %0d %h expected %h", name, g, i,
              ring_word(base + i), expect_words[i]));
      bytes.delete();
      for (int i = 0; i < 15; i++)
        for (int b = 0; b < 4; b++) bytes.push_back(ring_word(base + i) >> (8 * b));
      crc_stored = ring_word(base + 15);
      check(crc_stored == reference_crc32(bytes), $sformatf("%s: page %0d header CRC %h expected %h", name, g,
            crc_stored, reference_crc32(bytes)));
    end
  endtask

  // Dump the headers for a check by another program
  task automatic dump_page_headers(input string file_name);
    int fd;
    fd = $fopen(file_name, "w");
    foreach (closed[g]) begin
      for (int i = 0; i < 16; i++)
        for (int b = 0; b < 4; b++) $fwrite(fd, "%02x", 8'(ring_word((g % RING_PAGES_TB) * 4096 + i) >> (8 * b)));
      $fwrite(fd, "\n");
    end
    $fclose(fd);
  endtask

  // Reference walk for replay
  typedef struct {
    longint stamp;
    int     length;
    int     words[$];
  } expect_frame_t;

  expect_frame_t expect_out [P][$];
  longint first_send_stamp;

  task automatic reference_walk(input int first, input int last, input longint start_time, output int drops);
    typedef enum {SEEK, EXPECT, BODY, SKIP} mode_e;
    mode_e mode = SEEK;
    bit first_found = 0;
    int body_left = 0;
    bit open = 0;
    bit send = 0;
    int port = 0;
    expect_frame_t current;
    drops = 0;
    for (int g = first; g <= last; g++) begin
      int base = (g % RING_PAGES_TB) * 4096;
      logic [15:0] unc = uncorrectable_map.exists(g) ? uncorrectable_map[g] : 16'h0;
      logic [31:0] hw [16];
      int first_rec, used;
      longint pmin, pmax;
      bit ok, bad_page;
      for (int i = 0; i < 16; i++) hw[i] = ring_word(base + i);
      first_rec = hw[4][15:0]; used = hw[4][31:16];
      pmin = {hw[7], hw[6]}; pmax = {hw[9], hw[8]};
      ok = hw[0] == 32'h52445353 && hw[1][15:0] == 1 && hw[2] == g && !unc[0] &&
           used % 4 == 0 && used >= 64 && used <= 16384 &&
           (first_rec == 16'hFFFF || (first_rec % 4 == 0 && first_rec >= 64 && first_rec <= 16372 && first_rec < used));
      bad_page = !ok;
      if (!ok) drops++;
      if (mode != BODY) mode = ok ? SEEK : SKIP;
      for (int p = 16; p < 4096; p++) begin
        logic [31:0] w = ring_word(base + p);
        if (mode == SEEK && p * 4 == first_rec) mode = EXPECT;
        if (mode == EXPECT) begin
          if (bad_page || p > 4093 || p * 4 >= used) begin mode = SKIP; continue; end
          begin
            logic [31:0] w0 = w, w1 = ring_word(base + p + 1), w2 = ring_word(base + p + 2);
            longint stamp = {w1, w0};
            int length = w2[13:0];
            bit drop = w2[18];
            bit good;
            good = (header_crc(w0, w1, w2) == w2[31:24]) && w2[23:19] == 0 && stamp >= pmin && stamp <= pmax &&
                   !unc[p / 256] && !unc[(p + 2) / 256] &&
                   (drop ? length == 4 : (length >= 64 && length <= 1522));
            p += 2;
            if (!good) begin drops++; mode = SKIP; continue; end
            if (drop) begin drops++; send = 0; end
            else send = (start_time == 0 || stamp >= start_time);
            port = w2[15:14];
            if (send && !first_found) begin first_found = 1; first_send_stamp = stamp; end
            body_left = drop ? 1 : (length + 3) / 4;
            current.stamp = stamp; current.length = length; current.words.delete();
            open = send;
            mode = BODY;
            continue;
          end
        end
        if (mode == BODY) begin
          if (open) current.words.push_back(w);
          body_left--;
          if (body_left == 0) begin
            if (open) expect_out[port].push_back(current);
            open = 0;
            mode = EXPECT;
          end
        end
      end
    end
    if (mode == BODY && open) drops++;
  endtask

  // Replay check
  task automatic run_replay(input int first, input int last, input longint start_time, input int go_delay,
                            input string name);
    int drops;
    longint offset_seen [P];
    longint offset_value = 0;
    bit offset_known = 0;
    longint start_cycle;
    int total = 0;
    for (int n = 0; n < P; n++) expect_out[n].delete();
    reference_walk(first, last, start_time, drops);
    for (int n = 0; n < P; n++) begin sent_due[n].delete(); sent_length[n].delete(); tx_words[n].delete(); end
    consumed_count = 0;
    consumed_pages.delete();
    @(negedge clk);
    replay_first_page = first; replay_last_page = last; replay_start_time = start_time;
    replay_lead = 64'd20000;
    replay_start = 1;
    @(negedge clk);
    replay_start = 0;
    start_cycle = cycle;
    repeat (go_delay) @(negedge clk);
    replay_go = 1;
    go_cycle_time = time_now;
    fork
      begin
        wait (replay_done);
      end
      begin
        repeat (2_000_000) @(negedge clk);
        check(0, {name, ": replay timed out"});
      end
    join_any
    disable fork;
    @(negedge clk);
    replay_go = 0;
    $display("  %s: replay took %0d cycles", name, cycle - start_cycle);
    for (int n = 0; n < P; n++) begin
      int wi = 0;
      check(sent_due[n].size() == expect_out[n].size(), $sformatf("%s: port %0d sent %0d frames, expected %0d",
            name, n, sent_due[n].size(), expect_out[n].size()));
      foreach (expect_out[n][i]) begin
        if (i >= sent_due[n].size()) break;
        total++;
        check(sent_length[n][i] == expect_out[n][i].length, $sformatf("%s: port %0d frame %0d length %0d expected %0d stamp %0d (sent stamp %0d)", name, n, i,
              sent_length[n][i], expect_out[n][i].length, expect_out[n][i].stamp, sent_due[n][i] - offset_value));
        if (!offset_known) begin offset_value = sent_due[n][i] - expect_out[n][i].stamp; offset_known = 1; end
        check(sent_due[n][i] - expect_out[n][i].stamp == offset_value, $sformatf("%s: port %0d frame %0d offset", name, n, i));
        foreach (expect_out[n][i].words[k]) begin
          check(wi < tx_words[n].size() && tx_words[n][wi] == expect_out[n][i].words[k],
                $sformatf("%s: port %0d frame %0d word %0d", name, n, i, k));
          wi++;
        end
      end
      check(wi == tx_words[n].size(), $sformatf("%s: port %0d words %0d vs %0d", name, n, tx_words[n].size(), wi));
    end
    check(walker_drop_count == drops, $sformatf("%s: walker drops %0d expected %0d", name, walker_drop_count, drops));
    check(consumed_count == last - first + 1, $sformatf("%s: consumed %0d pages", name, consumed_count));
    foreach (consumed_pages[i]) check(consumed_pages[i] == first + i, $sformatf("%s: consumed order", name));
    $display("  %s: %0d frames sent, %0d drops, offset %0d", name, total, drops, offset_value);
    if (go_delay >= 500 && total > 0) begin
      longint first_stamp;
      first_stamp = first_send_stamp;
      check(offset_value - (go_cycle_time + 20000 - first_stamp) >= 0 &&
            offset_value - (go_cycle_time + 20000 - first_stamp) <= 32,
            $sformatf("%s: offset %0d against go time", name, offset_value - (go_cycle_time + 20000 - first_stamp)));
    end
  endtask

  // Recording helpers
  task automatic reset_sources();
    frames.delete();
    for (int n = 0; n < P; n++) begin
      port_frames[n].delete(); desc_next[n] = 0; data_frame[n] = 0; data_word[n] = 0;
    end
    closed.delete();
    bursts_done.delete();
    request_burst_expect = 0;
    max_request_page = -1;
  endtask

  task automatic start_recording(input int number);
    @(negedge clk);
    recording = number;
    record_start = 1;
    @(negedge clk);
    record_start = 0;
  endtask

  task automatic stop_recording(input string name);
    // wait for the sources to be consumed
    fork
      begin
        for (int n = 0; n < P; n++) wait (desc_next[n] == port_frames[n].size() && data_frame[n] == port_frames[n].size());
      end
      begin
        repeat (3_000_000) @(negedge clk);
        check(0, {name, ": sources not drained"});
      end
    join_any
    disable fork;
    @(negedge clk);
    record_stop = 1;
    @(negedge clk);
    record_stop = 0;
    fork
      wait (record_stopped);
      begin
        repeat (200_000) @(negedge clk);
        check(0, {name, ": record_stopped timed out"});
      end
    join_any
    disable fork;
    @(negedge clk);
  endtask

  longint stamp_clock = 64'd5_000_000;

  task automatic random_frames(input int count, input int min_length, input int max_length, input int drop_percent);
    for (int i = 0; i < count; i++) begin
      int port = $urandom_range(P - 1);
      int length = $urandom_range(max_length, min_length);
      bit trunc = 0;
      int dropped = ($urandom_range(99) < drop_percent) ? $urandom_range(65535, 1) : 0;
      stamp_clock += $urandom_range(2000, 1);
      if ($urandom_range(99) < 3) begin length = 1522; trunc = 1; end
      if ($urandom_range(99) < 2) length = $urandom_range(2400, 1523);
      add_frame(port, stamp_clock - $urandom_range(15000), length, $urandom_range(99) < 5, trunc, dropped);
    end
  endtask

  // Main
  initial begin
    int seed;
    longint t0, t1;
    longint words0, words1;
    string  dump_name;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($test$plusargs("bad_crc")) header_bad_crc = 1;
    void'($urandom(seed));
    record_start = 0; record_stop = 0; recording = 32'h1234_5678;
    replay_start = 0; replay_stop = 0; replay_go = 0;
    replay_first_page = 0; replay_last_page = 0; replay_start_time = 0; replay_lead = 0;
    ring_tail_page = 0;
    for (int n = 0; n < P; n++) begin desc_next[n] = 0; data_frame[n] = 0; data_word[n] = 0; end
    repeat (5) @(negedge clk);
    rst = 0;

    // 0. The reference CRC gives the catalogue check value of CRC-32 over "123456789"
    begin
      logic [7:0] digits [$];
      for (int i = 0; i < 9; i++) digits.push_back(8'h31 + 8'(i));
      check(reference_crc32(digits) == 32'hCBF4_3926, $sformatf("reference CRC-32 check value %h", reference_crc32(digits)));
    end

    // 1. Empty recording, start in the first cycle after reset
    $display("test empty recording");
    record_start = 1;
    @(negedge clk);
    record_start = 0;
    stop_recording("empty");
    check(closed.size() == 1, "empty: one page");
    check_page_headers("empty");
    if (closed.size() == 1) begin
      check(closed[0].used_bytes == 64 && closed[0].first_record == 16'hFFFF && closed[0].record_count == 0 &&
            closed[0].flags == 5 && closed[0].min_stamp == 0, "empty: page header");
    end

    // 2. Random recording with stalls
    $display("test random recording");
    reset_sources();
    w_ready_percent = 40; w_data_percent = 70; close_ready_percent = 30; w_done_latency = 40;
    data_gap_percent = 20; frame_gap_percent = 30;
    random_frames(1500, 64, 1522, 5);
    start_recording(7);
    stop_recording("random");
    check_recording(-1, -1);
    check_page_headers("random");
    if ($value$plusargs("header_dump=%s", dump_name))
      dump_page_headers(dump_name);
    $display("  random: %0d pages, %0d records", closed.size(), records_logged);

    // 3. Replay everything with stalls, from the headers that the writer put into the ring
    $display("test replay");
    present_limit = closed.size() - 1;
    tx_ready_percent = 50; r_ready_percent = 50; r_gap_percent = 10;
    run_replay(0, closed.size() - 1, 0, 500, "replay all");

    // 4. Replay from a start time
    begin
      longint st;
      int first_page;
      st = frames[frames.size() / 2].stamp;
      first_page = 0;
      for (int g = 0; g < closed.size(); g++) if (closed[g].max_stamp >= st) begin first_page = g; break; end
      $display("test replay from a start time (page %0d)", first_page);
      run_replay(first_page, closed.size() - 1, st, 10, "start time");
    end

    // 5. Corrupted header, uncorrectable header sector, uncorrectable sector 0, uncorrectable body
    begin
      int g = 2;
      int base = (g % RING_PAGES_TB) * 4096;
      int f = closed[g].first_record / 4;
      logic [31:0] saved;
      $display("test corrupted header");
      saved = ring[base + f + 1];
      ring[base + f + 1] ^= 32'h0000_0100;
      run_replay(0, closed.size() - 1, 0, 10, "bad check");
      ring[base + f + 1] = saved;
      $display("test uncorrectable sectors");
      uncorrectable_map[3] = 16'h0001;
      uncorrectable_map[4] = 16'h0100;
      uncorrectable_map[5] = 16'h0001 << (closed[5].first_record / 1024);
      run_replay(0, closed.size() - 1, 0, 10, "uncorrectable");
      uncorrectable_map.delete();
      $display("test bad length and stamp");
      saved = ring[base + f + 2];
      ring[base + f + 2] = {header_crc(ring[base + f], ring[base + f + 1], {8'h0, saved[23:14], 14'd2000}), saved[23:14], 14'd2000};
      run_replay(0, closed.size() - 1, 0, 10, "bad length");
      ring[base + f + 2] = saved;
      saved = ring[base + 7];
      ring[base + 7] = ring[base + 7] + 1;
      ring[base + 6] = ring[base + 6];
      run_replay(0, closed.size() - 1, 0, 10, "stamp range");
      ring[base + 7] = saved;
    end

    // 6. Replay stop in the middle, then a full replay
    $display("test replay stop");
    begin
      @(negedge clk);
      replay_first_page = 0; replay_last_page = closed.size() - 1; replay_start_time = 0;
      replay_start = 1;
      @(negedge clk);
      replay_start = 0;
      replay_go = 1;
      repeat (3000) @(negedge clk);
      replay_stop = 1;
      @(negedge clk);
      replay_stop = 0;
      replay_go = 0;
      repeat (2000) @(negedge clk);
      run_replay(0, closed.size() - 1, 0, 10, "after stop");
    end

    // 7. Ring full stall
    $display("test ring full");
    reset_sources();
    w_ready_percent = 100; w_data_percent = 100; close_ready_percent = 100; w_done_latency = 10;
    data_gap_percent = 0; frame_gap_percent = 0;
    ring_tail_page = 32'(2 - RING_PAGES_TB);   // only pages 0 and 1 may be written
    random_frames(600, 64, 600, 0);
    start_recording(9);
    repeat (40000) @(negedge clk);
    check(max_request_page == 1, $sformatf("ring full: highest page requested %0d", max_request_page));
    ring_tail_page = 0;
    stop_recording("ring full");
    check_recording(-1, -1);
    check_page_headers("ring full");

    // 8. Record throughput, 65-byte frames on all ports, no ring stalls
    $display("test record throughput");
    reset_sources();
    for (int i = 0; i < 12000; i++) begin
      stamp_clock += 8;
      add_frame(i % P, stamp_clock, 65, 0, 0, 0);
    end
    start_recording(10);
    repeat (2000) @(negedge clk);
    t0 = cycle; words0 = request_burst_expect;
    repeat (20000) @(negedge clk);
    t1 = cycle; words1 = request_burst_expect;
    $display("  record: %0.3f ring words per cycle, %0.1f MB/s of log at 125 MHz",
             real'((words1 - words0) * 64) / real'(t1 - t0),
             real'((words1 - words0) * 256) / real'(t1 - t0) * 125.0 * 4080.0 / 4096.0);
    check(real'((words1 - words0) * 64) / real'(t1 - t0) > 0.862, "record throughput above 0.862 words per cycle");
    stop_recording("throughput");
    check_recording(-1, -1);
    check_page_headers("throughput");

    // 9. Replay throughput, 64-byte frames
    $display("test replay throughput");
    reset_sources();
    for (int i = 0; i < 12000; i++) begin
      stamp_clock += 8;
      add_frame(i % P, stamp_clock, 64, 0, 0, 0);
    end
    start_recording(11);
    stop_recording("throughput replay source");
    check_recording(-1, -1);
    check_page_headers("throughput replay source");
    present_limit = closed.size() - 1;
    tx_ready_percent = 100; r_ready_percent = 100; r_gap_percent = 0; r_latency = 30;
    begin
      longint c0;
      c0 = cycle;
      run_replay(0, closed.size() - 1, 0, 1, "replay throughput");
      $display("  replay: %0d records in %0d cycles, %0.2f million records per second at 125 MHz",
               records_logged, cycle - c0, real'(records_logged) / real'(cycle - c0) * 125.0);
      check(real'(records_logged) / real'(cycle - c0) * 125.0 > 5.95, "replay above 5.95 million records per second");
    end

    // 10. A recording that wraps the ring while the tail follows the closed pages, then a replay of its last pages
    $display("test ring wrap");
    reset_sources();
    w_ready_percent = 80; w_data_percent = 90; close_ready_percent = 50; w_done_latency = 20;
    data_gap_percent = 5; frame_gap_percent = 5;
    random_frames(RING_PAGES_TB * 18, 1000, 1522, 0);
    wrap_release = 1;
    start_recording(12);
    stop_recording("ring wrap");
    wrap_release = 0;
    $display("  ring wrap: %0d pages in a ring of %0d", closed.size(), RING_PAGES_TB);
    check(closed.size() > RING_PAGES_TB + 8, $sformatf("ring wrap: %0d pages wrap the ring", closed.size()));
    check_page_headers("ring wrap");
    present_limit = closed.size() - 1;
    tx_ready_percent = 100; r_ready_percent = 70; r_gap_percent = 5; r_latency = 30;
    run_replay(closed.size() - RING_PAGES_TB / 2, closed.size() - 1, 0, 10, "ring wrap replay");
    ring_tail_page = 0;

    // 11. A recording whose stamps pass 2^64, replayed in full and from a start time after the wrap. Signed
    // longint compares of stamps near zero order them modulo 2^64, as the writer and the walker must.
    $display("test stamps across the time base wrap");
    reset_sources();
    w_ready_percent = 60; w_data_percent = 80; close_ready_percent = 50; w_done_latency = 20;
    data_gap_percent = 10; frame_gap_percent = 10;
    stamp_clock = -64'sd300_000;
    random_frames(600, 64, 1522, 5);
    start_recording(13);
    stop_recording("time wrap");
    check_recording(-1, -1);
    check_page_headers("time wrap");
    check(closed.size() > 2 && longint'(closed[0].min_stamp) < 0 && longint'(closed[closed.size() - 1].max_stamp) > 0,
          "time wrap: the recording passes 2^64");
    present_limit = closed.size() - 1;
    tx_ready_percent = 70; r_ready_percent = 70; r_gap_percent = 5; r_latency = 30;
    run_replay(0, closed.size() - 1, 0, 10, "time wrap replay");
    begin
      longint st;
      int first_page;
      st = 64'sd1000;
      first_page = 0;
      for (int g = 0; g < closed.size(); g++) if (longint'(closed[g].max_stamp) - st >= 0) begin first_page = g; break; end
      $display("  replay from a start time after the wrap (page %0d)", first_page);
      run_replay(first_page, closed.size() - 1, st, 10, "time wrap start time");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
