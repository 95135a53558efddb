// Capture buffer scoreboard

class suva_scoreboard;
  byte unsigned expected[64][$];
  longint accepted_bytes[64];
  longint drained_bytes[64];
  longint stream_start[64];
  longint frame_end[64][$];
  longint frame_cycle[64][$];
  int frame_blocks[64][$];
  bit enabled[64];
  int base[64];
  int size[64];
  bit exact_room;
  int flush_time;
  longint flush_request[64];
  longint closed_end[64][$];
  bit room[int];

  // Drained row counts and complaint labels
  int row_bytes[64][$];
  string label[64];

  // Queues whose frames may each be captured or dropped, learnt from the drained rows
  bit loose[64];
  byte unsigned loose_data[64][$];
  int loose_length[64][$];
  longint loose_cycle[64][$];
  int loose_offset[64];
  longint loose_captured[64];
  longint loose_dropped[64];
  int loose_row_frames[64][$];
  longint loose_row_cycle[64][$];
  longint loose_row_last[64][$];

  // flow control sees drained rows late, as the link sees its credit
  longint credit_bytes[64];
  longint credit_cycle[$];
  int credit_queue[$];
  int credit_amount[$];
  int credit_lag;

  longint delivered_blocks[4];
  longint delivered_frames[4];
  longint accepted_frames[4];
  longint dropped_frames[4];
  longint rows;
  longint closed_rows;
  longint bad_rows;
  int skip;
  longint pushes;
  longint last_event_cycle[4];

  function new();
    for (int q = 0; q < 64; q++) begin
      accepted_bytes[q] = 0;
      drained_bytes[q] = 0;
      stream_start[q] = 0;
      enabled[q] = 0;
      base[q] = 0;
      size[q] = 0;
      flush_request[q] = -1;
      credit_bytes[q] = 0;
      loose[q] = 0;
      loose_offset[q] = 0;
      loose_captured[q] = 0;
      loose_dropped[q] = 0;
      label[q] = "";
    end
    for (int l = 0; l < 4; l++) begin
      delivered_blocks[l] = 0;
      delivered_frames[l] = 0;
      accepted_frames[l] = 0;
      dropped_frames[l] = 0;
      last_event_cycle[l] = 0;
    end
    exact_room = 0;
    flush_time = 4096;
    credit_lag = 48;
    rows = 0;
    closed_rows = 0;
    bad_rows = 0;
    skip = 0;
    pushes = 0;
  endfunction

  function longint waiting(int q);
    return accepted_bytes[q] - drained_bytes[q];
  endfunction

  function longint words(longint bytes);
    return (bytes + 31) / 32;
  endfunction

  // Room as the specification counts it, with nothing drained meanwhile
  function bit fits(int q, int length);
    if (!enabled[q])
      return 0;
    if (!exact_room)
      return 1;
    return words(waiting(q) + length) <= 4 * size[q];
  endfunction

  // Room for flow control of the stimulus, with margin for closed rows and credit delay
  function bit has_room(int q, int length, int slack_words);
    if (!enabled[q])
      return 0;
    return words(accepted_bytes[q] - credit_bytes[q] + length) + slack_words <= 4 * size[q];
  endfunction

  function void note_start(int q, int length, int index, int link);
    room[index] = fits(q, length);
  endfunction

  function void drop_frame(int index);
    if (index >= 0 && room.exists(index))
      room.delete(index);
  endfunction

  function void frame_event(int link, longint cycle);
    last_event_cycle[link] = cycle;
  endfunction

  // An accepted frame; returns 0 for an overflow drop
  function bit take_frame(int q, int index, byte unsigned payload[], int length, int blocks, int link, longint cycle);
    bit captured;
    captured = room.exists(index) ? room[index] : fits(q, length);
    drop_frame(index);
    accepted_frames[link]++;
    if (!captured) begin
      dropped_frames[link]++;
      return 0;
    end
    for (int i = 0; i < length; i++)
      expected[q].push_back(payload[i]);
    accepted_bytes[q] += length;
    frame_end[q].push_back(accepted_bytes[q]);
    frame_cycle[q].push_back(cycle);
    frame_blocks[q].push_back(blocks);
    pushes++;
    return 1;
  endfunction

  // An accepted frame of a loose queue, captured or not as the drained rows show
  function void take_loose(int q, int index, byte unsigned payload[], int length, int link, longint cycle);
    drop_frame(index);
    accepted_frames[link]++;
    for (int i = 0; i < length; i++)
      loose_data[q].push_back(payload[i]);
    loose_length[q].push_back(length);
    loose_cycle[q].push_back(cycle);
  endfunction

  // Match one drained row of a loose queue against its frames in order, skipping the dropped ones
  function string check_loose_row(int q, int n, bit [1023:0] data, longint cycle);
    int i;
    int frames;
    longint last_cycle;
    i = 0;
    frames = 0;
    last_cycle = -1;
    while (i < n) begin
      int span;
      bit same;
      if (loose_length[q].size() == 0)
        return $sformatf("queue %0d row of %0d bytes holds bytes %0d on that match no accepted frame", q, n, i);
      span = loose_length[q][0] - loose_offset[q];
      if (span > n - i)
        span = n - i;
      same = 1;
      for (int k = 0; k < span && same; k++)
        if (data[8 * (i + k) +: 8] != loose_data[q][loose_offset[q] + k])
          same = 0;
      if (!same && loose_offset[q] > 0)
        return $sformatf("queue %0d row of %0d bytes breaks off a frame at byte %0d", q, n, i);

      // skip a dropped frame
      if (!same) begin
        for (int k = 0; k < loose_length[q][0]; k++)
          void'(loose_data[q].pop_front());
        void'(loose_length[q].pop_front());
        void'(loose_cycle[q].pop_front());
        loose_dropped[q]++;
        continue;
      end
      i += span;
      loose_offset[q] += span;
      if (loose_offset[q] == loose_length[q][0]) begin
        for (int k = 0; k < loose_length[q][0]; k++)
          void'(loose_data[q].pop_front());
        last_cycle = loose_cycle[q].pop_front();
        void'(loose_length[q].pop_front());
        loose_offset[q] = 0;
        loose_captured[q]++;
        frames++;
      end
    end
    for (int k = n; k < 128; k++)
      if (data[8 * k +: 8] != 0)
        return $sformatf("queue %0d byte %0d beyond drain_bytes %0d is %02h, not zero", q, k, n, data[8 * k +: 8]);
    if (n < 128) begin
      if (loose_offset[q] != 0)
        return $sformatf("queue %0d closed row of %0d bytes ends inside a frame", q, n);
      if (flush_request[q] < 0 && (flush_time == 0 || cycle < last_cycle + flush_time))
        return $sformatf("queue %0d row closed with %0d bytes %0d cycles after its last frame, without a flush (FLUSH_TIME %0d)",
                         q, n, cycle - last_cycle, flush_time);
      flush_request[q] = -1;
      closed_rows++;
    end
    loose_row_frames[q].push_back(frames);
    loose_row_cycle[q].push_back(cycle);
    loose_row_last[q].push_back(last_cycle);
    accepted_bytes[q] += n;
    drained_bytes[q] += n;
    credit_bytes[q] += n;
    rows++;
    return "";
  endfunction

  // End the loose mode of a queue; frames never drained count as dropped
  function longint settle_loose(int q);
    longint dropped;
    loose_dropped[q] += loose_length[q].size();
    dropped = loose_dropped[q];
    loose_data[q].delete();
    loose_length[q].delete();
    loose_cycle[q].delete();
    loose_row_frames[q].delete();
    loose_row_cycle[q].delete();
    loose_row_last[q].delete();
    loose_offset[q] = 0;
    loose_captured[q] = 0;
    loose_dropped[q] = 0;
    loose[q] = 0;
    return dropped;
  endfunction

  // Position of the next byte in the queue's rows, as the table records it
  function int address(int q);
    longint offset;
    offset = accepted_bytes[q] - stream_start[q];
    return (base[q] + int'((offset / 128) % size[q])) * 128 + int'(offset % 128);
  endfunction

  function void enable(int q, int first_row, int rows_in_queue);
    discard(q);
    enabled[q] = 1;
    base[q] = first_row;
    size[q] = rows_in_queue;
    stream_start[q] = accepted_bytes[q];
  endfunction

  // Forget what a disabled or reset queue held
  function void discard(int q);
    expected[q].delete();
    frame_end[q].delete();
    frame_cycle[q].delete();
    frame_blocks[q].delete();
    drained_bytes[q] = accepted_bytes[q];
    credit_bytes[q] = accepted_bytes[q];
    closed_end[q].delete();
    row_bytes[q].delete();
    enabled[q] = 0;
    flush_request[q] = -1;
  endfunction

  function void discard_all();
    for (int q = 0; q < 64; q++)
      discard(q);
    room.delete();
    credit_cycle.delete();
    credit_queue.delete();
    credit_amount.delete();
  endfunction

  function void update_credit(longint cycle);
    while (credit_cycle.size() > 0 && credit_cycle[0] <= cycle) begin
      int q;
      q = credit_queue.pop_front();
      credit_bytes[q] += credit_amount.pop_front();
      void'(credit_cycle.pop_front());
    end
  endfunction

  // Compare one drained row; returns a complaint or "", led by the queue's label when it has one
  function string check_row(int q, int n, bit [1023:0] data, longint cycle);
    string problem;
    row_bytes[q].push_back(n);
    problem = compare_row(q, n, data, cycle);
    if (problem != "" && label[q] != "")
      problem = {label[q], ": ", problem};
    return problem;
  endfunction

  function string compare_row(int q, int n, bit [1023:0] data, longint cycle);
    longint end_offset;
    if (n < 1 || n > 128)
      return $sformatf("queue %0d row with drain_bytes %0d", q, n);
    if (loose[q] && expected[q].size() == 0)
      return check_loose_row(q, n, data, cycle);
    if (expected[q].size() < n)
      return $sformatf("queue %0d row of %0d bytes, but only %0d accepted bytes wait to be drained%s", q, n,
                       expected[q].size(), enabled[q] ? "" : " (queue disabled)");
    for (int i = 0; i < n; i++)
      if (data[8 * i +: 8] != expected[q][i]) begin
        string problem;
        problem = $sformatf("queue %0d byte %0d of the row (stream byte %0d) is %02h, expected %02h%s", q, i,
                            drained_bytes[q] - stream_start[q] + i, data[8 * i +: 8], expected[q][i], diagnose(q, n, data));
        bad_rows++;
        retire(q, skip + n, cycle, 1);
        return problem;
      end
    for (int i = n; i < 128; i++)
      if (data[8 * i +: 8] != 0)
        return $sformatf("queue %0d byte %0d beyond drain_bytes %0d is %02h, not zero", q, i, n, data[8 * i +: 8]);
    end_offset = drained_bytes[q] + n;

    // closed row
    if (n < 128) begin
      bit boundary;
      longint last_cycle;
      boundary = 0;
      last_cycle = 0;
      foreach (frame_end[q][i])
        if (frame_end[q][i] == end_offset) begin
          boundary = 1;
          last_cycle = frame_cycle[q][i];
        end
      if (!boundary)
        return $sformatf("queue %0d closed row of %0d bytes ends inside a frame", q, n);
      if (flush_request[q] < 0 && (flush_time == 0 || cycle < last_cycle + flush_time))
        return $sformatf("queue %0d row closed with %0d bytes %0d cycles after its last frame, without a flush (FLUSH_TIME %0d)",
                         q, n, cycle - last_cycle, flush_time);
      flush_request[q] = -1;
      closed_end[q].push_back(end_offset - stream_start[q]);
      closed_rows++;
    end

    retire(q, n, cycle, 0);
    return "";
  endfunction

  // Where the bytes of a wrong row are found, to tell a lost frame from a stale word
  function string diagnose(int q, int n, bit [1023:0] data);
    int span;
    string found;
    found = "";
    skip = 0;
    span = (n < 16) ? n : 16;
    for (int p = 0; p < 64; p++) begin
      for (int k = 0; k + span <= expected[p].size() && k < 8192; k++) begin
        bit same;
        same = 1;
        for (int i = 0; i < span && same; i++)
          if (expected[p][k + i] != data[8 * i +: 8])
            same = 0;
        if (same && !(p == q && k == 0)) begin
          found = $sformatf("%s; row starts like queue %0d's waiting bytes at +%0d", found, p, k);
          if (p == q && skip == 0)
            skip = k;
          break;
        end
      end
    end
    for (int w = 0; w < 4; w++) begin
      int good;
      good = 0;
      for (int i = 32 * w; i < 32 * w + 32 && i < n; i++)
        if (data[8 * i +: 8] == expected[q][i])
          good++;
      found = $sformatf("%s%s word %0d: %0d bytes right", found, (w == 0) ? ";" : ",", w, good);
    end
    return found;
  endfunction

  function void retire(int q, int n, longint cycle, bit bad);
    longint end_offset;
    end_offset = drained_bytes[q] + n;
    if (end_offset > accepted_bytes[q])
      end_offset = accepted_bytes[q];
    for (int i = 0; i < n && expected[q].size() > 0; i++)
      void'(expected[q].pop_front());
    drained_bytes[q] = end_offset;
    credit_cycle.push_back(cycle + credit_lag);
    credit_queue.push_back(q);
    credit_amount.push_back(n);
    while (frame_end[q].size() > 0 && frame_end[q][0] <= end_offset) begin
      int link;
      link = q / 16;
      if (bad)
        void'(frame_blocks[q].pop_front());
      else begin
        delivered_blocks[link] += frame_blocks[q].pop_front();
        delivered_frames[link]++;
      end
      void'(frame_end[q].pop_front());
      void'(frame_cycle[q].pop_front());
    end
    rows++;
  endfunction

  function longint total_waiting();
    longint n;
    n = 0;
    for (int q = 0; q < 64; q++)
      n += expected[q].size();
    return n;
  endfunction

  // Queue with whole rows waiting, or -1
  function int full_row_waiting(longint cycle, int age);
    for (int q = 0; q < 64; q++)
      if (expected[q].size() >= 128 && frame_cycle[q].size() > 0 && cycle - frame_cycle[q][0] > age)
        return q;
    return -1;
  endfunction
endclass
