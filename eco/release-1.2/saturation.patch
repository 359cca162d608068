Release 1.2: symmetric saturation of the subarray sums

Specification 5.3 now saturates each scaled sum to -32767..32767, for I
and Q. A word of -32768 has no positive counterpart, so a later negation
or conjugation of the output overflows on it. A scaled sum below -32767,
from saturation or an in-range -32768, gives -32767.

Applied by 'make eco-src' (patch -p1) to a copy of the repository, in
which the metal change of the tile is built and signed off. The RTL and
tests of this checkout stay those of release 1.1.

diff --git a/rtl/bf_tile_subarray.sv b/rtl/bf_tile_subarray.sv
index 0405c8c..d507776 100644
--- a/rtl/bf_tile_subarray.sv
+++ b/rtl/bf_tile_subarray.sv
@@ -16,16 +16,16 @@ module bf_tile_subarray (
   output logic [1:0]         sum_sub
 );
 
-  // Half-up rounding by 16 with saturation to 16 bits
+  // Half-up rounding by 16, symmetric saturation
   function automatic logic [15:0] scaled(input logic signed [21:0] sum);
     logic signed [17:0] rounded;
     rounded = 18'((sum + 22'sd8) >>> 4);
-    if (rounded[17:15] == 3'b000 || rounded[17:15] == 3'b111) begin
-      return rounded[15:0];
-    end else if (rounded[17]) begin
-      return 16'h8000;
-    end else begin
+    if (rounded > 18'sd32767) begin
       return 16'h7FFF;
+    end else if (rounded < -18'sd32767) begin
+      return 16'h8001;
+    end else begin
+      return rounded[15:0];
     end
   endfunction
 
diff --git a/model/bf_model.py b/model/bf_model.py
index 134f506..9898dac 100644
--- a/model/bf_model.py
+++ b/model/bf_model.py
@@ -9,7 +9,7 @@ TILES = 4
 HISTORY = 8
 PERIOD_LIMIT = 65535
 ACCUMULATOR_MASK = (1 << 20) - 1
-SUM_MIN = -32768
+SUM_MIN = -32767
 SUM_MAX = 32767
 
 QUARTER_WAVE = [math.floor(511 * math.sin(math.pi * i / 128) + 0.5) for i in range(65)]
diff --git a/model/test_model.py b/model/test_model.py
index d62dc17..31f7c7f 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -29,6 +29,10 @@ def wrapping_saturate(value):
     return signed(value, 16)
 
 
+def asymmetric_saturate(value):
+    return max(-32768, min(32767, value))
+
+
 def round_half_away(total):
     magnitude = (abs(total) + 8) >> 4
     return magnitude if total >= 0 else -magnitude
@@ -192,7 +196,7 @@ def test_subarray_coherent_gain(monkeypatch, variant):
 # Saturation at full scale
 # ----------------------------------------------------------------------------
 
-@variants(wrapping=("saturate", wrapping_saturate))
+@variants(wrapping=("saturate", wrapping_saturate), asymmetric=("saturate", asymmetric_saturate))
 def test_saturation(monkeypatch, variant):
     def body():
         tables = empty_tables()
@@ -205,9 +209,9 @@ def test_saturation(monkeypatch, variant):
         sums = line_sums(ELEMENTS, tables, NO_ZONES, constant_line(1, samples))
         values = {tag: (i, q) for tag, i, q in sums}
         assert values[0] == (32767, 0)
-        assert values[1] == (-32768, 0)
+        assert values[1] == (-32767, 0)
         assert values[2] == (0, 32767)
-        assert values[3] == (0, -32768)
+        assert values[3] == (0, -32767)
         assert values[4] == (4056, 0)
         assert bf_model.round_half_up(16 * 127 * 511) == 64897
 
@@ -231,6 +235,40 @@ def test_saturation_after_rotation(monkeypatch, variant):
     check(monkeypatch, variant, body)
 
 
+def split(total):
+    # Sixteen sample components of at most 128 in magnitude that add up to total
+    parts = []
+    for _ in range(16):
+        part = max(-128, min(127, total - sum(parts)))
+        parts.append(part)
+    assert sum(parts) == total
+    return parts
+
+
+# A sum of I of -1026 at p = 0 rounds to -32768, which fits 16 bits but is
+# still raised to -32767.
+@variants(asymmetric=("saturate", asymmetric_saturate), wrapping=("saturate", wrapping_saturate))
+def test_saturation_in_range_minimum(monkeypatch, variant):
+    def body():
+        assert bf_model.round_half_up(511 * -1026) == -32768
+        assert bf_model.round_half_up(511 * -1025) == -32736
+        tables = empty_tables()
+        samples = {}
+        patterns = [(-1026, 0), (0, -1026), (-1026, -1026), (-1025, 1026)]
+        for subarray, (total_i, total_q) in enumerate(patterns):
+            for index, (part_i, part_q) in enumerate(zip(split(total_i), split(total_q))):
+                samples[element_place(3, subarray, index)] = (part_i, part_q)
+        sums = line_sums(ELEMENTS, tables, NO_ZONES, constant_line(1, samples))
+        values = {tag: (i, q) for tag, i, q in sums}
+        assert values[3 << 2 | 0] == (-32767, 0)
+        assert values[3 << 2 | 1] == (0, -32767)
+        assert values[3 << 2 | 2] == (-32767, -32767)
+        assert values[3 << 2 | 3] == (-32736, 32767)
+        assert all(-32767 <= value <= 32767 for tag, i, q in sums for value in (i, q))
+
+    check(monkeypatch, variant, body)
+
+
 # ----------------------------------------------------------------------------
 # Round half up
 # ----------------------------------------------------------------------------
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 54f471e..e821153 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -13,7 +13,8 @@ ROOT = Path(__file__).resolve().parent.parent
 sys.dont_write_bytecode = True
 sys.path.insert(0, str(ROOT / "model"))
 
-from bf_model import adc_word, empty_tables, line_sums, set_table_value  # noqa: E402
+from bf_model import (Beamformer, adc_word, empty_tables, line_sums, round_half_up,  # noqa: E402
+                      saturate, set_table_value)
 
 CASES = ROOT / "tests" / "cases"
 
@@ -47,6 +48,8 @@ def sum_word(tag, i, q):
 
 def write_case(case, elements, tables, zones, lines, gates_open=False):
     sums = [line_sums(elements, tables, zones, line, gates_open) for line in lines]
+    require(all(-32768 not in (i, q) for expected in sums for tag, i, q in expected),
+            f"{case}: an output word is -32768")
     directory = CASES / case
     directory.mkdir(parents=True, exist_ok=True)
 
@@ -66,6 +69,17 @@ def require(condition, message):
         sys.exit(f"gen_cases.py: {message}")
 
 
+def rounded_sums(elements, tables, zones, line):
+    # (I, Q) of each sum of the line after rounding, before saturation
+    block = Beamformer(elements, tables, zones)
+    block.line_start()
+    rounded = []
+    for word in line:
+        if block.step(word):
+            rounded.extend((round_half_up(i), round_half_up(q)) for i, q in block.sums)
+    return rounded
+
+
 # ----------------------------------------------------------------------------
 # Main tables, shared by the main and short cases
 # ----------------------------------------------------------------------------
@@ -187,12 +201,20 @@ def saturate_case(elements):
         lines.append([adc_word([samples[lane, slot] for lane in range(8)])
                       for _ in range(periods) for slot in range(slots)])
 
-    sums = [value for line in write_case("saturate", elements, tables, [1, 2, 3, 4, 5, 6], lines)
-            for value in line]
-    for limit in (32767, -32768):
+    zones = [1, 2, 3, 4, 5, 6]
+    sums = [value for line in write_case("saturate", elements, tables, zones, lines) for value in line]
+    for limit in (32767, -32767):
         require(any(i == limit for tag, i, q in sums), f"saturate: no I at {limit}")
         require(any(q == limit for tag, i, q in sums), f"saturate: no Q at {limit}")
 
+    # Both I and Q must reach -32768 exactly after rounding, and below it
+    rounded = [value for line in lines for value in rounded_sums(elements, tables, zones, line)]
+    require([(saturate(i), saturate(q)) for i, q in rounded] == [(i, q) for tag, i, q in sums],
+            "saturate: the rounded sums do not give the case sums")
+    for part, name in ((0, "I"), (1, "Q")):
+        require(any(value[part] == -32768 for value in rounded), f"saturate: no {name} rounds to -32768")
+        require(any(value[part] < -32768 for value in rounded), f"saturate: no {name} below -32768")
+
 
 # ----------------------------------------------------------------------------
 # Sampled carrier
diff --git a/tests/cases/saturate/sums.hex b/tests/cases/saturate/sums.hex
index 614c523..7d122af 100644
--- a/tests/cases/saturate/sums.hex
+++ b/tests/cases/saturate/sums.hex
@@ -52,7 +52,7 @@ f00000000
 800c0ff60
 c4ff8b008
 1a0900000
-580008000
+580018001
 9fe01021f
 d3804c7dc
 200007ec1
@@ -60,7 +60,7 @@ d3804c7dc
 a00400060
 e023ffd21
 3000090b8
-780007fff
+780017fff
 bff4003be
 f00000000
 07fff0000
@@ -68,95 +68,95 @@ f00000000
 800c0ff60
 c6010a010
 190980000
-580008000
+580018001
 9fdc1025f
 d4ff8afe8
 200007fff
 67ec18100
 a00600080
 e02fffc22
-300008000
-780007fff
+300008001
+780017fff
 bff4003be
 f00000000
 07fff0000
 47fff7fff
 800c0ff60
 c7804881c
-180000000
-580008000
+180010000
+580018001
 9fdc1025f
 d6fe88ff8
 200007fff
-67fff8000
+67fff8001
 a006000a0
 e03defae3
-300008000
-780007fff
+300008001
+780017fff
 bff20041e
 f00000000
 07fff0000
 47fff7fff
 800e0ff20
 c7804881c
-180000000
-580008000
+180010000
+580018001
 9fd81029f
 d6fe88ff8
 200007fff
-67fff8000
+67fff8001
 a008000a0
 e051df904
-300008000
-780007fff
+300008001
+780017fff
 bff20041e
 f00000000
 07fff0000
 47fff7fff
 80100ff01
-c7fff8000
-180000000
-580008000
+c7fff8001
+180010000
+580018001
 9fd0202ff
-d7fe08000
+d7fe08001
 200007fff
-67fff8000
+67fff8001
 a00e0011f
 e06fdf705
-300008000
-780007fff
+300008001
+780017fff
 bff0104fe
 f00000000
 07fff0000
 47fff7fff
 80100ff01
-c7fff8000
-180000000
-580008000
+c7fff8001
+180010000
+580018001
 9fd0202ff
-d7fe08000
+d7fe08001
 200007fff
-67fff8000
+67fff8001
 a00e0011f
 e06fdf705
-300008000
-780007fff
+300008001
+780017fff
 bff0104fe
 f00000000
 07fff0000
 47fff7fff
 80100ff01
-c7fff8000
-180000000
-580008000
+c7fff8001
+180010000
+580018001
 9fd0202ff
-d7fe08000
+d7fe08001
 200007fff
-67fff8000
+67fff8001
 a00e0011f
 e06fdf705
-300008000
-780007fff
+300008001
+780017fff
 bff0104fe
 f00000000
 000000020
@@ -194,7 +194,7 @@ f3fa0c0a0
 0ffa00080
 4d0183008
 881400000
-c80008000
+c80018001
 100c0ff20
 5d0183008
 96f080000
@@ -209,8 +209,8 @@ b00007fff
 f6f489118
 0ff4000a0
 4afe84ff8
-880000000
-c80008000
+880010000
+c80018001
 1011ffec1
 5b82447fc
 97fff0000
@@ -222,11 +222,11 @@ eb0c84f98
 30080fe01
 700000000
 b00007fff
-f7fff8000
+f7fff8001
 0ff2000c0
 497f4680c
-880000000
-c80008000
+880010000
+c80018001
 1013ffea1
 5b0284ff8
 97fff0000
@@ -238,11 +238,11 @@ e91186f48
 300a0fd41
 700000000
 b00007fff
-f7fff8000
+f7fff8001
 0ff200100
 487fc7804
-880000000
-c80008000
+880010000
+c80018001
 1019ffe21
 59814680c
 97fff0000
@@ -250,72 +250,72 @@ d7fff7fff
 2ff80ff20
 6fba205bd
 a00008140
-e80007fff
+e80017fff
 300c0fca2
 700000000
 b00007fff
-f7fff8000
+f7fff8001
 0ff010100
 487fc7804
-880000000
-c80008000
+880010000
+c80018001
 1023ffdc1
 580207fff
 97fff0000
 d7fff7fff
 2ff40ff01
 6faa306fd
-a00008000
-e80007fff
+a00008001
+e80017fff
 300c0fc62
 700000000
 b00007fff
-f7fff8000
+f7fff8001
 0ff010100
-480007fff
-880000000
-c80008000
+480017fff
+880010000
+c80018001
 102fffd02
 580207fff
 97fff0000
 d7fff7fff
 2ff20fee1
 6f90408fc
-a00008000
-e80007fff
+a00008001
+e80017fff
 30100fb03
 700000000
 b00007fff
-f7fff8000
+f7fff8001
 0ff010100
-480007fff
-880000000
-c80008000
+480017fff
+880010000
+c80018001
 102fffd02
 580207fff
 97fff0000
 d7fff7fff
 2ff20fee1
 6f90408fc
-a00008000
-e80007fff
+a00008001
+e80017fff
 30100fb03
 700000000
 b00007fff
-f7fff8000
+f7fff8001
 0ff010100
-480007fff
-880000000
-c80008000
+480017fff
+880010000
+c80018001
 102fffd02
 580207fff
 97fff0000
 d7fff7fff
 2ff20fee1
 6f90408fc
-a00008000
-e80007fff
+a00008001
+e80017fff
 30100fb03
 700000000
 b00007fff
-f7fff8000
+f7fff8001
--- a/tb/bf_tb.sv
+++ b/tb/bf_tb.sv
@@ -661,6 +661,19 @@
     end
   end
 
+  // No output word at -32768
+  logic out_reset_seen;
+
+  // Outputs are judged from the edge after the first one with rst_n low,
+  // because until then a random start state may show any word.
+  always @(posedge clk) begin
+    if (out_reset_seen && out_valid === 1'b1 &&
+        (out_iq[31:16] === 16'h8000 || out_iq[15:0] === 16'h8000))
+      fail($sformatf("output word at -32768: %s", sum_text(out_tag, out_iq)));
+    if (rst_n === 1'b0)
+      out_reset_seen = 1'b1;
+  end
+
   // ==========================================================================
   // AXI4-Lite master
   // ==========================================================================
@@ -2102,15 +2115,30 @@
 
   task automatic run_saturate();
     int rails;
+    int i_top;
+    int i_bottom;
+    int q_top;
+    int q_bottom;
+
     play_all_lines("saturate");
-    rails = 0;
-    for (int k = 0; k < int'(meta[3]); k++)
-      if (sums[k][31:16] == 16'h7FFF || sums[k][31:16] == 16'h8000 ||
-          sums[k][15:0] == 16'h7FFF || sums[k][15:0] == 16'h8000)
+    rails    = 0;
+    i_top    = 0;
+    i_bottom = 0;
+    q_top    = 0;
+    q_bottom = 0;
+    for (int k = 0; k < int'(meta[3]); k++) begin
+      i_top    = i_top + int'(sums[k][31:16] == 16'h7FFF);
+      i_bottom = i_bottom + int'(sums[k][31:16] == 16'h8001);
+      q_top    = q_top + int'(sums[k][15:0] == 16'h7FFF);
+      q_bottom = q_bottom + int'(sums[k][15:0] == 16'h8001);
+      if (sums[k][31:16] == 16'h7FFF || sums[k][31:16] == 16'h8001 ||
+          sums[k][15:0] == 16'h7FFF || sums[k][15:0] == 16'h8001)
         rails = rails + 1;
-    $display("saturate: %0d of %0d sums at a rail", rails, meta[3]);
-    if (rails == 0)
-      fail("the saturate case reaches no rail");
+    end
+    $display("saturate: %0d of %0d sums at a rail (I %0d at 32767, %0d at -32767; Q %0d, %0d)",
+             rails, meta[3], i_top, i_bottom, q_top, q_bottom);
+    if (i_top == 0 || i_bottom == 0 || q_top == 0 || q_bottom == 0)
+      fail("the saturate case misses a rail of I or Q");
   endtask
 
   // Each sum against the coherent gain of its 16 elements: |sum| is
@@ -2297,6 +2325,7 @@
     hold_iq            = '0;
     hold_tag           = '0;
     purge_at           = -1;
+    out_reset_seen     = 1'b0;
     expected_total     = 0;
     sums_matched       = 0;
     sums_cut           = 0;
