diff -ruN a/tb/bench_pkg.sv b/tb/bench_pkg.sv
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -74,6 +74,11 @@
     logic [31:0] late_row;
     int          late_cycles;
     logic        park;
+    logic        lone_partials;
+    logic        trail_enable;
+    int          trail_count;
+    int          trail_delay;
+    logic        offer_in_reset;
     logic [31:0] seed;
   } pe_settings_t;
 
@@ -92,6 +97,11 @@
     settings.late_row = '0;
     settings.late_cycles = 0;
     settings.park = 1'b0;
+    settings.lone_partials = 1'b0;
+    settings.trail_enable = 1'b0;
+    settings.trail_count = 0;
+    settings.trail_delay = 0;
+    settings.offer_in_reset = 1'b0;
     settings.seed = 32'h5EED_0000 + index;
     return settings;
   endfunction
diff -ruN a/tb/monza_rb_tb.sv b/tb/monza_rb_tb.sv
--- a/tb/monza_rb_tb.sv
+++ b/tb/monza_rb_tb.sv
@@ -11,6 +11,10 @@
   // test_mode takes out the two synchronizer stages
   localparam int BYPASS_EDGES = 2;
 
+  // edges after r, the first edge that samples rst_n low, from which a port takes no transfer
+  localparam int PTR_CLOSED_EDGE = 2;
+  localparam int PART_CLOSED_EDGE = 4;
+
   localparam int RESET_SETTLE = 8;
   localparam int STALL_LIMIT = 6000;
 
@@ -164,6 +168,7 @@
   int          t0 = 0;
   logic        in_service = 1'b0;
   int          reset_edges = 0;
+  int          reset_edge = 0;
   int          errors = 0;
   int          error_limit = 8;
   int          last_activity = 0;
@@ -179,6 +184,11 @@
   int          first_ptr_edge = -1;
   int          first_part_edge [SLICES];
 
+  // offers held through a reset, and the last transfers seen in it, in edges after r
+  logic        offer_in_reset = 1'b0;
+  int          ptr_open_last = -1;
+  int          part_open_last = -1;
+
   // results sink
   int          sink_mode = 0;
   int          sink_rate = 256;
@@ -225,6 +235,7 @@
   logic [95:0] last_desc [SLICES];
   int          exact_checks [SLICES];
   int          descriptors_total = 0;
+  int          late_descriptors = 0;
 
   // results checks
   logic        res_seen = 1'b0;
@@ -233,6 +244,11 @@
   logic [144:0] res_stalled_beat = '0;
   int          records_total = 0;
 
+  // the slices of each record beat's two records (-1 for none), noted while a test watches
+  logic        watch_order = 1'b0;
+  int          order_first [$];
+  int          order_second [$];
+
   // completion order within a bank
   localparam int CLOSE_MARGIN = 4;
   int          arrivals = 0;
@@ -652,6 +668,34 @@
       fail($sformatf("status_flags %b before any input was accepted", status_flags));
   endfunction
 
+  // valid is held high on every port through the reset, so a ready seen high is a transfer
+  function automatic void watch_ports_in_reset();
+    int since, part_closed;
+    since = cycle - reset_edge;
+    part_closed = PART_CLOSED_EDGE - (test_mode ? BYPASS_EDGES : 0);
+    if (since == 0) begin
+      ptr_open_last = -1;
+      part_open_last = -1;
+    end
+
+    if (ptr_valid && ptr_ready !== 1'b0) ptr_open_last = since;
+    if (since >= PTR_CLOSED_EDGE) begin
+      if (ptr_valid !== 1'b1)
+        fail($sformatf("bench: s_axis_ptr_tvalid not held high at edge r + %0d", since));
+      else if (ptr_ready !== 1'b0)
+        fail($sformatf("s_axis_ptr_tready %b with tvalid high at edge r + %0d, in reset", ptr_ready, since));
+    end
+
+    for (int n = 0; n < SLICES; n++) begin
+      if (part_valid[n] && part_ready[n] !== 1'b0 && since > part_open_last) part_open_last = since;
+      if (since < part_closed) continue;
+      if (part_valid[n] !== 1'b1)
+        fail($sformatf("bench: pe%0d_part_valid not held high at edge r + %0d", n, since));
+      else if (part_ready[n] !== 1'b0)
+        fail($sformatf("pe%0d_part_ready %b with valid high at edge r + %0d, in reset", n, part_ready[n], since));
+    end
+  endfunction
+
   function automatic void check_unknowns();
     if ($isunknown({ptr_ready, res_valid, status_flags}))
       fail("unknown value on s_axis_ptr_tready, m_axis_res_tvalid or status_flags");
@@ -777,6 +821,7 @@
                        show_desc(desc_data[n]), cycle - expected.earliest + DESC_LATENCY, DESC_LATENCY));
       exact_checks[n]++;
     end
+    if (cycle > expected.earliest) late_descriptors++;
 
     desc_edges.push_back(cycle);
     if (slice_descriptors[n] == 0) slice_first[n] = cycle;
@@ -878,6 +923,16 @@
     range_record_rate = (record_count > 1) ? record_count * 1000 / (record_last - record_first + 1) : 0;
   endfunction
 
+  function automatic int slice_of(logic [31:0] address);
+    if (!rows.exists(address)) return -1;
+    return rows[address].slice;
+  endfunction
+
+  function automatic void note_beat(logic [31:0] first_address, logic two, logic [31:0] second_address);
+    order_first.push_back(slice_of(first_address));
+    order_second.push_back(two ? slice_of(second_address) : -1);
+  endfunction
+
   function automatic void take_closing();
     if (res_keep !== 16'h0000 || res_data[127:32] !== '0)
       fail($sformatf("closing beat with tkeep %h and data %h", res_keep, res_data));
@@ -916,6 +971,7 @@
     last_activity = cycle;
     res_seen = 1'b1;
     res_last_sent = beat;
+    if (watch_order && res_last !== 1'b1) note_beat(res_data[63:32], res_keep === 16'hFFFF, res_data[127:96]);
     if (res_last === 1'b1) begin
       take_closing();
     end else if (res_keep === 16'hFFFF) begin
@@ -979,12 +1035,16 @@
     end
 
     if (!rst_n) begin
-      if (reset_edges == 0) flush_bench();
+      if (reset_edges == 0) begin
+        flush_bench();
+        reset_edge = cycle;
+      end
       reset_edges++;
       in_service = 1'b0;
       last_activity = cycle;
       if (reset_edges > RESET_SETTLE) check_in_reset();
-      ptr_valid <= 1'b0;
+      if (offer_in_reset) watch_ports_in_reset();
+      ptr_valid <= ptr_valid && offer_in_reset;
     end else begin
       if (!in_service) begin
         in_service = 1'b1;
@@ -1486,6 +1546,184 @@
     expect_flags("range after a reset in mid-range", 6'b001000);
   endtask
 
+  function automatic string edge_after_reset(int since);
+    return (since < 0) ? "none" : $sformatf("r + %0d", since);
+  endfunction
+
+  // Mid-traffic resets at several phases of a long range, with every port offering through the
+  // reset. Each range that follows is offered from the first cycle after its release.
+  task automatic test_reset_ports();
+    localparam int PHASES = 9;
+    logic [31:0] first_row;
+    int          phase, low_edges, port, shift, sent, config_edge;
+
+    all_pe(8, 20, 64);
+    reset_block();
+    wait_cycles(PTR_READY_EDGE);
+    for (int i = 0; i < 2 * PHASES; i++) begin
+      test_mode = i >= PHASES;
+      shift = test_mode ? BYPASS_EDGES : 0;
+      phase = 10 * (i % PHASES);
+      low_edges = 5 + i % 4;
+      port = i % SLICES;
+
+      // a long range streaming in
+      first_row = random_first_row();
+      lengths.delete();
+      random_rows(3000, 0, 24);
+      sent = cycle;
+      send_range(first_row, random32(), 16);
+      wait_cycles(phase);
+
+      // every cluster keeps a stray on offer through the reset
+      for (int n = 0; n < SLICES; n++) begin
+        inject_row[n] = first_row + 32'd100000 + 32'(n);
+        inject_value[n] = 32'h3F80_0000;
+        pe_settings[n].offer_in_reset = 1'b1;
+      end
+      offer_in_reset = 1'b1;
+      reset_assert(low_edges);
+      config_edge = (last_config_edge > sent) ? last_config_edge : reset_edge;
+
+      lengths.delete();
+      random_rows(200, 10, 40);
+      make_pointers(random32() % (1 << 28));
+      send_config(random_first_row(), lengths.size(), random32(), 16);
+      send_pointers();
+      for (int n = 0; n < SLICES; n++) inject_stray(n, inject_row[n], inject_value[n]);
+      reset_release();
+      offer_in_reset = 1'b0;
+      for (int n = 0; n < SLICES; n++) pe_settings[n].offer_in_reset = 1'b0;
+
+      check_first_accesses(port);
+      for (int n = 0; n < SLICES; n++)
+        if (n != port && first_part_edge[n] - t0 != PART_READY_EDGE - shift)
+          fail($sformatf("pe%0d: partial offered from the first cycle taken at t0 + %0d, expected t0 + %0d",
+                         n, first_part_edge[n] - t0, PART_READY_EDGE - shift));
+      $display("reset_ports: test_mode %0d, r = %0d, %0d edges after the configuration beat, t0 = r + %0d; last transfer from r on: s_axis_ptr %s, pe_part %s; first after t0: s_axis_ptr t0 + %0d, pe%0d_part t0 + %0d",
+               test_mode, reset_edge, reset_edge - config_edge,
+               t0 - reset_edge, edge_after_reset(ptr_open_last), edge_after_reset(part_open_last),
+               first_ptr_edge - t0, port, first_part_edge[port] - t0);
+      wait_drained();
+      check_flags();
+    end
+    test_mode = 1'b0;
+  endtask
+
+  // a range that has not closed after limit cycles is reported, and the block reset to go on
+  task automatic wait_closed(int closed, int limit, string name);
+    int waited;
+    waited = 0;
+    while (ranges_closed == closed && waited < limit) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (ranges_closed == closed) begin
+      fail($sformatf("%s did not drain within %0d cycles", name, limit));
+      reset_block();
+    end
+  endtask
+
+  // A stray for row q, or for the row of the next tag at q's bank and entry, follows the beat
+  // with q's last partial by delay idle cycles. Then a range of split rows over the same entries.
+  task automatic stray_after_row(int n, int delay, logic other_tag);
+    localparam int DRAIN_LIMIT = 2000;
+    logic [31:0] first_row, row, address;
+    row_state_t  state;
+    longint      start_position;
+    int          count, start, offset, p, closed, waited, last_edge, stray_edge, records;
+    logic        found, flag;
+
+    count = 64 * n + 63;
+    start = (n == 0) ? 1 : 64 * n;
+    offset = 3 * random_between(1, 20) + delay % 3;
+    p = 64 * n + offset;
+
+    // q holds 51 nonzeros from at most 13 past a cut, which is four chunks of 16
+    lengths.delete();
+    random_rows(count, 0, 5);
+    do begin
+      start_position = 0;
+      for (int k = start; k < p; k++) begin
+        lengths[k - 1] = longint'(random_between(0, 5));
+        start_position += lengths[k - 1];
+      end
+    end while (start_position % 16 > 13);
+    lengths[p - 1] = 51;
+
+    // q's partials last on their port, one a beat, and the stray after them
+    first_row = random_first_row();
+    row = first_row + 32'(p) - 32'd1;
+    pe_settings[n].lone_partials = 1'b1;
+    pe_settings[n].late_enable = 1'b1;
+    pe_settings[n].late_row = row;
+    pe_settings[n].late_cycles = 60;
+    pe_settings[n].trail_enable = 1'b1;
+    pe_settings[n].trail_count = 4;
+    pe_settings[n].trail_delay = delay;
+    inject_row[n] = other_tag ? row + 32'(1 << TAG_LOW) : row;
+    inject_value[n] = 32'h3F80_0000;
+    closed = ranges_closed;
+    send_range(first_row, random32(), 16);
+
+    found = 1'b0;
+    last_edge = -1;
+    waited = 0;
+    while (ranges_closed == closed && waited < DRAIN_LIMIT) begin
+      @(negedge clk);
+      waited++;
+      address = address_of(row);
+      if (!range_open || !is_split_row(address, row)) continue;
+      state = rows[address];
+      if (!found && state.chunks != 4) fail($sformatf("bench: row %0d has %0d chunks, not 4", row, state.chunks));
+      found = 1'b1;
+      if (last_edge < 0 && state.partials == 4) begin
+        last_edge = cycle;
+        if (pe_pending[n] != 1)
+          fail($sformatf("bench: pe%0d holds %0d partials after the last of row %0d, expected the stray alone", n, pe_pending[n], row));
+      end
+    end
+    if (ranges_closed == closed) begin
+      fail($sformatf("range with row %0d did not drain within %0d cycles", row, DRAIN_LIMIT));
+      reset_block();
+    end
+    wait_drained();
+    pe_settings[n].lone_partials = 1'b0;
+    pe_settings[n].late_enable = 1'b0;
+    pe_settings[n].trail_enable = 1'b0;
+
+    stray_edge = (cause_count[FLAG_STRAY] > 0) ? cause_last[FLAG_STRAY] : -1;
+    if (stray_edge - last_edge - 1 != delay)
+      fail($sformatf("bench: stray sent %0d idle cycles after the last partial of row %0d, not %0d",
+                     stray_edge - last_edge - 1, row, delay));
+    flag = status_flags[FLAG_STRAY];
+    if (status_flags !== 6'b010000)
+      fail($sformatf("stray for row %0d, %0d cycles after the last partial of row %0d: status_flags %b, expected 010000",
+                     inject_row[n], delay, row, status_flags));
+
+    // every row of stripe n split, so q's entry opens again
+    lengths.delete();
+    random_rows(count, 0, 5);
+    for (int k = start; k <= count; k++) lengths[k - 1] = longint'(random_between(17, 31));
+    closed = ranges_closed;
+    records = records_total;
+    send_range(random_first_row(), random32(), 16);
+    wait_closed(closed, DRAIN_LIMIT, $sformatf("range after the stray for row %0d", inject_row[n]));
+    wait_drained();
+    check_flags();
+    $display("strays: slice %0d, q at position %0d (bank %0d, entry %0d), stray for q%s %0d cycles after q's last partial at edge %0d: status_flags[4] %b, %0d records in the next range",
+             n, p, bank_of(32'(p)), entry_of(32'(p)), other_tag ? $sformatf(" + %0d", 1 << TAG_LOW) : "",
+             stray_edge - last_edge - 1, last_edge, flag, records_total - records);
+  endtask
+
+  task automatic test_strays();
+    all_pe(8, 8, 64);
+    reset_block();
+    for (int other_tag = 0; other_tag < 2; other_tag++)
+      for (int delay = 0; delay <= 10; delay++)
+        for (int k = 0; k < 2; k++) stray_after_row((delay + 3 * other_tag + 4 * k) % SLICES, delay, other_tag == 1);
+  endtask
+
   task automatic test_stripes();
     int queued, held, started, steps, counts [5];
     counts = '{1, 63, 64, 65, 100};
@@ -1896,6 +2134,45 @@
     bank_pick_order();
   endtask
 
+  // A close leaves its bank in a cycle with no partial waiting, unless a partial of its own row
+  // takes it along. Most rows are split here and the spaced partials of each row start up to 24
+  // cycles after its descriptor, so the banks take a partial in most cycles and closes wait
+  // behind one whose row is late. Many rows then have every partial merged before their close
+  // leaves, and the close completes them alone.
+  task automatic test_closes();
+    int chunk_sizes [3];
+    int ranges, descriptors, records, late, size, share;
+    chunk_sizes = '{16, 24, 32};
+    for (int n = 0; n < SLICES; n++) begin
+      pe_settings[n] = default_pe_settings(n);
+      pe_settings[n].spaced = 1'b1;
+    end
+    all_pe(1, 6, 1024);
+    sink_mode = 0;
+    beat_gap = 0;
+    beat_gap_random = 0;
+    reset_block();
+
+    ranges = ranges_closed;
+    descriptors = descriptors_total;
+    records = records_total;
+    late = late_descriptors;
+    for (int i = 0; i < 9; i++) begin
+      size = chunk_sizes[i % 3];
+      share = random_between(70, 100);
+      lengths.delete();
+      repeat (random_between(960, 1040))
+        lengths.push_back(longint'((random_below(100) < share) ? random_between(size / 2, 3 * size + 5) : random_below(3)));
+      send_range(random_first_row(), random32(), size);
+      wait_drained();
+      check_flags();
+    end
+    for (int n = 0; n < SLICES; n++) pe_settings[n].spaced = 1'b0;
+    $display("closes: %0d ranges, %0d descriptors, %0d records, %0d descriptors past the %0d-cycle latency",
+             ranges_closed - ranges, descriptors_total - descriptors, records_total - records,
+             late_descriptors - late, DESC_LATENCY);
+  endtask
+
   function automatic logic [31:0] address_in_slice(int n, int offset);
     return address_of(row_number(longint'(64 * n + offset)));
   endfunction
@@ -2009,6 +2286,132 @@
     for (int n = 0; n < SLICES; n++) pe_settings[n].park = 1'b0;
   endtask
 
+  // The collector takes merged rows from up to two slices a cycle, in round robin starting after
+  // the last slice taken, and each slice holds up to COLLECT_CREDITS of them there. With every
+  // partial parked, the bench first completes one row in slice lead with the results port open,
+  // so that lead is the last slice taken. It then stalls the port and completes rows_per_slice
+  // rows in every slice, more than the collector's buffer and its three beat registers (output,
+  // skid and pick) hold, and waits until no partial has moved for QUIET cycles. From then on every
+  // slice has merged rows waiting at each pick. Once the port takes a beat every cycle, the beats
+  // after the three held ones must each take two slices, s and s + 1, with s after the last slice
+  // of the beat before, for CHECKED_BEATS beats, four rounds of the eight slices.
+  localparam int COLLECT_CREDITS = 4;
+  localparam int HELD_BEATS = 3;
+  localparam int CHECKED_BEATS = 16;
+
+  // each parked partial of the row at this stripe offset, in the slices that mask marks
+  task automatic release_row(int offset, logic [SLICES-1:0] mask);
+    int chunks [SLICES];
+    int most;
+    most = 0;
+    for (int n = 0; n < SLICES; n++) begin
+      chunks[n] = mask[n] ? rows[address_in_slice(n, offset)].chunks : 0;
+      if (chunks[n] > most) most = chunks[n];
+    end
+    for (int c = 0; c < most; c++) begin
+      for (int n = 0; n < SLICES; n++) begin
+        release_lanes[n] = {1'b0, c < chunks[n]};
+        release_rows[n] = {32'd0, row_number(longint'(64 * n + offset))};
+      end
+      wait_cycles(4);
+    end
+  endtask
+
+  task automatic collect_order_range(int lead, int rows_per_slice);
+    localparam int QUIET = 300;
+    int    sent, waited, parked [SLICES], done [SLICES], last, expected, checked, closed;
+    string seen;
+
+    all_pe(4, 4, 64);
+    for (int n = 0; n < SLICES; n++) pe_settings[n].park = 1'b1;
+    sink_mode = 0;
+    reset_block();
+    lengths.delete();
+    repeat (8 * 64) lengths.push_back(0);
+    for (int n = 0; n < SLICES; n++)
+      for (int offset = 1; offset <= rows_per_slice; offset++) lengths[64 * n + offset - 1] = longint'(random_between(17, 40));
+    closed = ranges_closed;
+    send_range(random_first_row(), random32(), 16);
+
+    // every descriptor taken and every partial parked
+    waited = 0;
+    do begin
+      @(negedge clk);
+      waited++;
+      sent = stimulus.size() == 0 && !offered && range_ingress_done;
+      for (int n = 0; n < SLICES; n++) if (expected_desc[n].size() > 0 || pe_waiting[n] > 0) sent = 0;
+    end while (sent == 0 && waited < 2000);
+    wait_cycles(4);
+    for (int n = 0; n < SLICES; n++) parked[n] = 0;
+    foreach (rows[key]) parked[rows[key].slice] += rows[key].chunks;
+    for (int n = 0; n < SLICES; n++)
+      if (pe_pending[n] != parked[n] || parked[n] == 0)
+        fail($sformatf("bench: pe%0d holds %0d partials parked, expected %0d", n, pe_pending[n], parked[n]));
+
+    // slice lead's first row leaves alone, with the port open
+    release_row(1, SLICES'(1) << lead);
+    waited = 0;
+    while (!is_recorded(address_in_slice(lead, 1)) && waited < 400) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (!is_recorded(address_in_slice(lead, 1))) fail($sformatf("no record after 400 cycles for slice %0d's row at offset 1", lead));
+    wait_cycles(20);
+
+    // the port stalls, and every other row of the range completes
+    sink_mode = 1;
+    sink_rate = 0;
+    wait_cycles(2);
+    release_row(1, ~(SLICES'(1) << lead));
+    for (int offset = 2; offset <= rows_per_slice; offset++) release_row(offset, '1);
+    waited = 0;
+    while (cycle - last_activity < QUIET && waited < 4000) begin
+      @(negedge clk);
+      waited++;
+    end
+    for (int n = 0; n < SLICES; n++) done[n] = 0;
+    foreach (rows[key])
+      if (rows[key].partials == rows[key].chunks && !rows[key].recorded) done[rows[key].slice]++;
+    for (int n = 0; n < SLICES; n++)
+      if (pe_pending[n] != 0 || done[n] < COLLECT_CREDITS + 2 * HELD_BEATS)
+        fail($sformatf("bench: slice %0d has %0d rows complete and %0d partials still held at the stalled port, expected %0d and none",
+                       n, done[n], pe_pending[n], COLLECT_CREDITS + 2 * HELD_BEATS));
+
+    // the port takes a beat every cycle
+    order_first.delete();
+    order_second.delete();
+    watch_order = 1'b1;
+    sink_mode = 0;
+    wait_closed(closed, 2000, $sformatf("range with %0d rows a slice after slice %0d's row", rows_per_slice, lead));
+    watch_order = 1'b0;
+    wait_drained();
+    check_flags();
+    for (int n = 0; n < SLICES; n++) pe_settings[n].park = 1'b0;
+
+    seen = "";
+    foreach (order_first[i]) if (i < HELD_BEATS + CHECKED_BEATS) seen = {seen, $sformatf(" %0d:%0d", order_first[i], order_second[i])};
+    checked = 0;
+    if (order_first.size() < HELD_BEATS + CHECKED_BEATS)
+      fail($sformatf("collect order: %0d record beats after the stall, expected at least %0d", order_first.size(), HELD_BEATS + CHECKED_BEATS));
+    else
+      for (int i = HELD_BEATS; i < HELD_BEATS + CHECKED_BEATS; i++) begin
+        last = (order_second[i - 1] >= 0) ? order_second[i - 1] : order_first[i - 1];
+        expected = (last + 1) % SLICES;
+        if (order_first[i] != expected || order_second[i] != (expected + 1) % SLICES) begin
+          fail($sformatf("collect order: beat %0d after the stall took slices %0d and %0d after slice %0d, expected %0d and %0d (beats:%s)",
+                         i, order_first[i], order_second[i], last, expected, (expected + 1) % SLICES, seen));
+          break;
+        end
+        checked++;
+      end
+    $display("collect_order: slice %0d taken last, then %0d rows a slice behind the stalled port; beats after it (slices):%s; %0d beats checked",
+             lead, rows_per_slice, seen, checked);
+  endtask
+
+  task automatic test_collect_order();
+    for (int lead = 0; lead < SLICES; lead++) collect_order_range(lead, 12 + lead % 3);
+  endtask
+
   task automatic test_corners();
     logic [95:0] vectors [4096];
     logic [31:0] sum;
@@ -2114,24 +2517,43 @@
 
   initial begin
     int seed;
+    logic without_f0_tests;
     seed = 1;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("max_errors=%d", error_limit));
+    // F0's tests run behind reset, malformed and banks, which C1's bench runs alone under this plusarg
+    without_f0_tests = $test$plusargs("without_f0_tests");
     random_state = 64'(seed) * 64'h2545_F491_4F6C_DD1D;
 
     if (test_name == "workload") test_workload();
     else if (test_name == "latency") test_latency();
     else if (test_name == "light") test_light();
-    else if (test_name == "reset") test_reset();
+    else if (test_name == "reset") begin
+      test_reset();
+      if (!without_f0_tests) test_reset_ports();
+    end
     else if (test_name == "stripes") test_stripes();
     else if (test_name == "long") test_long();
-    else if (test_name == "malformed") test_malformed();
+    else if (test_name == "malformed") begin
+      test_malformed();
+      if (!without_f0_tests) test_strays();
+    end
     else if (test_name == "spacing") test_spacing();
-    else if (test_name == "results") test_results();
-    else if (test_name == "banks") test_banks();
+    else if (test_name == "results") begin
+      test_results();
+      if (!without_f0_tests) test_collect_order();
+    end
+    else if (test_name == "banks") begin
+      test_banks();
+      if (!without_f0_tests) test_closes();
+    end
     else if (test_name == "corners") test_corners();
     else if (test_name == "random") test_random();
+    else if (test_name == "strays") test_strays();
+    else if (test_name == "reset_ports") test_reset_ports();
+    else if (test_name == "closes") test_closes();
+    else if (test_name == "collect_order") test_collect_order();
     else fail($sformatf("unknown test %s", test_name));
 
     wait_drained();
diff -ruN a/tb/pe_cluster.sv b/tb/pe_cluster.sv
--- a/tb/pe_cluster.sv
+++ b/tb/pe_cluster.sv
@@ -37,6 +37,7 @@
   logic [63:0] random_state = 64'd0;
   logic        offering = 1'b0;
   int          in_beat = 0;
+  int          trail_sent = 0;
 
   initial begin
     desc_credit = 1'b0;
@@ -160,7 +161,7 @@
     if (outbox.size() == 0 || outbox[0].due > now) return 1'b0;
 
     first = outbox[0];
-    two = outbox.size() > 1 && outbox[1].due <= now && shape < 3;
+    two = outbox.size() > 1 && outbox[1].due <= now && shape < 3 && !settings.lone_partials;
     if (two && settings.spaced && outbox[1].row == first.row) two = 1'b0;
     if (two) begin
       second = outbox[1];
@@ -197,14 +198,35 @@
       random_state = {32'd0, settings.seed};
       offering = 1'b0;
       in_beat = 0;
+      trail_sent = 0;
       now = 0;
       desc_credit <= 1'b0;
-      part_valid <= 1'b0;
-      part_keep <= '0;
-      part_stray <= '0;
+
+      // the inject stray stays on offer through the reset
+      part_valid <= settings.offer_in_reset;
+      part_keep <= {1'b0, settings.offer_in_reset};
+      part_stray <= {1'b0, settings.offer_in_reset};
+      if (settings.offer_in_reset) part_data <= {64'hDEAD_BEEF_DEAD_BEEF, inject_row, inject_value};
     end else begin
       now++;
 
+      // the inject stray follows the trail_count-th partial of late_row by trail_delay idle cycles
+      if (offering && part_ready && settings.trail_enable) begin
+        for (int lane = 0; lane < 2; lane++) begin
+          if (part_keep[lane] && !part_stray[lane] && part_data[64 * lane + 32 +: 32] == settings.late_row) begin
+            trail_sent++;
+            if (trail_sent == settings.trail_count) begin
+              partial.due = now + settings.trail_delay;
+              partial.row = inject_row;
+              partial.value = inject_value;
+              partial.stray = 1'b1;
+              queue_partial(partial);
+            end
+          end
+        end
+      end
+      if (!settings.trail_enable) trail_sent = 0;
+
       if (offering && part_ready) begin
         offering = 1'b0;
         in_beat = 0;
