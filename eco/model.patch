diff -ru a/model/avp_model.py b/model/avp_model.py
--- a/model/avp_model.py
+++ b/model/avp_model.py
@@ -69,6 +69,7 @@
 CONTROL_SCAN_ENABLE   = 0x1
 CONTROL_CLEAR         = 0x2
 CONTROL_COUNTER_CLEAR = 0x4
+CONTROL_UNMATCHED_DROP = 0x8
 
 COUNTER_NAMES = (
     "messages",
@@ -709,6 +710,7 @@
     value: int
     order_free: bool
     phase: int
+    message: int = None
 
     def encode(self):
         return (int(self.order_free) << 256) | self.value
@@ -729,6 +731,7 @@
         self.table = TransactionTable()
         self.schedule = schedule or EagerScan()
         self.scan_enable = True
+        self.unmatched_drop = False
         self.staged_code = 0
         self.staged_vendor = 0
         self.counters = dict.fromkeys(COUNTER_NAMES, 0)
@@ -756,20 +759,36 @@
             self.table.timeout = min(data, TIMEOUT_MAXIMUM)
         elif address == REG_CONTROL:
             self.scan_enable = bool(data & CONTROL_SCAN_ENABLE)
+            self.unmatched_drop = bool(data & CONTROL_UNMATCHED_DROP)
             if data & CONTROL_CLEAR:
                 self.table.clear()
             if data & CONTROL_COUNTER_CLEAR:
                 self.counters = dict.fromkeys(COUNTER_NAMES, 0)
 
+    def register_read(self, address):
+        """CONTROL and the counters; CLEAR and COUNTER_CLEAR read 0."""
+        if address == REG_CONTROL:
+            return int(self.scan_enable) | (CONTROL_UNMATCHED_DROP if self.unmatched_drop else 0)
+        for name, counter_address in COUNTER_ADDRESSES.items():
+            if address == counter_address:
+                return self.counters[name]
+        raise ValueError(f"register {address:#05x} is not modelled for reads")
+
     # events
 
     def count(self, name):
         self.counters[name] = (self.counters[name] + 1) & 0xFFFFFFFF
 
-    def emit(self, value):
+    def emit(self, value, message=None):
         status = record_status(value)
+
+        # A dropped miss still counts in UNMATCHED, but makes no record
+        if status == STATUS_UNMATCHED and self.unmatched_drop:
+            self.count("unmatched")
+            return None
+
         order_free = status == STATUS_TIMEOUT and self.scan_enable
-        self.records.append(Record(value, order_free, self.phase))
+        self.records.append(Record(value, order_free, self.phase, message))
         self.count("records")
         if status == STATUS_PAIRED:
             self.count("paired")
@@ -835,16 +854,20 @@
             self.count("answers")
             record = self.table.answer(decoded.key, decoded.summary, self.timestamp)
         if record is not None:
-            result.record = self.emit(record)
+            result.record = self.emit(record, len(self.messages) - 1)
         return result
 
-    def run(self, beats, phases):
+    def run(self, beats, phases, writes=None):
+        """writes maps a phase number to the register writes made at the break into it."""
+        writes = writes or {}
         self.phases = list(phases) or [Phase(0, 0)]
         self.start_phase(0)
         pending = []
         for beat in beats:
             if beat.phase_break and not pending:
                 self.end_phase()
+                for address, data in writes.get(self.phase + 1, ()):
+                    self.register_write(address, data)
                 self.start_phase(self.phase + 1)
             pending.append(beat)
             if not beat.end:
@@ -875,6 +898,28 @@
     return values
 
 
+# Lines of phase_writes.hex: {phase[15:0], kind[3:0], address[11:0], data[31:0]}
+WRITE_AT_BREAK = 0
+WRITE_TOGGLE   = 1
+
+
+def encode_phase_write(phase, kind, address, data):
+    return ((phase & 0xFFFF) << 48) | ((kind & 0xF) << 44) | ((address & 0xFFF) << 32) | (data & 0xFFFFFFFF)
+
+
+def decode_phase_write(value):
+    return (value >> 48) & 0xFFFF, (value >> 44) & 0xF, (value >> 32) & 0xFFF, value & 0xFFFFFFFF
+
+
+def break_writes(lines):
+    """Writes at phase breaks, by phase; toggle lines change nothing in the model."""
+    writes = {}
+    for phase, kind, address, data in lines:
+        if kind == WRITE_AT_BREAK:
+            writes.setdefault(phase, []).append((address, data))
+    return writes
+
+
 def read_case(directory):
     directory = Path(directory)
     config = [((value >> 32) & 0xFFF, value & 0xFFFFFFFF) for value in read_hex(directory / "config.hex")]
@@ -886,11 +931,18 @@
     return config, beats, phases, records, counters, counts
 
 
-def replay(config, beats, phases, schedule=None, match_entries=MATCH_ENTRIES):
+def read_phase_writes(directory):
+    path = Path(directory) / "phase_writes.hex"
+    if not path.exists():
+        return []
+    return [decode_phase_write(value) for value in read_hex(path)]
+
+
+def replay(config, beats, phases, schedule=None, match_entries=MATCH_ENTRIES, writes=None):
     model = SliceModel(match_entries, schedule)
     for address, data in config:
         model.register_write(address, data)
-    return model.run(beats, phases)
+    return model.run(beats, phases, writes)
 
 
 def outcome(model):
@@ -905,7 +957,7 @@
 
 def check_case(directory):
     config, beats, phases, records, counters, counts = read_case(directory)
-    model = replay(config, beats, phases)
+    model = replay(config, beats, phases, writes=break_writes(read_phase_writes(directory)))
     errors = []
     if counts != [len(beats), len(records), len(phases), len(config)]:
         errors.append("counts.hex does not match the files")
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -36,6 +36,26 @@
     repeat and the number of repeats. The repeats follow one another without
     idle cycles, and every repeat has the same lengths and item layout.
 
+ahb/phase_writes.hex
+    Register writes tied to phases, one 64-bit line each: {phase[15:0],
+    kind[3:0], addr[11:0], data[31:0]}. Kind 0 is a write that the bench
+    makes at the break into that phase, once the earlier phases are idle,
+    UNMATCHED reads the model's count and every record has left; the model
+    makes it there too. Kind 1 marks a phase in which the bench writes
+    CONTROL in mid-traffic, alternating between data and data with
+    UNMATCHED_DROP inverted, starting with data. The model keeps the bit at
+    its value from the break, which is 0, and the bench decides which misses
+    were dropped.
+
+ahb/drops.hex
+    One 32-bit line per line of records.hex: 0, or for an UNMATCHED record
+    of a kind 1 phase, 8000_0000 plus the index in beats.hex of its answer's
+    end beat. The bench takes the misses of such a phase in table order: each
+    is kept or dropped by the bit of one CONTROL write, the writes follow one
+    another, and a miss whose end beat was taken after a write ended uses
+    that write or a later one. A later break write clears the counters, so
+    counters.hex does not depend on the division.
+
 match_update/alternatives.hex
     One 260-bit line per line of records.hex, in the same order and format:
     the record that results when its message used the updated contents of
@@ -376,6 +396,7 @@
         self.sustained = False
         self.sweep = []
         self.stretch = None
+        self.phase_writes = []
 
     def write(self, address, data):
         self.config.append((address, data & 0xFFFFFFFF))
@@ -404,9 +425,14 @@
                     radius([radius_attribute(code, data)])
         self.sweep.extend(entries)
 
-    def phase(self, settle, timestamp):
+    def phase(self, settle, timestamp, writes=()):
         self.phases.append(Phase(settle, timestamp & 0xFFFFFFFF))
         self.break_next = True
+        for address, data in writes:
+            self.phase_writes.append((len(self.phases) - 1, model.WRITE_AT_BREAK, address, data & 0xFFFFFFFF))
+
+    def toggle(self, data):
+        self.phase_writes.append((len(self.phases) - 1, model.WRITE_TOGGLE, REG_CONTROL, data & 0xFFFFFFFF))
 
     def send(self, data, meta, **options):
         message = Outgoing(bytes(data), meta, **options)
@@ -1841,6 +1867,9 @@
 # Run: ahb
 # ---------------------------------------------------------------------------
 
+DROP_TOGGLE_MESSAGES = 1200
+
+
 def ahb():
     base = 0x20000000
     case = Case("ahb", 107, timestamp=base)
@@ -1871,6 +1900,62 @@
         transaction = network.transaction()
         send_request(case, transaction)
         send_answer(case, transaction)
+
+    # UNMATCHED_DROP set at breaks, toggled in mid-traffic and written with
+    # CLEAR and COUNTER_CLEAR; each phase ends with misses
+    stamp = base + (400 << 10)
+    scan = model.CONTROL_SCAN_ENABLE
+    drop = model.CONTROL_UNMATCHED_DROP
+    clear = model.CONTROL_CLEAR
+    counter_clear = model.CONTROL_COUNTER_CLEAR
+    strays = ShortTraffic(case, [rng.randrange(1, 0x8000) for _ in range(4)])
+    pending = []
+
+    def mixed(count, limit):
+        for _ in range(count):
+            roll = rng.random()
+            if roll < 0.5:
+                send_answer(case, strays.transaction())
+            elif pending and (roll < 0.75 or len(pending) >= limit):
+                send_answer(case, pending.pop(rng.randrange(len(pending))))
+            else:
+                transaction = strays.transaction()
+                send_request(case, transaction)
+                pending.append(transaction)
+
+    def misses(count):
+        for _ in range(count):
+            send_answer(case, strays.transaction())
+
+    case.phase(64, stamp, [(REG_CONTROL, scan | drop)])
+    mixed(60, 8)
+    misses(6)
+
+    case.phase(64, stamp, [(REG_CONTROL, scan)])
+    case.toggle(scan | drop)
+    mixed(DROP_TOGGLE_MESSAGES, 16)
+    misses(8)
+
+    # the clear leaves the open requests' answers to miss
+    case.phase(400, stamp, [(REG_CONTROL, scan | clear | counter_clear | drop)])
+    while pending:
+        send_answer(case, pending.pop(0))
+    mixed(60, 8)
+    while pending:
+        send_answer(case, pending.pop(0))
+    misses(6)
+
+    case.phase(64, stamp, [(REG_CONTROL, scan | counter_clear)])
+    mixed(60, 8)
+    while pending:
+        send_answer(case, pending.pop(0))
+    misses(4)
+
+    case.phase(400, stamp, [(REG_CONTROL, scan | clear | drop)])
+    mixed(40, 8)
+    while pending:
+        send_answer(case, pending.pop(0))
+    misses(8)
     return case
 
 
@@ -2130,7 +2215,39 @@
 # ---------------------------------------------------------------------------
 
 def replay(case, beats, config=None, schedule=None):
-    return model.replay(case.config if config is None else config, beats, case.phases, schedule)
+    return model.replay(case.config if config is None else config, beats, case.phases, schedule,
+                        writes=model.break_writes(case.phase_writes))
+
+
+def toggle_phases(case):
+    return {phase for phase, kind, _, _ in case.phase_writes if kind == model.WRITE_TOGGLE}
+
+
+def check_toggles(case):
+    """A toggle phase starts with the bit at 0, and a later break clears the counters."""
+    control = [data for address, data in case.config if address == REG_CONTROL]
+    for number in sorted(toggle_phases(case)):
+        for phase, kind, address, data in case.phase_writes:
+            if kind == model.WRITE_AT_BREAK and address == REG_CONTROL and phase <= number:
+                control.append(data)
+        if control and control[-1] & model.CONTROL_UNMATCHED_DROP:
+            raise AssertionError(f"{case.name}: phase {number} toggles UNMATCHED_DROP from 1")
+        if not any(kind == model.WRITE_AT_BREAK and address == REG_CONTROL and phase > number
+                   and data & model.CONTROL_COUNTER_CLEAR for phase, kind, address, data in case.phase_writes):
+            raise AssertionError(f"{case.name}: no counter clear follows the toggles of phase {number}")
+
+
+def drop_lines(case, beats, reference):
+    ends = [index for index, beat in enumerate(beats) if beat.end]
+    toggled = toggle_phases(case)
+    lines = []
+    for record in reference.records:
+        line = 0
+        if (record.phase in toggled and record.message is not None
+                and model.record_status(record.value) == model.STATUS_UNMATCHED):
+            line = 0x80000000 | ends[record.message]
+        lines.append(line)
+    return lines
 
 
 def schedule_free(case, beats, reference):
@@ -2282,7 +2399,7 @@
         original(number)
 
     traced.start_phase = start
-    traced.run(beats, case.phases)
+    traced.run(beats, case.phases, model.break_writes(case.phase_writes))
     return counts
 
 
@@ -2343,6 +2460,13 @@
     if case.stretch is not None:
         write_file(directory / "stretch.hex", case.stretch.encode(), 8)
 
+    if case.phase_writes:
+        check_toggles(case)
+        write_file(directory / "phase_writes.hex", [model.encode_phase_write(*line) for line in case.phase_writes],
+                   16)
+        if toggle_phases(case):
+            write_file(directory / "drops.hex", drop_lines(case, beats, reference), 8)
+
     cycles, backlog = estimate(case, beats, reference)
     return {
         "name": case.name,
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -353,6 +353,71 @@
                                "unmatched": 1, "evicted": 0, "timeouts": 0, "records": 2}
 
 
+def drop_traffic():
+    """A request and its answer, then an answer that misses, on one RADIUS connection."""
+    request = model.radius_message(4, 7, [])
+    answer = model.radius_message(5, 7, [])
+    stray = model.radius_message(5, 8, [])
+    return beats_of(request, 0x10001) + beats_of(answer, 0x18001) + beats_of(stray, 0x18001)
+
+
+def test_control_reads_back_unmatched_drop():
+    slice_model = model.SliceModel()
+    assert slice_model.register_read(model.REG_CONTROL) == 0x1
+    assert not slice_model.unmatched_drop
+    for written, stored in ((0xF, 0x9), (0x8, 0x8), (0xFFFFFFF6, 0x0), (0x9, 0x9), (0x5, 0x1)):
+        slice_model.register_write(model.REG_CONTROL, written)
+        assert slice_model.register_read(model.REG_CONTROL) == stored
+
+
+def test_unmatched_drop_counts_the_miss_without_a_record():
+    kept = model.replay([], drop_traffic(), [model.Phase(0, 0x1000)])
+    assert [model.record_status(record.value) for record in kept.records] == [STATUS_PAIRED, STATUS_UNMATCHED]
+
+    dropped = model.replay([(model.REG_CONTROL, 0x9)], drop_traffic(), [model.Phase(0, 0x1000)])
+    assert [model.record_status(record.value) for record in dropped.records] == [STATUS_PAIRED]
+    assert dropped.counters["unmatched"] == 1
+    assert dropped.counters["paired"] == 1
+    assert dropped.counters["records"] == 1
+    assert dropped.messages[2].record is None
+
+
+def test_unmatched_drop_keeps_other_records():
+    table_model = model.SliceModel()
+    table_model.register_write(model.REG_CONTROL, 0x9)
+    table_model.register_write(model.REG_TIMEOUT, 4)
+    keys = [(5 << 33) | (index << 8) | index for index in range(6)]
+    for key in keys[:5]:
+        record = table_model.table.request(key, 0, 0)
+        if record is not None:
+            table_model.emit(record)
+    table_model.timestamp = 8 << 10
+    table_model.sweep()
+    statuses = [model.record_status(record.value) for record in table_model.records]
+    assert statuses == [STATUS_EVICTED, STATUS_TIMEOUT, STATUS_TIMEOUT, STATUS_TIMEOUT, STATUS_TIMEOUT]
+    table_model.emit(table_model.table.answer(keys[5], 0, 8 << 10))
+    assert len(table_model.records) == 5
+    assert table_model.counters["unmatched"] == 1
+    assert table_model.counters["records"] == 5
+
+
+def test_unmatched_drop_written_at_a_phase_break():
+    beats = drop_traffic()
+    later = drop_traffic()
+    later[0].phase_break = True
+    phases = [model.Phase(0, 0x1000), model.Phase(64, 0x1000)]
+    writes = {1: [(model.REG_CONTROL, model.CONTROL_SCAN_ENABLE | model.CONTROL_COUNTER_CLEAR
+                   | model.CONTROL_UNMATCHED_DROP)]}
+    result = model.replay([], beats + later, phases, writes=writes)
+    assert [(record.phase, model.record_status(record.value)) for record in result.records] == [
+        (0, STATUS_PAIRED), (0, STATUS_UNMATCHED), (1, STATUS_PAIRED)]
+    assert result.phase_counters[1]["unmatched"] == 1
+    assert result.phase_counters[1]["records"] == 1
+    assert result.counters == {"messages": 3, "malformed": 0, "requests": 1, "answers": 2, "paired": 1,
+                               "unmatched": 1, "evicted": 0, "timeouts": 0, "records": 1}
+    assert result.unmatched_drop
+
+
 def test_timeout_clamp():
     slice_model = model.SliceModel()
     slice_model.register_write(model.REG_TIMEOUT, 30001)
