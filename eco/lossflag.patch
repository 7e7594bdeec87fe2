diff --git a/model/status.py b/model/status.py
new file mode 100644
index 0000000..5b25600
--- /dev/null
+++ b/model/status.py
@@ -0,0 +1,144 @@
+CORE_PERIOD = 941.0         # ps
+HCLK_PERIOD = 2000.0
+
+
+class StatusSender:
+    """Core side of the status crossing: the held snapshot's LOCKED bit."""
+
+    def __init__(self):
+        self.locked_throughout = False
+        self.held_locked = False
+
+    def core_reset(self):
+        # No reset in the design. LOCKED is 0 and nothing captures in reset, so the edges in reset clear it.
+        self.locked_throughout = False
+
+    def step(self, capture, locked):
+        """One core_clk edge, with LOCKED as sampled on that edge."""
+        if capture:
+            self.held_locked = self.locked_throughout and locked
+        self.locked_throughout = capture or (self.locked_throughout and locked)
+
+
+class StatusReceiver:
+    """hclk side: STATUS[3] as last landed and the sticky LOCK_LOST."""
+
+    def __init__(self):
+        self.fabric_reset()
+
+    def fabric_reset(self):
+        self.locked = False
+        self.lock_lost = False
+
+    @property
+    def bits(self):
+        return (int(self.lock_lost) << 4) | (int(self.locked) << 3)
+
+    def edge(self, landing=None, read=False):
+        """One hclk edge.
+
+        landing is the held LOCKED bit that the edge copies, or None when no snapshot
+        lands. read marks the edge that ends the data phase of an accepted read of
+        STATUS. The result is STATUS[4:3] as that read returns them, in place.
+        """
+        seen = self.bits
+        if landing is not None and self.locked and not landing:
+            self.lock_lost = True
+        elif read:
+            self.lock_lost = False
+        if landing is not None:
+            self.locked = landing
+        return seen
+
+
+class StatusCrossing:
+    """The four-phase status handshake of a MarfaCpr, with both clocks on one time line."""
+
+    def __init__(self, top, hclk_offset=1000.5):
+        # The half picosecond keeps the edges of the two clocks apart.
+        self.top = top
+        self.core_time = 0.0
+        self.hclk_time = hclk_offset - HCLK_PERIOD
+        self.core_edges = 0
+        self.hclk_edges = 0
+
+        # HANDSHAKE
+        self.request = False
+        self.acknowledge_sync = [False, False]
+        self.acknowledge = False
+        self.request_sync = [False, False]
+
+        # RESETS AND READS
+        self.core_reset_edges = 0
+        self.fabric_reset_edges = 0
+        self.read_pending = False
+
+        # RECORDS
+        self.captures = []          # core edges that capture
+        self.landings = []          # (hclk edge, core edges before it, LOCKED landed)
+        self.reads = []             # (hclk edge, core edges before it, STATUS[4:3] read)
+        self.lock_lost = []         # LOCK_LOST after every hclk edge
+
+    # REQUESTS
+    def core_reset(self, edges=8):
+        self.top.core_reset()
+        self.core_reset_edges = edges
+
+    def fabric_reset(self, edges=8):
+        self.top.fabric_reset()
+        self.fabric_reset_edges = edges
+
+    def read_status(self):
+        self.read_pending = True
+
+    @property
+    def lands_next(self):
+        return self.request_sync[1] and not self.acknowledge and not self.fabric_reset_edges
+
+    # EDGES
+    def hclk_edge(self):
+        self.hclk_time += HCLK_PERIOD
+        receiver = self.top.status_receiver
+        request_synced = self.request_sync[1]
+
+        if self.fabric_reset_edges:
+            self.fabric_reset_edges -= 1
+            receiver.fabric_reset()
+            self.acknowledge = False
+        else:
+            landing = request_synced and not self.acknowledge
+            landed = self.top.status_sender.held_locked if landing else None
+            read = self.read_pending
+            seen = receiver.edge(landed, read)
+            if landing:
+                self.landings.append((self.hclk_edges, self.core_edges, landed))
+            if read:
+                self.reads.append((self.hclk_edges, self.core_edges, seen))
+                self.read_pending = False
+            self.acknowledge = request_synced
+
+        self.request_sync = [self.request, self.request_sync[0]]
+        self.lock_lost.append(receiver.lock_lost)
+        self.hclk_edges += 1
+
+    def core_edge(self, valid, data):
+        self.core_time += CORE_PERIOD
+        while self.hclk_time + HCLK_PERIOD < self.core_time:
+            self.hclk_edge()
+
+        acknowledge_synced = self.acknowledge_sync[1]
+        if self.core_reset_edges:
+            self.core_reset_edges -= 1
+            self.top.status_sender.step(False, False)
+            self.request = False
+        else:
+            capture = not self.request and not acknowledge_synced
+            self.top.step(valid, data, capture)
+            if capture:
+                self.captures.append(self.core_edges)
+                self.request = True
+            elif acknowledge_synced:
+                self.request = False
+
+        self.acknowledge_sync = [self.acknowledge, self.acknowledge_sync[0]]
+        self.core_edges += 1
diff --git a/model/subsystem.py b/model/subsystem.py
index b32dd82..cbf3a53 100644
--- a/model/subsystem.py
+++ b/model/subsystem.py
@@ -3,9 +3,10 @@ import numpy as np
 import tables
 from estimator import Estimator
 from partition import Partition
+from status import StatusReceiver, StatusSender
 
 SUBCARRIERS = 8
-VERSION = 2
+VERSION = 3
 READY_DELAY = 4
 LOCK_THRESHOLD_STEPS = 2    # estimate steps that one counted sum may carry
 LOCK_LENGTH_RESET = 64
@@ -115,6 +116,8 @@ class MarfaCpr:
         self.registers = dict(self.config_reset)
         self.config_dirty = True
         self.freq_load = True
+        self.status_sender = StatusSender()
+        self.status_receiver = StatusReceiver()
         self.core_reset()
 
     # RESETS
@@ -133,11 +136,13 @@ class MarfaCpr:
         self.ready_countdown = 0
         self.load_pending = False
         self.core_request = True
+        self.status_sender.core_reset()
 
     def fabric_reset(self):
         self.registers = dict(self.config_reset)
         self.config_dirty = True
         self.freq_load = True
+        self.status_receiver.fabric_reset()
 
     # AHB SIDE
     def write(self, offset, value):
@@ -181,7 +186,9 @@ class MarfaCpr:
         if offset in CONFIG_MASK:
             return self.registers[offset]
         if offset == STATUS:
-            return int(self.ready) | (int(self.config_dirty) << 1) | (int(self.core_loaded) << 2) | (int(self.locked) << 3)
+            # LOCKED as the snapshots show it once they have caught up, LOCK_LOST as the status crossing left it
+            return (int(self.ready) | (int(self.config_dirty) << 1) | (int(self.core_loaded) << 2) | (int(self.locked) << 3)
+                    | (int(self.status_receiver.lock_lost) << 4))
         if offset == FREQ_WORD:
             return self.estimator.broadcast & 0xFFFF
         if offset == PHASOR_SUM:
@@ -202,8 +209,9 @@ class MarfaCpr:
         raise ValueError(f"offset {offset:#05x} is not in the register map")
 
     # CORE EDGE
-    def step(self, sym_in_valid, sym_in_data):
+    def step(self, sym_in_valid, sym_in_data, capture=False):
         core = self.core
+        self.status_sender.step(capture, self.locked)
         word = self.estimator.broadcast
         phasor_valid = [p.phasor_valid for p in self.partitions]
         phasor_re = [p.phasor_re for p in self.partitions]
@@ -272,7 +280,7 @@ class MarfaCpr:
 
 
 class Trace:
-    """Per-edge record of the estimates, the broadcast word, the phasor reports and the lock count."""
+    """Per-edge record of the estimates, the broadcast word, the phasor reports, the lock count and the held LOCKED."""
 
     def __init__(self, cycles):
         self.estimate = np.zeros((cycles, SUBCARRIERS), dtype=np.int64)
@@ -282,6 +290,8 @@ class Trace:
         self.fw_q = np.zeros((cycles, SUBCARRIERS), dtype=np.int64)
         self.lock_count = np.zeros(cycles, dtype=np.int64)
         self.locked = np.zeros(cycles, dtype=bool)
+        self.locked_throughout = np.zeros(cycles, dtype=bool)
+        self.held_locked = np.zeros(cycles, dtype=bool)
 
     def record(self, t, top):
         if t >= len(self.word):
@@ -294,3 +304,5 @@ class Trace:
         self.word[t] = top.estimator.broadcast
         self.lock_count[t] = top.estimator.lock_count
         self.locked[t] = top.locked
+        self.locked_throughout[t] = top.status_sender.locked_throughout
+        self.held_locked[t] = top.status_sender.held_locked
diff --git a/model/tests/model_run.py b/model/tests/model_run.py
index 31dd6d7..329daba 100644
--- a/model/tests/model_run.py
+++ b/model/tests/model_run.py
@@ -2,6 +2,7 @@ import numpy as np
 
 import channel
 import subsystem
+from status import StatusCrossing
 from subsystem import MarfaCpr, SUBCARRIERS
 
 LATENCY = 21
@@ -110,3 +111,52 @@ def counted(edges, threshold, first, last, count=0):
             count = min(count + 1, 255) if abs(sums[e - 2]) <= threshold else 0
         expected.append(count)
     return np.array(expected)
+
+
+class StatusEdges:
+    """A subsystem clocked through the status crossing, with LOCKED and the held bit kept for every core edge.
+
+    Entry e of locked is LOCKED as edge e samples it, and entries e of locked_throughout
+    and held_locked are the sender's flops after edge e.
+    """
+
+    def __init__(self, phases, traffic, hclk_offset=1000.5, **settings):
+        self.phases = phases
+        self.traffic = traffic
+        self.top = MarfaCpr(phases)
+        configure(self.top, **settings)
+        self.crossing = StatusCrossing(self.top, hclk_offset)
+        self.records = {name: [] for name in ("locked", "locked_throughout", "held_locked")}
+
+    @property
+    def edge(self):
+        return self.crossing.core_edges
+
+    def run(self, edges):
+        quiet = np.zeros(SUBCARRIERS, dtype=bool)
+        sender = self.top.status_sender
+        for _ in range(edges):
+            edge = self.edge
+            self.records["locked"].append(self.top.locked)
+            if edge < len(self.traffic.valid):
+                self.crossing.core_edge(self.traffic.valid[edge], self.traffic.data[edge])
+            else:
+                self.crossing.core_edge(quiet, self.traffic.data[0])
+            self.records["locked_throughout"].append(sender.locked_throughout)
+            self.records["held_locked"].append(sender.held_locked)
+
+    def run_until_hclk(self):
+        hclk = self.crossing.hclk_edges
+        while self.crossing.hclk_edges == hclk:
+            self.run(1)
+
+    def read(self):
+        """STATUS[4:3] from a read whose data phase ends on the next hclk edge."""
+        reads = len(self.crossing.reads)
+        self.crossing.read_status()
+        while len(self.crossing.reads) == reads:
+            self.run(1)
+        return self.crossing.reads[-1][2]
+
+    def __getitem__(self, name):
+        return np.array(self.records[name])
diff --git a/model/tests/test_lock_lost.py b/model/tests/test_lock_lost.py
new file mode 100644
index 0000000..5d3822d
--- /dev/null
+++ b/model/tests/test_lock_lost.py
@@ -0,0 +1,344 @@
+import numpy as np
+import pytest
+
+import channel
+import subsystem
+from model_run import StatusEdges, full
+from status import StatusCrossing, StatusReceiver, StatusSender
+
+LOCKED = 0x08
+LOCK_LOST = 0x10
+OFFSET = 16
+WRONG = 300
+
+
+def expected_held(locked, captures):
+    """Held LOCKED after every capture: LOCKED on every edge after the previous capture up to this one."""
+    held = []
+    previous = None
+    for capture in captures:
+        held.append(previous is not None and bool(np.all(locked[previous + 1:capture + 1])))
+        previous = capture
+    return held
+
+
+def check_held(edges):
+    captures = edges.crossing.captures
+    assert list(edges["held_locked"][captures]) == expected_held(edges["locked"], captures)
+
+
+def snapshot_of(edges, capture):
+    """Landing of the snapshot captured on a core edge, as (hclk edge, core edges before it, LOCKED)."""
+    return next(landing for landing in edges.crossing.landings if landing[1] > capture)
+
+
+# STATUS SENDER AND RECEIVER ALONE
+def test_held_locked_over_random_periods():
+    rng = np.random.default_rng(5)
+    locked = rng.random(4000) > 0.04
+    captures = np.sort(rng.choice(np.arange(1, 4000), size=250, replace=False))
+    capturing = set(captures.tolist())
+    sender = StatusSender()
+    held = []
+    for edge, value in enumerate(locked):
+        sender.step(edge in capturing, value)
+        if edge in capturing:
+            held.append(sender.held_locked)
+    assert held == expected_held(locked, captures)
+    assert any(held) and not all(held)
+
+
+def test_receiver_rules():
+    receiver = StatusReceiver()
+    assert receiver.edge(landing=False) == 0
+    assert not receiver.lock_lost, "a 0 landing over a STATUS[3] of 0 sets nothing"
+    assert receiver.edge(landing=True) == 0
+    assert receiver.edge(read=True) == LOCKED
+
+    # Set, then a read clears it and the read after returns 0.
+    receiver.edge(landing=False)
+    assert receiver.edge() == LOCK_LOST
+    assert receiver.edge(read=True) == LOCK_LOST
+    assert receiver.edge(read=True) == 0
+
+    # A set on the clearing edge wins, and the read returns the value before it.
+    receiver.edge(landing=True)
+    assert receiver.edge(landing=False, read=True) == LOCKED
+    assert receiver.lock_lost
+    assert receiver.edge(read=True) == LOCK_LOST
+    assert not receiver.lock_lost
+
+    # A landing that keeps LOCKED at 1 or at 0 leaves the flag alone.
+    receiver.edge(landing=True)
+    receiver.edge(landing=True)
+    receiver.edge(landing=False)
+    receiver.edge(landing=False)
+    assert receiver.lock_lost
+    receiver.fabric_reset()
+    assert receiver.bits == 0
+
+
+class SteadyCore:
+    def __init__(self):
+        self.status_sender = StatusSender()
+        self.status_receiver = StatusReceiver()
+
+    def step(self, valid, data, capture=False):
+        self.status_sender.step(capture, True)
+
+
+def test_snapshot_period_at_every_clock_phase():
+    periods = set()
+    delays = set()
+    for offset in np.arange(0.5, 2000.0, 7.3):
+        crossing = StatusCrossing(SteadyCore(), offset)
+        for _ in range(150):
+            crossing.core_edge(None, None)
+        captures = crossing.captures[2:]
+        periods |= set(np.diff(captures).tolist())
+        for _, edges, _ in crossing.landings[2:]:
+            delays.add(edges - max(c for c in captures if c < edges))
+    assert periods == {15, 17}
+    assert delays == {5, 6, 7}
+
+
+# DROPS OF LOCKED FROM A PHASE JUMP
+# A jump of two test phases on every subcarrier steps several estimates in one cycle,
+# so a sum passes the reset threshold and LOCKED at LOCK_LEN 1 drops for an edge or two.
+def phase_jump(phases, jump, cycles=600):
+    steps = [[(jump, 2 / (4 * phases))] for _ in range(8)]
+    start = [(0.05 + 0.173 * k) % 1.0 for k in range(8)]
+    traffic = channel.Traffic(700 + phases, full(cycles), [64] * 8, start, (OFFSET + 0.5) / 65536, steps)
+    edges = StatusEdges(phases, traffic, freq_init=OFFSET, ki=8, kp=0,
+                        lock=(1 << 16) | subsystem.lock_threshold_reset(phases))
+    edges.run(cycles)
+    check_held(edges)
+    locked = edges["locked"]
+    drop = np.flatnonzero(~locked[100:]) + 100
+    return edges, drop
+
+
+@pytest.mark.parametrize("phases, jump, length", [(6, 490, 1), (12, 500, 2)])
+def test_drop_between_captures(phases, jump, length):
+    edges, drop = phase_jump(phases, jump)
+    assert len(drop) == length and np.all(np.diff(drop) == 1)
+    captures = np.array(edges.crossing.captures)
+    after = int(captures[np.searchsorted(captures, drop[-1])])
+    before = int(captures[np.searchsorted(captures, drop[0]) - 1])
+    assert before < drop[0] and drop[-1] < after
+
+    # LOCKED is 1 on both capture edges, so a snapshot of the capture edge alone misses the drop.
+    locked = edges["locked"]
+    assert locked[before] and locked[after]
+    assert edges["held_locked"][before] and not edges["held_locked"][after]
+
+    hclk, _, landed = snapshot_of(edges, after)
+    assert not landed
+    lost = np.array(edges.crossing.lock_lost)
+    assert not lost[:hclk].any() and lost[hclk:].all()
+
+    # The snapshot after it shows LOCKED again, and the flag stays.
+    following = int(captures[np.searchsorted(captures, after) + 1])
+    assert snapshot_of(edges, following)[2]
+    assert edges.top.status_receiver.bits == LOCKED | LOCK_LOST
+
+
+def test_drop_on_capture_edge():
+    edges, drop = phase_jump(6, 486)
+    captures = list(edges.crossing.captures)
+    assert len(drop) == 1 and int(drop[0]) in captures
+    capture = int(drop[0])
+    following = captures[captures.index(capture) + 1]
+    assert not edges["held_locked"][capture] and edges["held_locked"][following]
+
+    hclk, _, landed = snapshot_of(edges, capture)
+    assert not landed
+    lost = np.array(edges.crossing.lock_lost)
+    assert not lost[:hclk].any() and lost[hclk:].all()
+
+
+# READS
+def locked_loop(phases=6, cycles=1500, length=64, **crossing):
+    threshold = subsystem.lock_threshold_reset(phases)
+    start = [(0.05 + 0.173 * k) % 1.0 for k in range(8)]
+    traffic = channel.Traffic(940 + phases, full(cycles), [64] * 8, start, OFFSET / 65536)
+    edges = StatusEdges(phases, traffic, freq_init=OFFSET, ki=16, kp=16, lock=(length << 16) | threshold, **crossing)
+    edges.run(400)
+    assert edges.read() == LOCKED
+    return edges
+
+
+def write_and_land(edges, offset=subsystem.FREQ_INIT, value=OFFSET + WRONG):
+    top = edges.top
+    top.write(offset, value)
+    edges.run(6)
+    assert top.read(subsystem.STATUS) & 0x2
+    top.land()
+    assert not top.read(subsystem.STATUS) & 0x2
+
+
+def test_read_between_landings_clears():
+    edges = locked_loop()
+    write_and_land(edges)
+    edges.run(60)
+    crossing = edges.crossing
+    assert crossing.lock_lost[-1]
+
+    landed = {landing[0] for landing in crossing.landings}
+    assert edges.read() == LOCK_LOST
+    assert edges.read() == 0
+    assert not {read[0] for read in crossing.reads[-2:]} & landed
+
+
+def test_set_and_clear_on_one_edge():
+    edges = locked_loop()
+    write_and_land(edges)
+    crossing = edges.crossing
+    sender = edges.top.status_sender
+    while not (crossing.lands_next and not sender.held_locked):
+        edges.run(1)
+    landings = len(crossing.landings)
+
+    assert edges.read() == LOCKED
+    assert crossing.reads[-1][0] == crossing.landings[landings][0]
+    assert crossing.lock_lost[-1]
+    assert edges.read() == LOCK_LOST
+    assert edges.read() == 0
+
+
+# WRITES AND RESETS THAT DROP LOCKED (review M1)
+def poll(edges, spacing=10):
+    """Reads of STATUS until LOCKED reads 0 or LOCK_LOST reads 1, spaced by core edges."""
+    values = [edges.read()]
+    while values[-1] == LOCKED:
+        edges.run(spacing)
+        values.append(edges.read())
+    return values
+
+
+def test_freq_init_write_without_procedure():
+    edges = locked_loop()
+    write_and_land(edges)
+
+    # The read right after CFG_BUSY falls sees the old snapshot and clears nothing.
+    assert edges.read() == LOCKED
+    edges.run(100)
+    assert edges.read() == LOCK_LOST
+
+
+WRITES = {
+    "FREQ_INIT": (subsystem.FREQ_INIT, OFFSET + WRONG, 64),
+    "LOCK_CFG": (subsystem.LOCK_CFG, (1 << 16) | 70, 1),
+    "LOOP_EN": (subsystem.CTRL, 0x1, 64),
+}
+
+
+@pytest.mark.parametrize("write", list(WRITES))
+def test_procedure_after_write(write):
+    offset, value, length = WRITES[write]
+    edges = locked_loop(length=length)
+    write_and_land(edges, offset, value)
+    values = poll(edges)
+    assert values[-1] == LOCK_LOST and len(values) >= 2
+    assert edges.read() == 0
+
+    # The loop reacquires, and the flag is set again only by a later loss.
+    crossing = edges.crossing
+    hclk = crossing.hclk_edges
+    edges.run(1100)
+    assert not any(crossing.lock_lost[hclk:])
+    assert edges.read() == (0 if write == "LOOP_EN" else LOCKED)
+    check_held(edges)
+
+
+def test_procedure_after_fabric_reset():
+    edges = locked_loop()
+    crossing = edges.crossing
+    top = edges.top
+    crossing.fabric_reset(8)
+    while crossing.fabric_reset_edges:
+        edges.run(1)
+    assert top.read(subsystem.STATUS) & 0x2 and top.status_receiver.bits == 0
+
+    # The replay lands a few core edges after the release, behind the stale snapshot.
+    edges.run(4)
+    assert crossing.landings[-1][2]
+    top.land()
+    values = poll(edges)
+    assert values[0] == LOCKED and values[-1] == LOCK_LOST
+    assert edges.read() == 0
+
+    # LOOP_EN at its reset value keeps LOCKED at 0, so nothing sets the flag again.
+    hclk = crossing.hclk_edges
+    edges.run(300)
+    assert not any(crossing.lock_lost[hclk:])
+    assert edges.read() == 0
+
+
+def test_fabric_reset_clears():
+    edges = locked_loop()
+    write_and_land(edges)
+    edges.run(60)
+    crossing = edges.crossing
+    assert crossing.lock_lost[-1]
+    crossing.fabric_reset(8)
+    edges.run_until_hclk()
+    assert not crossing.lock_lost[-1]
+    assert edges.top.status_receiver.bits == 0
+
+
+def test_fabric_reset_on_setting_edge():
+    edges = locked_loop()
+    write_and_land(edges)
+    crossing = edges.crossing
+    sender = edges.top.status_sender
+    while not (crossing.lands_next and not sender.held_locked):
+        edges.run(1)
+    landings = len(crossing.landings)
+    hclk = crossing.hclk_edges
+    crossing.fabric_reset(8)
+    while crossing.fabric_reset_edges:
+        edges.run(1)
+
+    # The waiting snapshot lands after the release over a STATUS[3] of 0, so it sets nothing.
+    edges.run_until_hclk()
+    assert crossing.landings[landings] == (hclk + 8, crossing.landings[landings][1], False)
+    assert not any(crossing.lock_lost[hclk:])
+
+
+def test_core_reset_sets_at_next_landing():
+    edges = locked_loop()
+    crossing = edges.crossing
+    start = edges.edge
+    crossing.core_reset(10)
+    edges.run(12)
+    edges.top.land()
+    edges.run(60)
+
+    first = next(capture for capture in crossing.captures if capture >= start)
+    assert first >= start + 10
+    hclk, _, landed = snapshot_of(edges, first)
+    assert not landed
+    lost = np.array(crossing.lock_lost)
+    assert not lost[:hclk].any() and lost[hclk:].all()
+    assert edges.read() == LOCK_LOST
+
+
+# STEADY TRACKING AT THE RESET VALUES
+@pytest.mark.parametrize("phases", [6, 8, 12])
+def test_no_loss_in_steady_tracking(phases):
+    cycles = 3000
+    traffic = channel.Traffic(705 + phases, full(cycles), [64] * 8, [(0.05 + 0.173 * k) % 1.0 for k in range(8)],
+                              (OFFSET + 0.5) / 65536)
+    edges = StatusEdges(phases, traffic, freq_init=OFFSET, ki=8, kp=0)
+    reads = []
+    while edges.edge < cycles:
+        edges.run(97)
+        reads.append(edges.read())
+
+    crossing = edges.crossing
+    assert reads[0] == 0 and reads[-1] == LOCKED
+    first = reads.index(LOCKED)
+    assert first <= 2 and all(value == LOCKED for value in reads[first:])
+    assert not any(crossing.lock_lost)
+    check_held(edges)
diff --git a/rtl/cpr_ahb_slave.sv b/rtl/cpr_ahb_slave.sv
index 36775d9..ec7ec50 100644
--- a/rtl/cpr_ahb_slave.sv
+++ b/rtl/cpr_ahb_slave.sv
@@ -41,7 +41,9 @@ module cpr_ahb_slave
   input  logic [31:0]     status_gain_lo,
   input  logic [31:0]     status_gain_hi,
   input  logic            status_locked,
-  input  logic [18:0]     status_lock_cfg
+  input  logic            status_lock_lost,
+  input  logic [18:0]     status_lock_cfg,
+  output logic            status_read
 );
 
   // REGISTER MAP
@@ -64,7 +66,7 @@ module cpr_ahb_slave
   localparam logic [4:0] WORD_ACTIVE_GAIN_HI = 5'h10;
   localparam logic [4:0] WORD_ACTIVE_LOCK = 5'h11;
 
-  localparam logic [31:0] ID_VALUE = {16'h4350, 8'(TEST_PHASES), 8'h02};
+  localparam logic [31:0] ID_VALUE = {16'h4350, 8'(TEST_PHASES), 8'h03};
 
   // ADDRESS PHASE
   logic       transfer;
@@ -104,6 +106,9 @@ module cpr_ahb_slave
     end
   end
 
+  // The data phase of a read always ends on the next edge, since reads take no wait state.
+  assign status_read = read_phase && data_word == WORD_STATUS;
+
   // RESPONSE
   assign ahb_hreadyout = !error_first;
   assign ahb_hresp = error_first || error_second;
@@ -148,7 +153,7 @@ module cpr_ahb_slave
       WORD_GAIN_LO: read_value = gain_lo;
       WORD_GAIN_HI: read_value = gain_hi;
       WORD_LOCK_CFG: read_value = {8'd0, lock_cfg[18:11], 5'd0, lock_cfg[10:0]};
-      WORD_STATUS: read_value = {28'd0, status_locked, status_config_loaded, config_busy, status_ready};
+      WORD_STATUS: read_value = {27'd0, status_lock_lost, status_locked, status_config_loaded, config_busy, status_ready};
       WORD_FREQ_WORD: read_value = {16'd0, status_freq_word};
       WORD_PHASOR_SUM: read_value = {5'd0, status_phasor_sum_im, 5'd0, status_phasor_sum_re};
       WORD_EST_LO: read_value = {2'd0, status_estimates[3], 2'd0, status_estimates[2], 2'd0, status_estimates[1], 2'd0, status_estimates[0]};
diff --git a/rtl/cpr_status_receiver.sv b/rtl/cpr_status_receiver.sv
index 53ce1ff..0efeb81 100644
--- a/rtl/cpr_status_receiver.sv
+++ b/rtl/cpr_status_receiver.sv
@@ -18,6 +18,7 @@ module cpr_status_receiver (
   input  logic [31:0]     held_gain_hi,
   input  logic            held_locked,
   input  logic [18:0]     held_lock_cfg,
+  input  logic            status_read,          // accepted read of STATUS in its data phase
   output logic            status_acknowledge,
   output logic            status_ready,
   output logic            status_config_loaded,
@@ -32,7 +33,8 @@ module cpr_status_receiver (
   output logic [31:0]     status_gain_lo,
   output logic [31:0]     status_gain_hi,
   output logic            status_locked,
-  output logic [18:0]     status_lock_cfg
+  output logic [18:0]     status_lock_cfg,
+  output logic            status_lock_lost
 );
 
   logic request_synced;
@@ -98,4 +100,17 @@ module cpr_status_receiver (
     end
   end
 
+  // LOSS OF LOCK
+  // On the free hclk, because a read must clear it between landings. A landing that drops
+  // STATUS[3] sets it, and a set on the clearing edge wins.
+  always_ff @(posedge hclk) begin
+    if (fabric_reset) begin
+      status_lock_lost <= 1'b0;
+    end else if (landing && status_locked && !held_locked) begin
+      status_lock_lost <= 1'b1;
+    end else if (status_read) begin
+      status_lock_lost <= 1'b0;
+    end
+  end
+
 endmodule
diff --git a/rtl/cpr_status_sender.sv b/rtl/cpr_status_sender.sv
index 914d5b0..ce62c79 100644
--- a/rtl/cpr_status_sender.sv
+++ b/rtl/cpr_status_sender.sv
@@ -38,6 +38,7 @@ module cpr_status_sender (
   logic acknowledge_synced;
   logic capture;
   logic held_clk;
+  logic locked_throughout;   // LOCKED on every edge since the last capture
 
   // HANDSHAKE
   cpr_sync u_acknowledge_sync (
@@ -58,6 +59,13 @@ module cpr_status_sender (
     end
   end
 
+  // LOCKED OVER THE SNAPSHOT PERIOD
+  // No reset: no capture happens while the core reset is asserted, and LOCKED falls on its
+  // first edge, so the flop is cleared by the second.
+  always_ff @(posedge core_clk) begin
+    locked_throughout <= capture || (locked_throughout && locked);
+  end
+
   // SNAPSHOT
   // The held word has no reset and its gate leaves the reset out, because the fabric side can still be copying it when the core reset starts.
   cpr_clock_gate u_held_gate (
@@ -80,7 +88,7 @@ module cpr_status_sender (
     held_loop_gain <= active_loop_gain;
     held_gain_lo <= active_gain_lo;
     held_gain_hi <= active_gain_hi;
-    held_locked <= locked;
+    held_locked <= locked_throughout && locked;
     held_lock_cfg <= active_lock_cfg;
   end
 
diff --git a/rtl/marfa_cpr.sv b/rtl/marfa_cpr.sv
index 22c4f6b..0ccf88a 100644
--- a/rtl/marfa_cpr.sv
+++ b/rtl/marfa_cpr.sv
@@ -360,6 +360,8 @@ module marfa_cpr (
   logic [31:0]     status_gain_lo;
   logic [31:0]     status_gain_hi;
   logic            status_locked;
+  logic            status_lock_lost;
+  logic            status_read;
   logic [18:0]     status_lock_cfg;
 
   // The system releases ahb_hresetn synchronously to hclk, so it is used without a synchronizer.
@@ -401,7 +403,9 @@ module marfa_cpr (
     .status_gain_lo      (status_gain_lo),
     .status_gain_hi      (status_gain_hi),
     .status_locked       (status_locked),
-    .status_lock_cfg     (status_lock_cfg)
+    .status_lock_lost    (status_lock_lost),
+    .status_lock_cfg     (status_lock_cfg),
+    .status_read         (status_read)
   );
 
   // CONFIGURATION CROSSING
@@ -544,6 +548,7 @@ module marfa_cpr (
     .held_gain_hi        (snapshot_gain_hi),
     .held_locked         (snapshot_locked),
     .held_lock_cfg       (snapshot_lock_cfg),
+    .status_read         (status_read),
     .status_acknowledge  (status_acknowledge),
     .status_ready        (status_ready),
     .status_config_loaded(status_config_loaded),
@@ -558,7 +563,8 @@ module marfa_cpr (
     .status_gain_lo      (status_gain_lo),
     .status_gain_hi      (status_gain_hi),
     .status_locked       (status_locked),
-    .status_lock_cfg     (status_lock_cfg)
+    .status_lock_cfg     (status_lock_cfg),
+    .status_lock_lost    (status_lock_lost)
   );
 
   // SCAN
