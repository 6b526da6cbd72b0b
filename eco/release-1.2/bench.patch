diff --git a/design.json b/design.json
index b917948..b215b17 100644
--- a/design.json
+++ b/design.json
@@ -78,6 +78,8 @@
       "tests/cases/smoke.expected",
       "tests/cases/drift.case",
       "tests/cases/drift.expected",
+      "tests/cases/drift_negative.case",
+      "tests/cases/drift_negative.expected",
       "tests/cases/full_code.case",
       "tests/cases/full_code.expected",
       "tests/cases/one_symbol_offset.case",
@@ -91,7 +93,7 @@
       "+test=workload",
       "+test=symbols +case=one_symbol_offset",
       "+test=saturate",
-      "+test=drift +case=drift",
+      "+test=drift +case=drift,drift_negative",
       "+test=resets",
       "+test=mbist",
       "+test=two_slices +case=two_satellites",
diff --git a/designs/acq_slice.json b/designs/acq_slice.json
index d71be07..9cfa082 100644
--- a/designs/acq_slice.json
+++ b/designs/acq_slice.json
@@ -56,6 +56,8 @@
       "tests/cases/smoke.expected",
       "tests/cases/drift.case",
       "tests/cases/drift.expected",
+      "tests/cases/drift_negative.case",
+      "tests/cases/drift_negative.expected",
       "tests/cases/full_code.case",
       "tests/cases/full_code.expected",
       "tests/cases/one_symbol_offset.case",
@@ -70,7 +72,7 @@
       "+test=workload",
       "+test=symbols +case=one_symbol_offset",
       "+test=saturate",
-      "+test=drift +case=drift",
+      "+test=drift +case=drift,drift_negative",
       "+test=resets",
       "+test=mbist",
       "+test=two_slices +case=two_satellites",
diff --git a/model/acq_model.sv b/model/acq_model.sv
index fb30045..54e190f 100644
--- a/model/acq_model.sv
+++ b/model/acq_model.sv
@@ -52,6 +52,7 @@ package acq_model_pkg;
     int unsigned coh_shift;
     int unsigned pow_shift;
     int          drift;
+    int unsigned fraction_start;
     int unsigned pilot_len;
     int unsigned kp0;
     int unsigned data_len;
@@ -266,26 +267,27 @@ package acq_model_pkg;
       period   = 2 * longint'(code_len);
       periods  = floor_div(phase, period);
 
-      w.entry      = entry;
-      w.slice      = e.slice;
-      w.width      = width;
-      w.code_len   = code_len;
-      w.q0         = int'(floor_mod(phase, period));
-      w.columns    = e.columns_m1 + 1;
-      w.rows       = e.rows_m1 + 1;
-      w.start      = start;
-      w.freq0      = (if_freq + int'(e.doppler)) & 32'h00FF_FFFF;
-      w.freq_step  = e.doppler_step;
-      w.symbols    = e.symbols;
-      w.coh_shift  = e.coh_shift;
-      w.pow_shift  = e.pow_shift;
-      w.drift      = e.drift;
-      w.pilot_len  = e.pilot_len_m1 + 1;
-      w.data_len   = e.data_len_m1 + 1;
-      w.kp0        = int'(floor_mod(longint'(e.pilot_phase) + periods, longint'(w.pilot_len)));
-      w.kd0        = int'(floor_mod(longint'(e.data_phase) + periods, longint'(w.data_len)));
-      w.pilot_code = e.pilot_code;
-      w.data_code  = e.data_code;
+      w.entry          = entry;
+      w.slice          = e.slice;
+      w.width          = width;
+      w.code_len       = code_len;
+      w.q0             = int'(floor_mod(phase, period));
+      w.columns        = e.columns_m1 + 1;
+      w.rows           = e.rows_m1 + 1;
+      w.start          = start;
+      w.freq0          = (if_freq + int'(e.doppler)) & 32'h00FF_FFFF;
+      w.freq_step      = e.doppler_step;
+      w.symbols        = e.symbols;
+      w.coh_shift      = e.coh_shift;
+      w.pow_shift      = e.pow_shift;
+      w.drift          = e.drift;
+      w.fraction_start = int'(product[31:0]);
+      w.pilot_len      = e.pilot_len_m1 + 1;
+      w.data_len       = e.data_len_m1 + 1;
+      w.kp0            = int'(floor_mod(longint'(e.pilot_phase) + periods, longint'(w.pilot_len)));
+      w.kd0            = int'(floor_mod(longint'(e.data_phase) + periods, longint'(w.data_len)));
+      w.pilot_code     = e.pilot_code;
+      w.data_code      = e.data_code;
       return w;
     endfunction
 
@@ -297,8 +299,9 @@ package acq_model_pkg;
 
     // code periods and symbols
 
+    // The slice's fraction starts at the one that the advance to S dropped.
     static function automatic longint drift_offset(window_t w, longint chunk);
-      return (chunk * longint'(w.width) * longint'(w.drift)) >>> 32;
+      return (longint'(w.fraction_start) + chunk * longint'(w.width) * longint'(w.drift)) >>> 32;
     endfunction
 
     static function automatic longint epoch(window_t w, int column, longint chunk);
diff --git a/tb/acq_tb.sv b/tb/acq_tb.sv
index 9f5426a..5d22dc2 100644
--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -170,7 +170,29 @@ module acq_tb;
   real         period_apb;
   bit          bench_live;
 
+  // peak column error over windows that follow their satellite's drift, by sign of the drift
+  bit          column_count_on;
+  bit          column_sign_seen [3];
+  int          column_error_worst;
+  int          column_windows;
+  bit          column_reported;
+
+  // The figure needs a counted window of each drift sign, and it is printed once, on a failed run too.
+  function automatic void report_peak_column();
+    if (!column_count_on || column_reported)
+      return;
+    column_reported = 1;
+    foreach (column_sign_seen[k])
+      bench_log::check(column_sign_seen[k], $sformatf("no counted window with %s drift for the peak column error",
+                                                      k == 0 ? "negative" : (k == 1 ? "zero" : "positive")));
+    if (column_sign_seen[0] && column_sign_seen[1] && column_sign_seen[2]) begin
+      $display("%t peak column error over %0d windows: %0d", $realtime, column_windows, column_error_worst);
+      $display("FIGURE peak_column_error %0d", column_error_worst);
+    end
+  endfunction
+
   task automatic finish_run();
+    report_peak_column();
     if (bench_log::errors == 0)
       $display("%t %0d checks, run %s seed %0d", $realtime, bench_log::checks, test_name, seed);
     else
@@ -185,7 +207,13 @@ module acq_tb;
 
   initial begin
     $timeformat(-9, 1, " ns", 12);
-    bench_live = 0;
+    bench_live         = 0;
+    column_count_on    = 0;
+    column_error_worst = 0;
+    column_windows     = 0;
+    column_reported    = 0;
+    foreach (column_sign_seen[k])
+      column_sign_seen[k] = 0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "smoke";
     if (!$value$plusargs("seed=%d", seed))
@@ -245,6 +273,7 @@ module acq_tb;
       #(watchdog_ns / 8.0);
       if ($realtime > watchdog_ns) begin
         $display("%t watchdog expired in run %s", $realtime, test_name);
+        report_peak_column();
         $display("BENCH FAIL");
         $finish;
       end
@@ -702,11 +731,10 @@ module acq_tb;
     count = rdata;
   endtask
 
-  // a reference ahead of the count, but behind S, keeps the code fraction dropped at S small
-  task automatic set_reference(int unsigned ahead = 0);
+  task automatic set_reference();
     int unsigned count;
     read_sample_count(count);
-    ref_sample = count + ahead;
+    ref_sample = count;
     apb_write(REG_REF_SAMPLE, ref_sample);
   endtask
 
@@ -971,8 +999,7 @@ module acq_tb;
     return acq_model::symbol_number(w, column, 0) == acq_model::symbol_number(w, 0, 0);
   endfunction
 
-  // With drift the window's fraction starts at 0 at S, so the replica may trail the code by one sample.
-  function automatic void check_truth(run_t run, int column, int row, bit late_ok = 0);
+  function automatic void check_truth(run_t run, int column, int row);
     int unsigned slot;
     int unsigned found;
     slot  = row * run.win.columns + column;
@@ -982,10 +1009,76 @@ module acq_tb;
                $realtime, run.entry, column);
       return;
     end
-    bench_log::check(found == slot || (late_ok && found == slot + 1),
+    bench_log::check(found == slot,
                      $sformatf("entry %0d: best slot %0d, satellite at slot %0d", run.entry, found, slot));
   endfunction
 
+  // Column j is the hypothesis that the code sample index at S is q0 + j. The satellite's index at
+  // sample t after its reference is code_ref + t + floor(t * drift / 2^32), and q0 is taken here from
+  // the entry as the window start defines it, not from the model.
+  function automatic int true_column(entry_t e, longint ticks, longint code_ref, int sat_drift);
+    longint period;
+    longint index;
+    longint delta;
+    longint advance;
+    longint q0;
+    period  = 2 * longint'(code_len);
+    index   = code_ref + ticks + ((ticks * longint'(sat_drift)) >>> 32);
+    delta   = ticks & 64'hFFFF_FFFF;
+    advance = longint'(e.code_phase) + delta + ((delta * longint'(e.drift)) >>> 32);
+    q0      = ((advance % period) + period) % period;
+    return int'((((index - q0) % period) + period) % period);
+  endfunction
+
+  // Best peak of a window against its satellite, for the peak column error. A window counts only
+  // where it follows the satellite's drift and the satellite's hypothesis lies in the window.
+  function automatic void count_peak_column(run_t run, string what, entry_t e, longint ticks, longint code_ref,
+                                            int sat_drift, longint sat_freq);
+    int columns;
+    int rows;
+    int column;
+    int row;
+    int found_column;
+    int found_row;
+    int distance;
+    int sign;
+
+    if (run.reject || run.must_abort || !run.checked)
+      return;
+    if (e.drift != sat_drift) begin
+      $display("%t %s: drift %0d against the satellite's %0d, peak column not counted", $realtime, what, e.drift,
+               sat_drift);
+      return;
+    end
+
+    columns = e.columns_m1 + 1;
+    rows    = e.rows_m1 + 1;
+    row     = -1;
+    for (int r = 0; r < rows; r++)
+      if (((longint'(if_freq) + longint'(e.doppler) + longint'(r) * e.doppler_step) & 64'hFF_FFFF) == sat_freq)
+        row = r;
+    column = true_column(e, ticks, code_ref, sat_drift);
+    if (row < 0 || column >= columns || !truth_in_window(run.win, column)) begin
+      $display("%t %s: satellite at column %0d row %0d, not a whole hypothesis of the window, not counted",
+               $realtime, what, column, row);
+      return;
+    end
+
+    found_column = int'(run.first.data[40:32]) % columns;
+    found_row    = int'(run.first.data[40:32]) / columns;
+    distance     = (found_column > column) ? found_column - column : column - found_column;
+    sign         = (e.drift < 0) ? 0 : ((e.drift == 0) ? 1 : 2);
+    column_sign_seen[sign] = 1;
+    column_windows++;
+    if (distance > column_error_worst)
+      column_error_worst = distance;
+    $display("%t %s: drift %0d, satellite at column %0d row %0d, best peak at column %0d row %0d", $realtime, what,
+             e.drift, column, row, found_column, found_row);
+    bench_log::check(distance == 0 && found_row == row,
+                     $sformatf("%s: best peak at column %0d row %0d, satellite at column %0d row %0d", what,
+                               found_column, found_row, column, row));
+  endfunction
+
   // ==========================================================================
   // Start-up
   // ==========================================================================
@@ -1183,6 +1276,9 @@ module acq_tb;
     for (int i = 0; i < c.windows; i++)
       finish_window(run_index[i], 20000.0);
     case_samples = 0;
+    if (column_count_on)
+      for (int i = 0; i < c.windows; i++)
+        count_case_column(c, name, i, runs[run_index[i]]);
     if (width != c.width) begin
       $display("%t case %s applies at W = %0d, so its windows were checked against the live model only", $realtime,
                name, c.width);
@@ -1201,6 +1297,26 @@ module acq_tb;
     end
   endtask
 
+  // A case window counts with the one satellite that carries its codes.
+  function automatic void count_case_column(acq_case c, string name, int index, run_t run);
+    int              carriers;
+    case_satellite_t sat;
+    carriers = 0;
+    for (int s = 0; s < c.satellites; s++) begin
+      if (c.window[c.satellite[s].window].code_seed == c.window[index].code_seed) begin
+        sat = c.satellite[s];
+        carriers++;
+      end
+    end
+    if (carriers != 1) begin
+      $display("%t case %s window %0d: %0d satellites carry its codes, peak column not counted", $realtime, name,
+               index, carriers);
+      return;
+    end
+    count_peak_column(run, $sformatf("case %s window %0d", name, index), c.window[index].fields,
+                      c.window[index].start, sat.code_ref, sat.drift, sat.freq);
+  endfunction
+
   // cases named by +case=NAME,NAME, each driven after the run's own test
   task automatic run_case_list(string names);
     int first;
@@ -1801,6 +1917,8 @@ module acq_tb;
     entry_t e;
     real    power     [4];
 
+    column_count_on = 1;
+
     // slices 0 and 2 follow the code drift and slice 1 has none; slice 3 searches slice 0's satellite without it
     prepare(4'b0111, 512);
     load_code(3, 512, 0);
@@ -1814,7 +1932,7 @@ module acq_tb;
     e.slice = 3;
     e.drift = 0;
     write_entry(3, e);
-    set_reference(200);
+    set_reference();
     column = 8;
     row    = 1;
     for (int s = 0; s < 3; s++)
@@ -1829,7 +1947,14 @@ module acq_tb;
       power[s] = real'(runs[run_index[s]].first.data[31:0]);
     end
     for (int s = 0; s < 3; s++)
-      check_truth(runs[run_index[s]], column, row, 1);
+      check_truth(runs[run_index[s]], column, row);
+    for (int s = 0; s < 4; s++) begin
+      int carrier;
+      carrier = (s == 3) ? 0 : s;
+      count_peak_column(runs[run_index[s]], $sformatf("drift run slice %0d", s), entries[s],
+                        longint'(runs[run_index[s]].win.start - sat_ref[carrier]), sat_uref[carrier],
+                        sat_drift[carrier], sat_freq[carrier]);
+    end
     if (power[1] > 0.0) begin
       $display("%t peak energy against the drift-free slice: %.2f dB and %.2f dB with drift, %.2f dB without compensation",
                $realtime, 10.0 * $log10(power[0] / power[1]), 10.0 * $log10(power[2] / power[1]),
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 5fbddca..6c5b688 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -35,6 +35,9 @@ Case                  Window
 ``two_satellites``    two satellites of different strength in one 11 x 3 window         ``two_slices``
 ``drift``             one drifting satellite, searched with and without the drift, in   ``drift``
                       two windows on two slices
+``drift_negative``    satellites with drifts of -900000, 0 and 650000, each searched    ``drift``
+                      with its own drift from a start at which the drift fraction
+                      dropped by the advance is 0.87 and 0.82 of a sample
 ``full_code``         the 10,230-chip code, one period per symbol, with ``q0``          ``full_code``
                       wrapped by the start
 ``one_symbol_offset`` 261 columns (the slot limit), one symbol, started off a symbol    ``symbols``
@@ -47,6 +50,14 @@ takes 3.2 ms of samples, about 4.5 s of simulation, and the bench's runs must
 stay within 40 s together. It therefore runs after the smoke run in
 ``make long-cases``, which is part of ``make test``.
 
+The drift run also compares the column of each window's best peak with the
+true column of its satellite, the column ``j`` for which ``q0 + j`` is the
+satellite's code sample index at ``S`` modulo 2L. A window counts only where
+its drift equals its satellite's, which holds for three of the run's own four
+windows and four of the five windows of the two drift cases. The largest
+distance in columns is printed as ``FIGURE peak_column_error``, and the run
+fails unless windows of negative, zero and positive drift have counted.
+
 2. Case format
 ==============
 
diff --git a/tests/cases/drift.expected b/tests/cases/drift.expected
index 0d4bd66..269edd0 100644
--- a/tests/cases/drift.expected
+++ b/tests/cases/drift.expected
@@ -12,11 +12,11 @@
 # as the slot's final dump took them.
 
 window        0
-best          448379       24
-second        365011       40
-beat          0x000000180006d77b
-beat          0x00000228000591d3
-noncoherent   0xf71672389c8bc1ca
+best          462188       24
+second        376672       40
+beat          0x0000001800070d6c
+beat          0x000002280005bf60
+noncoherent   0xd1514879657fb907
 coherent      0x99eee95b81bb0db2
 
 window        1
diff --git a/tests/cases/drift_negative.case b/tests/cases/drift_negative.case
new file mode 100644
index 0000000..8504775
--- /dev/null
+++ b/tests/cases/drift_negative.case
@@ -0,0 +1,102 @@
+# ------------------------------------------------------------------------------
+# drift_negative.case : drift fraction carried into the window
+# ------------------------------------------------------------------------------
+# Three satellites, each followed by a window on its own slice with the
+# satellite's own drift: -900000, 0 and 650000. At S = 5400 the advance drops a
+# fraction F of 0.87 and 0.82 of a sample for the two drifting windows, so a
+# slice whose fraction started at 0 would trail their codes by one sample over
+# most of the window and find them one column late.
+
+width         48
+code_len      512
+if_freq       0x05D1E3
+noise_sigma   1.0
+threshold     1.0
+sample_seed   0x6C1F38A95E27D40B
+
+window        0
+slice         0
+entry         8
+start         5400
+code_seed     0x3B8E71D4A2C6095F
+code_phase    120
+columns       16
+rows          3
+symbols       3
+coh_shift     2
+pow_shift     6
+doppler       -7431
+doppler_step  2048
+drift         -900000
+pilot_len     4
+pilot_phase   1
+data_len      2
+data_phase    1
+pilot_code    0x0000_0000_0000_0000_0000_0000_0000_0006
+data_code     0x0000_0001
+
+satellite     0
+column        8
+row           1
+amplitude     0.6
+drift         -900000
+phase         0.35
+bits          0x7A1C_E503_96BD_248F
+
+window        1
+slice         1
+entry         9
+start         5400
+code_seed     0xD05A2E9C47B1F863
+code_phase    600
+columns       16
+rows          3
+symbols       3
+coh_shift     2
+pow_shift     6
+doppler       11250
+doppler_step  -2048
+drift         0
+pilot_len     4
+pilot_phase   3
+data_len      2
+data_phase    0
+pilot_code    0x0000_0000_0000_0000_0000_0000_0000_000D
+data_code     0x0000_0002
+
+satellite     1
+column        5
+row           2
+amplitude     0.6
+drift         0
+phase         0.7
+bits          0x2D94_0FB7_C1E6_5A38
+
+window        2
+slice         2
+entry         10
+start         5400
+code_seed     0x91C7F4036E2BD85A
+code_phase    300
+columns       16
+rows          3
+symbols       3
+coh_shift     2
+pow_shift     6
+doppler       3100
+doppler_step  2048
+drift         650000
+pilot_len     4
+pilot_phase   0
+data_len      2
+data_phase    1
+pilot_code    0x0000_0000_0000_0000_0000_0000_0000_0009
+data_code     0x0000_0001
+
+satellite     2
+column        11
+row           0
+amplitude     0.6
+drift         650000
+phase         0.1
+bits          0xB3E8_5107_DA6C_924F
diff --git a/tests/cases/drift_negative.expected b/tests/cases/drift_negative.expected
new file mode 100644
index 0000000..22ede1f
--- /dev/null
+++ b/tests/cases/drift_negative.expected
@@ -0,0 +1,36 @@
+# ------------------------------------------------------------------------------
+# drift_negative.expected : expected results of the drift_negative case
+# ------------------------------------------------------------------------------
+# Generated by make model-expected from tests/cases/drift_negative.case with the model driver
+# acq_model_cases. Do not edit this file, regenerate it.
+#
+# Each window gives its best and second peak (power, slot), its two result
+# beats as the result stream carries them, and a checksum of each grid. A
+# checksum is the 64-bit FNV-1a over one 64-bit word per slot, in slot order,
+# bytes least significant first. The noncoherent word is the slot's sum U, and
+# the coherent word is {PI, PQ, DI, DQ}, 16 bits each with PI in bits 63:48,
+# as the slot's final dump took them.
+
+window        0
+best          157341       24
+second        135095       40
+beat          0x000200180002669d
+beat          0x0002022800020fb7
+noncoherent   0x53ea248b49d44f40
+coherent      0x28b5caf6513abfd5
+
+window        1
+best          170539       37
+second        141038       21
+beat          0x000a402500029a2b
+beat          0x000a4215000226ee
+noncoherent   0x61eb2b2ffb1b9962
+coherent      0xd914ec18b2f85484
+
+window        2
+best          170525       11
+second        139978       27
+beat          0x0012800b00029a1d
+beat          0x0012821b000222ca
+noncoherent   0xe6312e7c7f781884
+coherent      0xd63ab947ef4c7369
