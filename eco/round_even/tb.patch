Revision 2 of the bench (ECO round_even), applied with patch -p1 to a copy of tb/ and
design.json.

- test_ties: ID read as 0x4245_5602, the model's rounding of ties beyond the channel's
  range, and three cells whose channel sums are ties and the sums beside them, two
  straight cells and a wrap cell whose ties form only when slot B is added. Each channel
  is checked against the model and against the value written in the test, and a wrong
  case prints its own failing line.
- apply_pair_config writes as many edges as the configuration counts.
- design.json runs +test=ties as the twelfth run.

--- a/tb/bev_fuser_tb.sv
+++ b/tb/bev_fuser_tb.sv
@@ -219,6 +219,20 @@
   logic [7:0] radar_expected [int];
   logic [9:0] camera_expected [int];
   int directed_checked;
+
+  // radar tie cases, each a channel of a cell: its two weighted features, their sum and
+  // the rounded value written in the test
+  typedef struct {
+    string name;
+    int first;
+    int second;
+    int sum;
+    logic [7:0] value;
+  } tie_case_t;
+
+  tie_case_t tie_cases [$];
+  int tie_first [int];
+  int tie_count [int];
   longint last_accept_edge;
   int accepted_count;
 
@@ -343,6 +357,21 @@
       camera_expected.delete(item.serial);
       directed_checked++;
     end
+    if (tie_first.exists(item.serial)) begin
+      expected = item.expected(0);
+      /* verilator unroll_disable */
+      for (int c = 0; c < tie_count[item.serial]; c++) begin
+        tie_case_t entry;
+        entry = tie_cases[tie_first[item.serial] + c];
+        if (out_data[8*c +: 8] !== entry.value || expected[8*c +: 8] !== entry.value)
+          fail($sformatf("ties: %s, channel %0d, sum %0d: got %0d, %0d expected, model %0d", entry.name, c,
+                         entry.sum, $signed(out_data[8*c +: 8]), $signed(entry.value),
+                         $signed(expected[8*c +: 8])));
+      end
+      tie_first.delete(item.serial);
+      tie_count.delete(item.serial);
+      directed_checked++;
+    end
 
     if (statistics_on) begin
       int latency;
@@ -1790,14 +1819,15 @@
   endfunction
 
   task automatic apply_pair_config(config_t c);
-    reg_write_now(ADDR_CONTROL, {15'd0, 1'b1, 7'd0, c.rad_tile, 2'd0, 6'd2});
+    reg_write_now(ADDR_CONTROL, {15'd0, 1'b1, 7'd0, c.rad_tile, 2'd0, c.edge_count});
     reg_write_now(ADDR_ORIGIN_X, {14'd0, c.origin_x});
     reg_write_now(ADDR_ORIGIN_Y, {14'd0, c.origin_y});
     reg_write_now(ADDR_PITCH, {16'd0, c.pitch});
     reg_write_now(ADDR_RANGE_SCALE, {16'd0, c.range_scale});
-    reg_write_now(ADDR_EDGE0, {16'd0, c.edges[0]});
-    reg_write_now(ADDR_EDGE0 + 1, {16'd0, c.edges[1]});
-    reg_write_now(ADDR_CONTROL, {23'd0, c.rad_tile, 2'd0, 6'd2});
+    /* verilator unroll_disable */
+    for (int i = 0; i < int'(c.edge_count); i++)
+      reg_write_now(ADDR_EDGE0 + 8'(i), {16'd0, c.edges[i]});
+    reg_write_now(ADDR_CONTROL, {23'd0, c.rad_tile, 2'd0, c.edge_count});
   endtask
 
   task automatic test_flat();
@@ -1999,6 +2029,173 @@
     wait_idle();
   endtask
 
+  task automatic tie_case(string name, int first, int second, int sum, int value);
+    tie_case_t entry;
+    entry.name = name;
+    entry.first = first;
+    entry.second = second;
+    entry.sum = sum;
+    entry.value = 8'(value);
+    tie_cases.push_back(entry);
+  endtask
+
+  // A configuration that gives a cell the fractions fr and fa, with three sectors and the
+  // cell in the last one for a wrap cell. The wrap sector spans 256 from edge 2 to edge 0,
+  // so fa is the azimuth's distance from edge 2.
+  task automatic find_tie_config(int fr, int fa, bit wrap, output int x, output int y, output config_t c);
+    bit found;
+    radar_map_t m;
+    found = 0;
+    /* verilator unroll_disable */
+    for (int tries = 0; tries < 400 && !found; tries++) begin
+      c = config_now;
+      c.origin_x = 18'(-20000);
+      c.origin_y = 18'(-15000);
+      c.pitch = 16'd700;
+      x = random_range(0, 63);
+      y = random_range(0, 63);
+      found = find_pair_config(fr, wrap ? 0 : fa, x, y, c);
+      if (found && wrap) begin
+        m = map_radar(c, 12'(x), 12'(y));
+        c.edge_count = 6'd3;
+        c.edges[2] = m.theta - 16'(fa);
+        c.edges[0] = m.theta - 16'(fa) + 16'd256;
+        c.edges[1] = m.theta + 16'd512;
+      end
+      m = map_radar(c, 12'(x), 12'(y));
+      if (found && (m.fr != 8'(fr) || m.fa != 8'(fa) || m.wrap != wrap))
+        found = 0;
+    end
+    if (!found)
+      fail($sformatf("ties: no configuration for fr %0d fa %0d wrap %0d", fr, fa, wrap));
+  endtask
+
+  // One cell that carries the cases from first_case on, one a channel, in the bins of its
+  // neighbours first and second. The weights given are the specification's for the cell's
+  // fractions, and each case's sum is checked against them before the cell is sent.
+  task automatic tie_cell(config_t c, int x, int y, int w00, int w10, int w01, int w11, int first, int second,
+                          int first_case, int tag);
+    radar_map_t m;
+    int weight [4];
+    int count;
+    int serial;
+    logic [255:0] first_data;
+    logic [255:0] second_data;
+    apply_pair_config(c);
+    m = map_radar(config_now, 12'(x), 12'(y));
+    weight = '{w00, w10, w01, w11};
+    /* verilator unroll_disable */
+    for (int j = 0; j < 4; j++)
+      if (int'(m.weight[j]) != weight[j])
+        fail($sformatf("ties: the model gives weight %0d of neighbour %0d, %0d expected", m.weight[j], j, weight[j]));
+
+    count = tie_cases.size() - first_case;
+    first_data = '0;
+    second_data = '0;
+    /* verilator unroll_disable */
+    for (int i = 0; i < count; i++) begin
+      tie_case_t entry;
+      entry = tie_cases[first_case + i];
+      if (weight[first] * entry.first + weight[second] * entry.second != entry.sum)
+        fail($sformatf("ties: the features of %s do not sum to %0d", entry.name, entry.sum));
+      first_data[8*i +: 8] = 8'(entry.first);
+      second_data[8*i +: 8] = 8'(entry.second);
+    end
+    push_radar_fill(config_now.rad_tile, neighbour_bin(m, first), first_data);
+    push_radar_fill(config_now.rad_tile, neighbour_bin(m, second), second_data);
+    wait_idle();
+
+    serial = push_request(x, y, 0, 0, tag);
+    tie_first[serial] = first_case;
+    tie_count[serial] = count;
+    wait_idle();
+  endtask
+
+  // Radar ties of revision 2 and its ID. A positive tie above the range (32640 and up) and
+  // a negative one below it need weights that sum to more than 256, which no input gives, so
+  // they are checked on the model's rounding alone.
+  task automatic test_ties();
+    logic [31:0] value;
+    int sums [12];
+    logic [7:0] values [12];
+    int x;
+    int y;
+    int first_case;
+    config_t c;
+    fill_everything();
+    set_camera_origin(0, 0, 0);
+    set_camera_origin(1, 32, 0);
+
+    // identification
+    reg_read_now(ADDR_ID, value);
+    if (value !== 32'h4245_5602)
+      fail($sformatf("ties: ID reads %08h, 42455602 expected", value));
+
+    // model rounding
+    sums = '{128, 384, 640, -128, -384, -640, 129, 127, 32640, 32896, -32896, -33152};
+    values = '{8'd0, 8'd2, 8'd2, 8'd0, 8'hfe, 8'hfe, 8'd1, 8'd0, 8'h7e, 8'h7e, 8'h80, 8'h80};
+    /* verilator unroll_disable */
+    for (int i = 0; i < 12; i++)
+      if (round_radar(sums[i]) !== values[i])
+        fail($sformatf("ties: the model rounds %0d to %0d, %0d expected", sums[i], $signed(round_radar(sums[i])),
+                       $signed(values[i])));
+
+    // straight cell, fr 128 and fa 0: two bins of weight 128
+    first_case = tie_cases.size();
+    tie_case("tie 128, odd quotient", 1, 0, 128, 0);
+    tie_case("tie 384, even quotient", 2, 1, 384, 2);
+    tie_case("tie 640, odd quotient", 3, 2, 640, 2);
+    tie_case("tie -128, even quotient", -1, 0, -128, 0);
+    tie_case("tie -384, odd quotient", -2, -1, -384, -2);
+    tie_case("tie -640, even quotient", -3, -2, -640, -2);
+    tie_case("tie 896, even quotient", 3, 4, 896, 4);
+    tie_case("tie 128 from features of both signs", 64, -63, 128, 0);
+    tie_case("tie 32128, even quotient", 127, 124, 32128, 126);
+    tie_case("highest tie 32384", 127, 126, 32384, 126);
+    tie_case("largest sum 32512", 127, 127, 32512, 127);
+    tie_case("tie -32128, odd quotient", -125, -126, -32128, -126);
+    tie_case("tie -32384, even quotient", -127, -126, -32384, -126);
+    tie_case("lowest tie -32640", -128, -127, -32640, -128);
+    tie_case("smallest sum -32768", -128, -128, -32768, -128);
+    tie_case("sum 256", 1, 1, 256, 1);
+    tie_case("sum -256", -1, -1, -256, -1);
+    tie_case("sum 0", 0, 0, 0, 0);
+    find_tie_config(128, 0, 0, x, y, c);
+    tie_cell(c, x, y, 128, 128, 0, 0, 0, 1, first_case, 8'he1);
+
+    // straight cell, fr 1 and fa 0: weights 255 and 1, sums beside the ties
+    first_case = tie_cases.size();
+    tie_case("sum 129, above the tie", 1, -126, 129, 1);
+    tie_case("sum 127, below the tie", 0, 127, 127, 0);
+    tie_case("sum -127, above the tie", 0, -127, -127, 0);
+    tie_case("sum -129, below the tie", -1, 126, -129, -1);
+    tie_case("sum 383, below the tie", 2, -127, 383, 1);
+    tie_case("sum 385, above the tie", 2, -125, 385, 2);
+    tie_case("sum 639, below the tie", 3, -126, 639, 2);
+    tie_case("sum 641, above the tie", 3, -124, 641, 3);
+    tie_case("largest sum 32512", 127, 127, 32512, 127);
+    tie_case("smallest sum -32768", -128, -128, -32768, -128);
+    find_tie_config(1, 0, 0, x, y, c);
+    tie_cell(c, x, y, 255, 1, 0, 0, 0, 1, first_case, 8'he2);
+
+    // Wrap cell, fr 0 and fa 64: slot A carries w00 = 192 and slot B w01 = 64. The first
+    // cases are ties whose slots alone are not, the next ones are not ties though one
+    // slot alone or both are.
+    first_case = tie_cases.size();
+    tie_case("wrap tie 128, slots 192 and -64", 1, -1, 128, 0);
+    tie_case("wrap tie 640, slots 576 and 64", 3, 1, 640, 2);
+    tie_case("wrap tie -384, slots -192 and -192", -1, -3, -384, -2);
+    tie_case("wrap tie -640, slots -576 and -64", -3, -1, -640, -2);
+    tie_case("wrap highest tie 32384", 127, 125, 32384, 126);
+    tie_case("wrap sum 704, slot A alone a tie", 2, 5, 704, 3);
+    tie_case("wrap sum 704, slot B alone a tie", 3, 2, 704, 3);
+    tie_case("wrap sum 512, both slots ties", 2, 2, 512, 2);
+    tie_case("wrap largest sum 32512", 127, 127, 32512, 127);
+    tie_case("wrap smallest sum -32768", -128, -128, -32768, -128);
+    find_tie_config(0, 64, 1, x, y, c);
+    tie_cell(c, x, y, 192, 0, 64, 0, 0, 2, first_case, 8'he3);
+  endtask
+
   // ------------------------------------------------------------------
   // resets
 
@@ -2606,6 +2803,7 @@
       "reset_cfg": test_reset(3'b010);
       "reset_both": test_reset(3'b100);
       "reset_mix": test_reset_mix();
+      "ties": test_ties();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2613,7 +2811,7 @@
     reg_wait();
     if (accepted_count == 0)
       fail("no item was accepted");
-    if (radar_expected.num() != 0 || camera_expected.num() != 0)
+    if (radar_expected.num() != 0 || camera_expected.num() != 0 || tie_first.num() != 0)
       fail("a directed expectation was never checked");
     $display("bench: %0d cells accepted, %0d edges, %0d radar writes, %0d camera writes, %0d directed checks",
              accepted_count, next_edge, model.radar_writes_done, model.camera_writes_done, directed_checked);
--- a/design.json
+++ b/design.json
@@ -68,7 +68,8 @@
       "+test=reset_clk",
       "+test=reset_cfg",
       "+test=reset_both",
-      "+test=reset_mix"
+      "+test=reset_mix",
+      "+test=ties"
     ]
   },
   "spec": "doc/specification.rst",
