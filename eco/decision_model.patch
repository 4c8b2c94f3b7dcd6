--- a/model/cfar_model.py
+++ b/model/cfar_model.py
@@ -121,6 +121,11 @@
     return roughness, log_scale, log_threshold
 
 
+def exceeds(log_cut, log_threshold):
+    """The cut against the log-threshold as its record carries it, rounded to s6.10."""
+    return int((log_cut << 4) > (saturate16(log_threshold >> 6) << 6))
+
+
 def pack_record(decision, log_cut, log_threshold, roughness, log_scale):
     return ((decision & 1) << 63
             | (log_cut & 0xFFFF) << 47
@@ -170,11 +175,13 @@
     return result
 
 
-def tile_records(pixels, config):
+def tile_records(pixels, config, changed=None):
     """Records of one tile, in raster order, as (record, first, last).
 
     pixels holds the tile's rows, each of 512 pixels, the last row already
-    completed with zero pixels.
+    completed with zero pixels. A list passed as changed receives the raster
+    positions of the records whose decision the rule of release 1.5, which
+    compared the cut with the unrounded log-threshold, gave otherwise.
     """
     height = len(pixels)
     assert 1 <= height <= MAX_ROWS
@@ -197,9 +204,10 @@
             assert 0 <= sum1 < 1 << 26 and 0 <= sum2 < 1 << 35
             roughness, log_scale, log_threshold = solve_cell(sum1, sum2, config)
             log_cut = logs[row][column]
-            decision = int((log_cut << 4) > log_threshold)
-            if is_edge(row, column, height) and not config.edge_decide:
-                decision = 0
+            decides = config.edge_decide or not is_edge(row, column, height)
+            decision = exceeds(log_cut, log_threshold) if decides else 0
+            if changed is not None and decides and decision != int((log_cut << 4) > log_threshold):
+                changed.append(len(records))
             record = pack_record(decision, log_cut, log_threshold, roughness, log_scale)
             records.append(record)
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -156,6 +156,158 @@
 
 
 # -----------------------------------------------------------------------------
+# Band cases
+# -----------------------------------------------------------------------------
+# A record is in the band when 64 * floor(lt / 64) < 16 * l_cut <= lt, for the
+# unrounded log-threshold lt. Its decision is 1 on the rounded log-threshold
+# and was 0 on lt. No record of the random scenes lies there, so each band
+# tile places its cells at an end of the band on purpose.
+
+BAND_ROWS = 25
+BAND_WIDTH = 128
+BAND_MEANS = [1000, 600, 1600, 350, 2500, 200, 4000, 120, 60, 30]
+BAND_LOOKS = 4
+BAND_ROUGHNESS = 40.0
+BAND_TUNING_STEPS = 20000
+
+# Thresholds from 12.75 to 15.5 log2 units, where every cut code near the
+# threshold has a pixel of 2^12 or more
+BAND_LOWEST = int(12.75 * 65536)
+BAND_HIGHEST = int(15.5 * 65536)
+
+# Smallest pixel of each cut code. Pixels of 2^12 and up reach most codes,
+# but the log correction skips a few, so a target code may have no pixel.
+PIXEL_OF_CODE = {}
+for _pixel in range(1 << 12, 1 << 16):
+    PIXEL_OF_CODE.setdefault(model.log_intensity(_pixel), _pixel)
+
+
+def window_sums(rows, row, column, skip=None):
+    """Sums of the logs and their squares over a cell's window less its guard."""
+    sum1 = sum2 = 0
+    for r in range(max(row - model.WINDOW_RADIUS, 0), min(row + model.WINDOW_RADIUS + 1, len(rows))):
+        for k in range(max(column - model.WINDOW_RADIUS, 0), min(column + model.WINDOW_RADIUS + 1, COLUMNS)):
+            if abs(r - row) <= model.GUARD_RADIUS and abs(k - column) <= model.GUARD_RADIUS or (r, k) == skip:
+                continue
+            value = model.log_intensity(rows[r][k])
+            sum1 += value
+            sum2 += model.square(value)
+    return sum1, sum2
+
+
+def cell_threshold(rows, row, column, config):
+    """Unrounded log-threshold of one cell."""
+    return model.solve_cell(*window_sums(rows, row, column), config)[2]
+
+
+def band_code(threshold, end):
+    """Cut code at the low or high end of the band of a threshold, None when out of reach."""
+    rounded = threshold >> 6 << 6
+    if not BAND_LOWEST <= threshold <= BAND_HIGHEST or threshold - rounded < 16:
+        return None
+    if end == "low":
+        code = (rounded + 16) >> 4
+    elif threshold % 16 == 0:
+        code = threshold >> 4
+    else:
+        return None
+    return code if code in PIXEL_OF_CODE else None
+
+
+def place_band_cell(rows, row, column, end, config):
+    """Sets a pixel of the window until the cell's band has the wanted end, then the cell's pixel.
+
+    The tuning pixel lies eight columns beside the cell, outside its guard,
+    and the cell's own pixel lies inside its guard, so it leaves the cell's
+    threshold alone.
+    """
+    tuning = column + 8 if column + 8 < COLUMNS else column - 8
+    sum1, sum2 = window_sums(rows, row, column, skip=(row, tuning))
+    for step in range(BAND_TUNING_STEPS):
+        pixel = 64 + 37 * step % 65000
+        value = model.log_intensity(pixel)
+        threshold = model.solve_cell(sum1 + value, sum2 + model.square(value), config)[2]
+        code = band_code(threshold, end)
+        if code is not None:
+            rows[row][tuning] = pixel
+            rows[row][column] = PIXEL_OF_CODE[code]
+            return threshold, code
+    return None
+
+
+def band_tile(seed, config, cells):
+    """Rows of a band tile and, per cell, its threshold and cut code.
+
+    Each cell has a clutter band of 128 columns to itself, so no cell lies
+    in another's window. The clutter mean is stepped down the list until
+    the cell's end of the band can be reached.
+    """
+    rows = [[0] * COLUMNS for _ in range(BAND_ROWS)]
+    hits = []
+    for number, (row, column, end) in enumerate(cells):
+        first = column // BAND_WIDTH * BAND_WIDTH
+        for mean in BAND_MEANS:
+            rng = random.Random(seed + number)
+            for r in range(BAND_ROWS):
+                rows[r][first:first + BAND_WIDTH] = [g0_pixel(rng, mean, BAND_LOOKS, BAND_ROUGHNESS)
+                                                     for _ in range(BAND_WIDTH)]
+            hit = place_band_cell(rows, row, column, end, config)
+            if hit is not None:
+                hits.append((row, column, end) + hit)
+                break
+        else:
+            raise AssertionError(f"no clutter mean reaches the {end} end of the band at row {row}, column {column}")
+    return rows, hits
+
+
+def near_threshold(word):
+    """Decides 1 with 16 * l_cut 16 to 48 above 64 * log_threshold, as every band record does."""
+    cut = (word >> 47) & 0xFFFF
+    threshold = model.to_signed(word >> 31, 16)
+    return bool(word >> 63) and 16 <= 16 * cut - 64 * threshold <= 48
+
+
+def check_band_hits(run, entry, config, rows, hits):
+    """Asserts that each cell of a band tile lies exactly at its end of the band."""
+    _, _, _, record_start, _ = run.entries[entry]
+    band = set(run.band)
+    for row, column, end, threshold, code in hits:
+        assert cell_threshold(rows, row, column, config) == threshold
+        rounded = threshold >> 6 << 6
+        assert 16 * code == (rounded + 16 if end == "low" else threshold)
+        assert rounded < 16 * code <= threshold
+
+        position = record_start + row * COLUMNS + column
+        record = run.records[position][0]
+        decides = config.edge_decide or not model.is_edge(row, column, BAND_ROWS)
+        assert (record >> 47) & 0xFFFF == code
+        assert (record >> 31) & 0xFFFF == model.to_unsigned(model.saturate16(threshold >> 6), 16)
+        assert record >> 63 == decides
+        assert (position in band) == decides
+        kind = "inner" if not model.is_edge(row, column, BAND_ROWS) else "edge"
+        print(f"  {run.name} entry {entry}: row {row:2d} column {column:3d}, {kind}, EDGE_DECIDE {config.edge_decide}, "
+              f"{end} end, lt {threshold} ({threshold / 65536:.4f}), 16*l_cut {16 * code}, "
+              f"decision {record >> 63}")
+
+
+# Cells of each band tile as (row, column, end of the band). Row 12 is the
+# only inner row of a 25-row tile, columns below 12 and rows below 12 are
+# edge cells.
+BAND_CELLS = {
+    "A": [(12, 6, "high"), (12, 192, "low"), (12, 320, "high"), (2, 448, "low")],
+    "B": [(12, 6, "low"), (12, 192, "low"), (12, 320, "high"), (2, 448, "high")],
+}
+
+
+def add_band_tiles(run, seed):
+    for number, name in enumerate(BAND_CELLS):
+        config = CONFIG[name]
+        rows, hits = band_tile(seed + 10 * number, config, BAND_CELLS[name])
+        entry = run.tile(f"band ends, inner and edge cells, {name}", rows, name)
+        check_band_hits(run, entry, config, rows, hits)
+
+
+# -----------------------------------------------------------------------------
 # Run files
 # -----------------------------------------------------------------------------
 
@@ -167,6 +319,9 @@
         self.beats = []
         self.records = []
         self.entries = []
+        self.band = []
+        self.tiles = []
+        self.release = None
 
     def add_beats(self, beats):
         start = len(self.beats)
@@ -180,7 +335,11 @@
             height = len(rows)
             raster = [(r, k) for r in range(height) for k in range(COLUMNS)]
             assert model.cell_order(height) == raster
-            self.records.extend(model.tile_records(rows, config))
+            changed = []
+            tile = model.tile_records(rows, config, changed)
+            self.band.extend(len(self.records) + position for position in changed)
+            self.tiles.append((len(self.records), rows, config))
+            self.records.extend(tile)
         self.entries.append((label, span[0], span[1], start, len(self.records) - start))
         return len(self.entries) - 1
 
@@ -201,6 +360,10 @@
         tiles, _ = model.split_stream(self.beats[beat_start:beat_start + beat_count])
         return self.add_entry(label, (beat_start, beat_count), [(rows, config) for rows in tiles])
 
+    def close_release(self):
+        """Marks the end of the entries that release 1.5 had; later ones are new."""
+        self.release = (len(self.entries), len(self.records))
+
     def write(self):
         path = os.path.join(CASES, self.name)
         with open(path + "_pixels.hex", "w") as handle:
@@ -216,8 +379,48 @@
             for number, (label, beat_start, beat_count, record_start, record_count) in enumerate(self.entries):
                 handle.write(f"// {number}: {label}\n")
                 handle.write(f"{beat_start:08x}{beat_count:08x}{record_start:08x}{record_count:08x}\n")
+        self.write_band(path + "_band.txt")
         return len(self.beats), len(self.records), len(self.entries)
 
+    def band_lines(self, release_records):
+        """Band records, and the other records of new entries that decide 1 next to the threshold."""
+        band = set(self.band)
+        lines = []
+        for start, rows, config in self.tiles:
+            for offset in range(len(rows) * COLUMNS):
+                position = start + offset
+                word = self.records[position][0]
+                if position not in band and (position < release_records or not near_threshold(word)):
+                    continue
+                row, column = divmod(offset, COLUMNS)
+                threshold = cell_threshold(rows, row, column, config)
+                cut = (word >> 47) & 0xFFFF
+                assert model.to_signed(word >> 31, 16) == model.saturate16(threshold >> 6)
+                if position in band:
+                    assert word >> 63 and threshold >> 6 << 6 < 16 * cut <= threshold
+                else:
+                    assert 16 * cut > threshold
+                entry = next(number for number, fields in enumerate(self.entries)
+                             if fields[3] <= position < fields[3] + fields[4])
+                kind = "band" if position in band else "near"
+                lines.append(f"{kind} {entry} {position - self.entries[entry][3]} {position} {word:016x} {threshold}")
+        assert sum(line.startswith("band") for line in lines) == len(self.band)
+        return lines
+
+    def write_band(self, path):
+        release_entries, release_records = self.release or (len(self.entries), len(self.records))
+        with open(path, "w") as handle:
+            handle.write(HEADER + "\n")
+            handle.write("// Entries and records of release 1.5. Then, as entry, record of the entry,\n")
+            handle.write("// record of the run, record word and unrounded log-threshold, each record\n")
+            handle.write("// whose decision the release 1.5 rule gave otherwise (band), and each\n")
+            handle.write("// other record of the new entries that decides 1 with 16 * l_cut at most\n")
+            handle.write("// 48 above 64 * log_threshold (near). Last the count of band records.\n")
+            handle.write(f"release {release_entries} {release_records}\n")
+            for line in self.band_lines(release_records):
+                handle.write(line + "\n")
+            handle.write(f"count {len(self.band)}\n")
+
 
 def junk_beat(rng, first=0, last=0):
     return (rng.getrandbits(64), first, last)
@@ -237,6 +440,8 @@
     run.stream("one beat with pix_first and pix_last, B",
                [(model.beat_data([65535, 1, 0, 12345]), 1, 1)], "B")
     run.tile("targets on both sides of the edge columns, A", edge_columns_scene(rng), "A")
+    run.close_release()
+    add_band_tiles(run, 120)
     return run
 
 
@@ -381,7 +586,7 @@
             scan_clock_run(), square_tile_run()]
     for run in runs:
         beats, records, entries = run.write()
-        print(f"{run.name:12s} {beats:6d} beats {records:7d} records {entries:3d} entries")
+        print(f"{run.name:12s} {beats:6d} beats {records:7d} records {entries:3d} entries {len(run.band):4d} band records")
     return 0
 
 
