--- a/model/prf_model.py
+++ b/model/prf_model.py
@@ -186,3 +186,154 @@
     if announce.dst_int[number] == 1:
         return bus.res_data[number] & ADDRESS_MASK, 0
     return bus.res_data[number], bus.res_tag[number]
+
+
+# AHB-LITE SLAVE
+ID_VALUE = 0x5052 << 16 | NUM_PREGS << 8 | 2
+REGISTERS = {0x000: "ID", 0x004: "CONTROL", 0x008: "STATUS", 0x010: "SNAPSHOT"}
+COUNT_FIRST = 0x100
+COUNTERS = 13
+SNAPSHOT_LIMIT = 12
+WORD_MASK = (1 << 32) - 1
+OKAY = 0
+ERROR = 1
+
+
+def register_at(address):
+    """Name of the register at a byte address, or None for an unmapped offset."""
+    word = address & 0xFFC
+    if word in REGISTERS:
+        return REGISTERS[word]
+    if COUNT_FIRST <= word < COUNT_FIRST + 4 * COUNTERS:
+        return f"COUNT{(word - COUNT_FIRST) // 4}"
+    return None
+
+
+@dataclass
+class FabricInputs:
+    rst_n: object
+    hsel: object
+    haddr: object
+    htrans: object
+    hwrite: object
+    hwdata: object
+    hready: object
+
+    def unknown_fields(self):
+        return [name for name, value in vars(self).items() if value is UNKNOWN]
+
+
+@dataclass
+class FabricOutputs:
+    hreadyout: object
+    hresp: object
+    hrdata: object
+    hrdata_mask: int = WORD_MASK  # bits of hrdata that the specification fixes
+
+
+@dataclass
+class _DataPhase:
+    register: object
+    write: int
+    cycles: int = 0
+    error: bool = False
+
+
+class AhbSlaveModel:
+    """AHB-Lite slave of prf_top, stepped one fab_clk cycle at a time.
+
+    The length and outcome of a SNAPSHOT read depend on the core domain, so
+    step() takes the response seen in that data phase and checks only that
+    its shape is allowed. Counts copied by a snapshot are not known here.
+    """
+
+    def __init__(self):
+        self.normal = UNKNOWN
+        self.reset_sampled = False
+        self.reset_done = False
+        self.control = UNKNOWN
+        self.counts = [UNKNOWN] * COUNTERS
+        self.phase = None
+        self.errors = 0
+
+    def step(self, inputs, seen):
+        """Returns the expected outputs of this cycle and a list of problems."""
+        normal = self.normal
+        problems = []
+        if normal is True and inputs.unknown_fields():
+            raise UndefinedInput("unknown input in a normal fabric cycle: " + ", ".join(inputs.unknown_fields()))
+
+        if normal is UNKNOWN:
+            expected = FabricOutputs(UNKNOWN, UNKNOWN, UNKNOWN)
+        elif normal is False:
+            expected = FabricOutputs(1, OKAY, 0)
+            self.control = 0
+            self.counts = [0] * COUNTERS
+            self.phase = None
+            self.reset_done = True
+        else:
+            expected, ended = self._data_phase(inputs, seen, problems)
+            if ended:
+                self.phase = None
+                self._address_phase(inputs)
+
+        if inputs.rst_n == 0:
+            self.reset_sampled = True
+            self.normal = False
+        elif inputs.rst_n == 1:
+            self.normal = True if self.reset_sampled else UNKNOWN
+        elif self.reset_sampled:
+            raise UndefinedInput("fab_rst_n is unknown after the first reset")
+        return expected, problems
+
+    def _address_phase(self, inputs):
+        if inputs.hready == 1 and inputs.hsel == 1 and inputs.htrans & 2:
+            self.phase = _DataPhase(register_at(inputs.haddr), inputs.hwrite)
+
+    def _data_phase(self, inputs, seen, problems):
+        phase = self.phase
+        if phase is None:
+            return FabricOutputs(1, OKAY, UNKNOWN, 0), True
+
+        # Unmapped offset: two ERROR cycles with zero data, no wait before them
+        if phase.register is None:
+            phase.cycles += 1
+            if phase.cycles == 1:
+                return FabricOutputs(0, ERROR, 0), False
+            self.errors += 1
+            return FabricOutputs(1, ERROR, 0), True
+
+        if phase.register == "SNAPSHOT" and phase.write == 0:
+            return self._snapshot(seen, problems)
+
+        if phase.write == 1:
+            if phase.register == "CONTROL":
+                self.control = inputs.hwdata & 1
+            return FabricOutputs(1, OKAY, UNKNOWN, 0), True
+        return FabricOutputs(1, OKAY, *self._read_value(phase.register)), True
+
+    def _read_value(self, register):
+        if register == "ID":
+            return ID_VALUE, WORD_MASK
+        if register == "CONTROL":
+            return (UNKNOWN, 0) if self.control is UNKNOWN else (self.control, WORD_MASK)
+        if register == "STATUS":
+            return 0, WORD_MASK & ~1
+        count = self.counts[int(register[5:])]
+        return (UNKNOWN, 0) if count is UNKNOWN else (count, WORD_MASK)
+
+    def _snapshot(self, seen, problems):
+        phase = self.phase
+        phase.cycles += 1
+        if phase.error:
+            return FabricOutputs(1, ERROR, UNKNOWN, 0), True
+        response = (seen.hreadyout, seen.hresp)
+        if response == (1, OKAY):
+            self.counts = [UNKNOWN] * COUNTERS
+            return FabricOutputs(1, OKAY, UNKNOWN, 0), True
+        if response == (0, ERROR):
+            phase.error = True
+            return FabricOutputs(0, ERROR, UNKNOWN, 0), False
+        if phase.cycles >= SNAPSHOT_LIMIT:
+            problems.append(f"SNAPSHOT read still waiting after {SNAPSHOT_LIMIT} cycles")
+        return FabricOutputs(0, OKAY, UNKNOWN, 0), False
--- a/model/check_trace.py
+++ b/model/check_trace.py
@@ -2,7 +2,7 @@
 import argparse
 import sys
 
-from prf_model import PORTS, UNKNOWN, CoreInputs, PrfModel, UndefinedInput
+from prf_model import PORTS, UNKNOWN, AhbSlaveModel, CoreInputs, FabricInputs, FabricOutputs, PrfModel, UndefinedInput
 
 # name, element width, element count
 FIELDS = [
@@ -19,6 +19,20 @@
     ("opd_data", 128, 8),
     ("opd_tag", 1, 8),
 ]
+# name, width of each AHBTRACE field
+FABRIC_FIELDS = [
+    ("fab_rst_n", 1),
+    ("ahb_hsel", 1),
+    ("ahb_haddr", 12),
+    ("ahb_htrans", 2),
+    ("ahb_hwrite", 1),
+    ("ahb_hsize", 3),
+    ("ahb_hwdata", 32),
+    ("ahb_hready", 1),
+    ("ahb_hreadyout", 1),
+    ("ahb_hrdata", 32),
+    ("ahb_hresp", 1),
+]
 MISMATCH_LIMIT = 20
 HEX_DIGITS = "0123456789abcdef"
 UNKNOWN_DIGITS = "xXzZ"
@@ -76,6 +90,22 @@
     return record
 
 
+def parse_fabric_line(line):
+    words = line.split()
+    if len(words) != 2 + len(FABRIC_FIELDS):
+        raise TraceError(f"expected {2 + len(FABRIC_FIELDS)} words, found {len(words)}")
+    if not words[1].isdigit():
+        raise TraceError(f"bad cycle number {words[1]!r}")
+    record = {"cycle": int(words[1])}
+    for (name, width), text in zip(FABRIC_FIELDS, words[2:]):
+        try:
+            value, unknown = parse_vector(text, width)
+        except TraceError as error:
+            raise TraceError(f"{name}: {error}") from None
+        record[name] = UNKNOWN if unknown & ((1 << width) - 1) else value
+    return record
+
+
 def render(value, width):
     if value is UNKNOWN:
         return "x" * digits(width)
@@ -148,9 +178,75 @@
     return True, messages + [f"TRACE PASS {summary}"]
 
 
+def check_fabric(lines):
+    model = AhbSlaveModel()
+    messages = []
+    mismatches = 0
+    cycles = 0
+    compared = 0
+    previous = None
+
+    for number, line in enumerate(lines, 1):
+        if line.split()[:1] != ["AHBTRACE"]:
+            continue
+        try:
+            record = parse_fabric_line(line)
+        except TraceError as error:
+            return False, messages + [f"AHB FAIL line {number}: cannot parse: {error}"]
+        cycle = record["cycle"]
+        if previous is not None and cycle != previous + 1:
+            return False, messages + [f"AHB FAIL line {number}: fabric cycle {cycle} follows cycle {previous}"]
+        previous = cycle
+
+        inputs = FabricInputs(
+            record["fab_rst_n"], record["ahb_hsel"], record["ahb_haddr"], record["ahb_htrans"],
+            record["ahb_hwrite"], record["ahb_hwdata"], record["ahb_hready"],
+        )
+        seen = FabricOutputs(record["ahb_hreadyout"], record["ahb_hresp"], record["ahb_hrdata"])
+        try:
+            expected, problems = model.step(inputs, seen)
+        except UndefinedInput as error:
+            return False, messages + [f"AHB FAIL fabric cycle {cycle}: {error}"]
+        cycles += 1
+
+        # COMPARE OUTPUTS
+        checked = False
+        for name, width, want, mask in (
+            ("ahb_hreadyout", 1, expected.hreadyout, 1),
+            ("ahb_hresp", 1, expected.hresp, 1),
+            ("ahb_hrdata", 32, expected.hrdata, expected.hrdata_mask),
+        ):
+            if want is UNKNOWN or mask == 0:
+                continue
+            checked = True
+            seen_value = record[name]
+            if seen_value is not UNKNOWN and seen_value & mask == want & mask:
+                continue
+            problems.append(f"field={name} expected={render(want, width)} seen={render(seen_value, width)}")
+        compared += checked
+        for problem in problems:
+            mismatches += 1
+            messages.append(f"AHB MISMATCH fabric cycle={cycle} {problem}")
+            if mismatches == MISMATCH_LIMIT:
+                messages.append(f"AHB FAIL stopped after {MISMATCH_LIMIT} mismatches")
+                return False, messages
+
+    summary = f"cycles={cycles} compared={compared} errors={model.errors}"
+    if cycles == 0:
+        return False, messages + ["AHB FAIL empty trace: no AHBTRACE line"]
+    if not model.reset_done:
+        return False, messages + [f"AHB FAIL {summary}: the trace ends before a fabric reset cycle has ended"]
+    if mismatches:
+        return False, messages + [f"AHB FAIL {summary} mismatches={mismatches}"]
+    if compared == 0:
+        return False, messages + [f"AHB FAIL {summary}: no output was comparable"]
+    return True, messages + [f"AHB PASS {summary}"]
+
+
 def main():
-    parser = argparse.ArgumentParser(description="Check a prf_top core-clock trace against the reference model.")
+    parser = argparse.ArgumentParser(description="Check a prf_top trace against the reference model.")
     parser.add_argument("trace", nargs="?", default="-", help="trace file, or - for standard input")
+    parser.add_argument("--ahb", action="store_true", help="also check the AHBTRACE lines, which must be present")
     arguments = parser.parse_args()
 
     try:
@@ -164,6 +260,10 @@
         return 1
 
     passed, messages = check(lines)
+    if arguments.ahb:
+        fabric_passed, fabric_messages = check_fabric(lines)
+        passed = passed and fabric_passed
+        messages += fabric_messages
     print("\n".join(messages))
     return 0 if passed else 1
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,7 +6,8 @@
 from unittest import mock
 
 import check_trace
-from prf_model import NUM_PREGS, UNKNOWN, CoreInputs, PrfModel, UndefinedInput
+from prf_model import (ERROR, ID_VALUE, NUM_PREGS, OKAY, UNKNOWN, AhbSlaveModel, CoreInputs, FabricInputs,
+                       FabricOutputs, PrfModel, UndefinedInput, register_at)
 
 CASE = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "trace_bypass.txt"
 
@@ -392,5 +393,181 @@
         self.assertIn("TRACE PASS", output.getvalue())
 
 
+class Fabric:
+    """Drives the slave model one fabric cycle a call, after a two-cycle reset."""
+
+    def __init__(self):
+        self.model = AhbSlaveModel()
+        self.step(rst_n=0)
+        self.step(rst_n=0)
+        self.step()
+
+    def step(self, rst_n=1, sel=0, addr=0, trans=0, write=0, wdata=0, ready=1, seen=(1, OKAY, 0)):
+        expected, problems = self.model.step(FabricInputs(rst_n, sel, addr, trans, write, wdata, ready),
+                                             FabricOutputs(*seen))
+        if problems:
+            raise AssertionError(problems)
+        return expected.hreadyout, expected.hresp, expected.hrdata
+
+    def read(self, addr, trans=2):
+        return self.step(sel=1, addr=addr, trans=trans)
+
+    def write(self, addr, trans=2):
+        return self.step(sel=1, addr=addr, trans=trans, write=1)
+
+
+NONSEQ = 2
+SEQ = 3
+BUSY = 1
+
+
+class AhbSlave(unittest.TestCase):
+    def test_register_map_edges(self):
+        for offset in (0x00C, 0x014, 0x0FC, 0x134, 0xFFC, 0x404, 0x804, 0xC04):
+            self.assertIsNone(register_at(offset), hex(offset))
+        for offset, name in ((0x008, "STATUS"), (0x00B, "STATUS"), (0x010, "SNAPSHOT"), (0x100, "COUNT0"), (0x130, "COUNT12")):
+            self.assertEqual(register_at(offset), name)
+
+    def test_id_reads_version_2(self):
+        fabric = Fabric()
+        fabric.read(0x000)
+        self.assertEqual(fabric.step(), (1, OKAY, ID_VALUE))
+        self.assertEqual(ID_VALUE & 0xFF, 2)
+
+    def test_unmapped_offset_answers_two_error_cycles(self):
+        for trans in (NONSEQ, SEQ):
+            fabric = Fabric()
+            fabric.read(0x134, trans)
+            self.assertEqual(fabric.step(ready=0), (0, ERROR, 0))
+            self.assertEqual(fabric.step(), (1, ERROR, 0))
+            self.assertEqual(fabric.step()[:2], (1, OKAY))
+
+    def test_idle_and_busy_answer_okay(self):
+        fabric = Fabric()
+        fabric.read(0x00C, trans=BUSY)
+        self.assertEqual(fabric.step()[:2], (1, OKAY))
+        fabric.read(0x00C, trans=0)
+        self.assertEqual(fabric.step()[:2], (1, OKAY))
+
+    def test_back_to_back_unmapped(self):
+        fabric = Fabric()
+        fabric.read(0x00C)
+        self.assertEqual(fabric.step(sel=1, addr=0x014, trans=NONSEQ, ready=0), (0, ERROR, 0))
+        self.assertEqual(fabric.step(sel=1, addr=0x014, trans=NONSEQ), (1, ERROR, 0))
+        self.assertEqual(fabric.step(ready=0), (0, ERROR, 0))
+        self.assertEqual(fabric.step(), (1, ERROR, 0))
+
+    def test_idle_in_second_error_cycle_cancels(self):
+        fabric = Fabric()
+        fabric.write(0x004)
+        fabric.step(write=1, wdata=1)
+        fabric.write(0x00C)
+        fabric.step(sel=1, addr=0x004, trans=NONSEQ, write=1, wdata=0, ready=0)
+        fabric.step(sel=1, addr=0x004, trans=0, write=1, wdata=0)
+        self.assertEqual(fabric.step()[:2], (1, OKAY))
+        fabric.read(0x004)
+        self.assertEqual(fabric.step(), (1, OKAY, 1))
+
+    def test_write_to_unmapped_offset_changes_nothing(self):
+        fabric = Fabric()
+        fabric.write(0x404)
+        fabric.step(ready=0, wdata=0)
+        fabric.step(wdata=0)
+        fabric.read(0x004)
+        self.assertEqual(fabric.step(), (1, OKAY, 0))
+
+    def test_address_held_by_another_slave_is_taken_once(self):
+        fabric = Fabric()
+        for _ in range(3):
+            self.assertEqual(fabric.step(sel=1, addr=0x00C, trans=NONSEQ, ready=0)[:2], (1, OKAY))
+        fabric.read(0x00C)
+        self.assertEqual(fabric.step(ready=0), (0, ERROR, 0))
+        self.assertEqual(fabric.step(), (1, ERROR, 0))
+        self.assertEqual(fabric.step()[:2], (1, OKAY))
+
+    def test_fabric_reset_ends_error_response(self):
+        fabric = Fabric()
+        fabric.read(0x0FC)
+        self.assertEqual(fabric.step(rst_n=0, ready=0), (0, ERROR, 0))
+        self.assertEqual(fabric.step(rst_n=0), (1, OKAY, 0))
+        self.assertEqual(fabric.step(), (1, OKAY, 0))
+        fabric.read(0xFFC)
+        self.assertEqual(fabric.step(ready=0), (0, ERROR, 0))
+
+    def test_snapshot_shapes(self):
+        fabric = Fabric()
+        fabric.read(0x010)
+        fabric.step(ready=0, seen=(0, OKAY, 0))
+        self.assertEqual(fabric.step(seen=(1, OKAY, 5))[:2], (1, OKAY))
+        fabric.read(0x010)
+        fabric.step(ready=0, seen=(0, ERROR, 0))
+        self.assertEqual(fabric.step(seen=(1, ERROR, 0))[:2], (1, ERROR))
+        fabric.read(0x010)
+        _, problems = fabric.model.step(FabricInputs(1, 0, 0, 0, 0, 0, 0), FabricOutputs(0, OKAY, 0))
+        for _ in range(10):
+            _, problems = fabric.model.step(FabricInputs(1, 0, 0, 0, 0, 0, 0), FabricOutputs(0, OKAY, 0))
+        self.assertEqual(problems, [])
+        _, problems = fabric.model.step(FabricInputs(1, 0, 0, 0, 0, 0, 0), FabricOutputs(0, OKAY, 0))
+        self.assertIn("still waiting", problems[0])
+
+    def test_unknown_input_in_normal_cycle(self):
+        fabric = Fabric()
+        with self.assertRaises(UndefinedInput):
+            fabric.step(addr=UNKNOWN)
+
+
+def fabric_line(cycle, rst_n=1, sel=0, addr=0, trans=0, write=0, wdata=0, ready=1, readyout=1, rdata=0, resp=0):
+    return (f"AHBTRACE {cycle} {rst_n:x} {sel:x} {addr:03x} {trans:x} {write:x} 2 {wdata:08x} "
+            f"{ready:x} {readyout:x} {rdata:08x} {resp:x}")
+
+
+class CheckFabricTrace(unittest.TestCase):
+    def lines(self):
+        return [
+            fabric_line(1, rst_n=0, readyout=0, resp=1, rdata=0xFFFF),
+            fabric_line(2, rst_n=0),
+            fabric_line(3),
+            fabric_line(4, sel=1, addr=0x134, trans=NONSEQ),
+            fabric_line(5, ready=0, readyout=0, resp=1),
+            fabric_line(6, sel=1, addr=0x000, trans=SEQ, resp=1),
+            fabric_line(7, rdata=ID_VALUE),
+        ]
+
+    def test_error_trace_passes(self):
+        passed, messages = check_trace.check_fabric(self.lines())
+        self.assertTrue(passed, messages)
+        self.assertEqual(messages[-1], "AHB PASS cycles=7 compared=6 errors=1")
+
+    def test_one_cycle_error_fails(self):
+        lines = self.lines()
+        lines[4] = fabric_line(5, readyout=1, resp=1)
+        passed, messages = check_trace.check_fabric(lines)
+        self.assertFalse(passed)
+        self.assertIn("fabric cycle=5 field=ahb_hreadyout", messages[0])
+
+    def test_okay_for_unmapped_offset_fails(self):
+        lines = self.lines()
+        lines[4] = fabric_line(5, ready=0, readyout=0, resp=0)
+        passed, _ = check_trace.check_fabric(lines)
+        self.assertFalse(passed)
+
+    def test_missing_fabric_cycle_fails(self):
+        lines = self.lines()
+        del lines[3]
+        passed, messages = check_trace.check_fabric(lines)
+        self.assertFalse(passed)
+        self.assertIn("follows", messages[-1])
+
+    def test_trace_without_fabric_lines_fails(self):
+        passed, messages = check_trace.check_fabric(["TRACE 1"])
+        self.assertFalse(passed)
+        self.assertIn("empty", messages[-1])
+
+    def test_command_line_asks_for_fabric_lines(self):
+        with mock.patch("sys.argv", ["check_trace.py", "--ahb", str(CASE)]), redirect_stdout(io.StringIO()) as output:
+            self.assertEqual(check_trace.main(), 1)
+        self.assertIn("no AHBTRACE line", output.getvalue())
+
+
 if __name__ == "__main__":
     unittest.main()
