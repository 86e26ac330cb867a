Status beat bases field: reference model, reset status beats, generator checks, bases case and tests.
diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -28,7 +28,7 @@
 cdec_records.py   synthetic records from a seeded generator
 gen_cases.py      writes tests/cases/NAME/{in,out,slices}.hex
 test_model.py     round-trip tests of every codec and tests of every status
-                  code
+                  code and of the bases field
 ================= ==========================================================
 
 The decoder and the encoder share constants only, so the round trip
@@ -92,6 +92,9 @@
                                       halves its frequencies once
 counters  3345  2252   2072   60      2052 discarded packets, then 20 slices
                                       of three short records
+bases     413   237    5      20      records of different RL for the bases
+                                      field and the reset runs, and a rANS
+                                      block of 2048 bases
 ========= ===== ====== ====== ======= =============================================
 
 In the slices with 20 arithmetic symbols, symbol index 16 and symbols
@@ -140,4 +143,8 @@
 5.4     record_counter is reported when the header was read up to it
         without an error, also for MALFORMED. SIZE and PROTOCOL report 0.
         Only raw slices set the undecoded flag on their status beat.
+5.4     bases is 0 on the status beat of a raw slice and of a discarded
+        packet. The status beat of a slice aborted by a reset
+        (reset_status_beat) sums the RL of the records that it counts, so
+        a record cut by the reset adds nothing.
 ======= ====================================================================
diff -ruN a/model/cdec_model.py b/model/cdec_model.py
--- a/model/cdec_model.py
+++ b/model/cdec_model.py
@@ -700,18 +700,37 @@
     return [Beat(masked_data(beat), beat.keep, user, beat.last) for beat in packet.beats]
 
 
-def status_beat(number, records, code, record_counter):
+def status_beat(number, records, code, record_counter, bases=0, undecoded=None):
     data = bytearray(BEAT_BYTES)
     put16(data, 0, number)
     put16(data, 2, records)
     data[4] = code
     data[8:12] = (record_counter & MASK32).to_bytes(4, "little")
+    data[12:16] = (bases & MASK32).to_bytes(4, "little")
+    if undecoded is None:
+        undecoded = code in RAW_CODES
     user = USER_STATUS
-    if code in RAW_CODES:
+    if undecoded:
         user |= USER_UNDECODED
     return Beat(bytes(data), ALL_KEEP, user, True)
 
 
+def record_bases(records):
+    return sum(record.rl for record in records)
+
+
+def reset_status_beat(entry, code, records):
+    """Status beat of a slice aborted by a reset after the host accepted
+    its first records whole. A record cut by the reset is not counted."""
+    if entry.kind == "protocol":
+        raise ValueError("a discarded packet has no abort status")
+    if records > len(entry.records):
+        raise ValueError("more records accepted than the slice sends")
+    return status_beat(entry.number & 0xFFFF, records, code, entry.record_counter,
+                       record_bases(entry.records[:records]),
+                       undecoded=entry.code in RAW_CODES)
+
+
 # ----------------------------------------------------------------------
 # Slice decision and decode
 # ----------------------------------------------------------------------
@@ -771,7 +790,8 @@
     beats = []
     for index, record in enumerate(records):
         beats += record_beats(number, index, record)
-    beats.append(status_beat(number, len(records), entry.code, entry.record_counter))
+    beats.append(status_beat(number, len(records), entry.code, entry.record_counter,
+                             record_bases(records)))
     return beats
 
 
@@ -849,6 +869,7 @@
                 "records": int.from_bytes(data[2:4], "little"),
                 "code": data[4],
                 "record_counter": int.from_bytes(data[8:12], "little"),
+                "bases": int.from_bytes(data[12:16], "little"),
             }))
         elif kind == USER_RECORD:
             items.append(("record", parse_record_packet(packet)))
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -104,6 +104,9 @@
         status = items[-1][1]
         if status["number"] != entry.number or status["code"] != entry.code:
             fail(case, label, "status beat does not match the entry")
+        if expected.kind == "protocol" or entry.code not in (OK, DECODE):
+            if status["bases"] != 0:
+                fail(case, label, "bases reported on a slice without records")
         if expected.kind == "protocol":
             continue
 
@@ -121,6 +124,8 @@
                 fail(case, label, "record beats do not read back")
             if [item["index"] for item in sent] != list(range(len(sent))):
                 fail(case, label, "record indices out of order")
+            if status["bases"] != sum(item["record"].rl for item in sent):
+                fail(case, label, "bases do not add up to the RL of the records sent")
         elif entry.code == SIZE:
             passed = out[:-1]
             if [(beat.data, beat.keep, beat.last) for beat in passed] != [
@@ -500,6 +505,29 @@
     return case
 
 
+def case_bases():
+    case = Case("bases", 909, quality_values=12)
+
+    # The first record's last beat waits for FIFO room while the walk
+    # decodes the RL of the next one.
+    case.add_slice("low_ready", case.build(case.records(2, read_lengths=[100, 40])))
+
+    # A host reset cuts the second record while the third is written.
+    case.add_slice("second_cut", case.build(case.records(3, read_lengths=[100, 40, 255])))
+
+    # A host reset cuts the last record with the status beat in the FIFO.
+    case.add_slice("status_queued", case.build(case.records(3, read_lengths=[150, 150, 100])))
+
+    # A core reset cuts the second record with its end in the FIFO.
+    case.add_slice("core_cut", case.build(case.records(3, read_lengths=[60, 40, 90])))
+
+    lengths = [255] * 8 + [8]
+    if sum(lengths) != MAX_RANS_BYTES:
+        fail(case, "full", "the block is not of the largest size")
+    case.add_slice("full", case.build(case.records(len(lengths), read_lengths=lengths)))
+    return case
+
+
 def case_counters():
     case = Case("counters", 707, quality_values=12)
 
@@ -513,7 +541,7 @@
 
 
 CASE_BUILDERS = (case_basic, case_workload, case_limits, case_errors, case_resets,
-                 case_long, case_counters, case_pages)
+                 case_long, case_counters, case_pages, case_bases)
 
 
 # ----------------------------------------------------------------------
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -21,8 +21,9 @@
     ALL_KEEP, BLOCK, CONTENT_BA, CONTENT_CORE, CONTENT_MQ, CONTENT_QS, DECODE,
     INTEGER, MALFORMED, MAP, OK, PROFILE_MAP, PROTOCOL, SIZE, SYMBOLS,
     TABLE_AP, TABLE_NP, TABLE_RL, USER_RAW, USER_STATUS, USER_UNDECODED,
+    CORE_RESET, HOST_RESET, USER_RECORD,
     Beat, ByteReader, HuffmanDecoder, StreamError, arith_decode, decode_stream,
-    parse_table, rans_decode, rans_steps, read_output,
+    parse_table, rans_decode, rans_steps, read_output, reset_status_beat,
 )
 from cdec_records import make_records, quality_alphabet  # noqa: E402
 
@@ -518,7 +519,7 @@
     assert [entry.code for entry in entries] == [PROTOCOL, OK]
     assert [entry.number for entry in entries] == [0, 1]
     assert items[0] == ("status", {"number": 0, "records": 0, "code": PROTOCOL,
-                                   "record_counter": 0})
+                                   "record_counter": 0, "bases": 0})
 
     # A configuration packet between a slice and its tables
     packets = first.packets()
@@ -583,6 +584,115 @@
 
 
 # ----------------------------------------------------------------------
+# Bases on status beats
+# ----------------------------------------------------------------------
+
+def status_bytes(beat):
+    return int.from_bytes(beat.data[12:16], "little"), beat.data[16:32]
+
+
+def test_status_bases_sum():
+    records = small_records(50, 3, read_lengths=[100, 40, 255])
+    result = decode_stream(beats_of(encode_slice(records).packets()))
+    bases, tail = status_bytes(result.beats[-1])
+    assert bases == 395 and tail == bytes(16)
+    assert result.beats[-1].data[12:16] == bytes([0x8B, 0x01, 0, 0])
+    assert read_output(result.beats)[-1][1]["bases"] == 395
+
+
+def test_status_bases_largest_block():
+    lengths = [255] * 8 + [8]
+    records = small_records(51, len(lengths), read_lengths=lengths)
+    entry, items = expect_code(encode_slice(records), OK)
+    assert items[-1][1]["bases"] == 2048
+    assert items[-1][1]["records"] == 9
+
+    # one base more is a raw slice
+    records = small_records(51, len(lengths), read_lengths=lengths[:-1] + [9])
+    entry, items = expect_code(encode_slice(records), BLOCK)
+    assert items[-1][1]["bases"] == 0
+
+
+def test_status_bases_decode():
+    records = small_records(52, 8, read_lengths=[50, 20, 70, 30, 50, 60, 40, 80])
+    build = encode_slice(records)
+    core = build.block(CONTENT_CORE)
+    core.data = core.data[:len(core.data) // 2]
+    entry, items = expect_code(build, DECODE)
+    sent = len(entry.records)
+    assert 0 < sent < 8
+    assert items[-1][1]["bases"] == sum(record.rl for record in records[:sent])
+
+
+def test_status_bases_raw_and_protocol():
+    base = small_records(53, 3, read_lengths=[120, 90, 200])
+    builds = []
+    build = encode_slice(base)
+    build.length_field = 4097
+    builds.append((build, SIZE))
+    builds.append((encode_slice(small_records(53, 14, read_lengths=150)), BLOCK))
+    builds.append((encode_slice(base, arith_symbols=range(65)), SYMBOLS))
+    build = encode_slice(base)
+    build.map = bytes(11)
+    builds.append((build, MAP))
+    build = encode_slice(base)
+    build.block(CONTENT_MQ).raw_size = 4
+    builds.append((build, INTEGER))
+    build = encode_slice(base)
+    build.header["n_blocks"] = 5
+    builds.append((build, MALFORMED))
+    for build, code in builds:
+        entry, items = expect_code(build, code)
+        assert items[-1][1]["bases"] == 0, code
+        assert items[-1][1]["records"] == 0, code
+
+    # a discarded packet between two slices with records
+    first = encode_slice(small_records(54, 2, read_lengths=[30, 200]))
+    second = encode_slice(small_records(55, 2, read_lengths=[7, 9]))
+    packets = first.packets() + [second.packets()[1]] + second.packets()
+    entries, items, _ = run_packets(packets)
+    statuses = [item[1] for item in items if item[0] == "status"]
+    assert [status["code"] for status in statuses] == [OK, PROTOCOL, OK]
+    assert [status["bases"] for status in statuses] == [230, 0, 16]
+
+
+def test_reset_status_bases():
+    records = small_records(56, 3, read_lengths=[150, 150, 100])
+    result = decode_stream(beats_of(encode_slice(records, record_counter=77).packets()))
+    entry = result.entries[0]
+
+    # status beat in the FIFO behind the cut record: 2 records, 300 bases
+    beat = reset_status_beat(entry, HOST_RESET, 2)
+    status = read_output([beat])[0][1]
+    assert status == {"number": 0, "records": 2, "code": HOST_RESET,
+                      "record_counter": 77, "bases": 300}
+    assert beat.user == USER_STATUS and beat.keep == ALL_KEEP and beat.last
+
+    status = read_output([reset_status_beat(entry, CORE_RESET, 0)])[0][1]
+    assert status["bases"] == 0 and status["code"] == CORE_RESET
+    status = read_output([reset_status_beat(entry, CORE_RESET, 3)])[0][1]
+    assert status["bases"] == 400
+
+    records = small_records(57, 3, read_lengths=[100, 40, 255])
+    entry = decode_stream(beats_of(encode_slice(records).packets())).entries[0]
+    assert read_output([reset_status_beat(entry, HOST_RESET, 1)])[0][1]["bases"] == 100
+    try:
+        reset_status_beat(entry, HOST_RESET, 4)
+    except ValueError:
+        pass
+    else:
+        raise AssertionError("more records than the slice sends")
+
+    # raw slices keep the undecoded flag and report no bases
+    build = encode_slice(small_records(58))
+    build.map = bytes(11)
+    entry = decode_stream(beats_of(build.packets())).entries[0]
+    beat = reset_status_beat(entry, HOST_RESET, 0)
+    assert beat.user == USER_STATUS | USER_UNDECODED
+    assert status_bytes(beat) == (0, bytes(16))
+
+
+# ----------------------------------------------------------------------
 # Generated cases
 # ----------------------------------------------------------------------
 
@@ -597,7 +707,7 @@
 def test_case_files_decode():
     cases = HERE.parent / "tests" / "cases"
     names = sorted(folder.name for folder in cases.iterdir())
-    assert names == ["basic", "counters", "errors", "limits", "long", "pages",
+    assert names == ["bases", "basic", "counters", "errors", "limits", "long", "pages",
                      "resets", "workload"], names
     for name in names:
         beats = []
@@ -632,6 +742,12 @@
             status = result.beats[entry.out_first + entry.out_count - 1]
             assert status.user & 3 == USER_STATUS
             assert status.data[2:4] == fields[4].to_bytes(2, "little")
+            headers = [beat for index, beat in enumerate(result.beats[
+                entry.out_first:entry.out_first + entry.out_count - 1])
+                if beat.user & 3 == USER_RECORD and (index == 0 or result.beats[
+                    entry.out_first + index - 1].last)]
+            rl_sum = sum(int.from_bytes(beat.data[8:10], "little") for beat in headers)
+            assert status_bytes(status) == (rl_sum, bytes(16))
         assert in_next == len(beats) and out_next == len(expected)
 
 
