import io
import pathlib
import unittest
from collections import defaultdict
from contextlib import redirect_stdout
from unittest import mock

import check_trace
from prf_model import NUM_PREGS, UNKNOWN, CoreInputs, PrfModel, UndefinedInput

CASE = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "trace_bypass.txt"

OLD = 0x0000000000000000_00000000000000AA
NEW = 0xFEDCBA9876543210_0123456789ABCDEF
OTHER = 0x1111111111111111_2222222222222222


class Bench:
    """Drives the model from a schedule. Cycle 0 is the first normal cycle after a reset."""

    def __init__(self):
        self.model = PrfModel()
        self.model.step(CoreInputs.unknown(), 0)
        self.model.step(CoreInputs.unknown(), 1)
        self.schedule = defaultdict(CoreInputs)
        self.reset_low = set()
        self.outputs = []

    def read(self, cycle, port, preg):
        self.schedule[cycle].rd_valid[port] = 1
        self.schedule[cycle].rd_preg[port] = preg

    def announce(self, cycle, bus, preg, integer=0):
        self.schedule[cycle].dst_valid[bus] = 1
        self.schedule[cycle].dst_preg[bus] = preg
        self.schedule[cycle].dst_int[bus] = integer

    def result(self, cycle, bus, preg, data, tag=1, valid=1, integer=0):
        self.announce(cycle - 1, bus, preg, integer)
        self.schedule[cycle].res_valid[bus] = valid
        self.schedule[cycle].res_data[bus] = data
        self.schedule[cycle].res_tag[bus] = tag

    def run(self, cycles):
        for cycle in range(len(self.outputs), cycles):
            rst_n = 0 if cycle in self.reset_low else 1
            self.outputs.append(self.model.step(self.schedule[cycle], rst_n))
        return self.outputs

    def operand(self, cycle, port):
        self.run(cycle + 1)
        outputs = self.outputs[cycle]
        return outputs.valid[port], outputs.data[port], outputs.tag[port]


class RequestsThatMeet(unittest.TestCase):
    def test_two_ports_read_one_register(self):
        bench = Bench()
        bench.result(1, 4, 3, NEW)
        bench.read(3, 2, 3)
        bench.read(3, 5, 3)
        self.assertEqual(bench.operand(6, 2), (1, NEW, 1))
        self.assertEqual(bench.operand(6, 5), (1, NEW, 1))

    def test_lowest_bus_owns_bypass_and_write(self):
        bench = Bench()
        bench.result(4, 6, 10, OTHER, tag=0)
        bench.result(4, 4, 10, NEW)
        bench.read(2, 0, 10)
        bench.read(4, 1, 10)
        self.assertEqual(bench.operand(5, 0), (1, NEW, 1))
        self.assertEqual(bench.operand(7, 1), (1, NEW, 1))

    def test_lowest_execute_bus_owns_bypass(self):
        bench = Bench()
        bench.result(4, 3, 10, OTHER, tag=0)
        bench.result(4, 1, 10, NEW)
        bench.read(2, 0, 10)
        self.assertEqual(bench.operand(5, 0), (1, NEW, 1))

    def test_lower_write_port_writes(self):
        bench = Bench()
        bench.result(2, 7, 10, OTHER, tag=0)
        bench.result(2, 5, 10, NEW)
        bench.read(2, 3, 10)
        self.assertEqual(bench.operand(5, 3), (1, NEW, 1))

    def test_execute_owner_blocks_write(self):
        bench = Bench()
        bench.result(1, 4, 11, OLD)
        bench.result(4, 6, 11, OTHER)
        bench.result(4, 2, 11, NEW)
        bench.read(2, 0, 11)
        bench.read(4, 1, 11)
        self.assertEqual(bench.operand(5, 0), (1, NEW, 1))
        self.assertEqual(bench.operand(7, 1), (1, OLD, 1))

    def test_cancelled_owner(self):
        bench = Bench()
        bench.result(1, 4, 12, OLD)
        bench.result(4, 5, 12, NEW, tag=1, valid=0)
        bench.read(2, 6, 12)
        bench.read(4, 7, 12)
        self.assertEqual(bench.operand(5, 6), (0, NEW, 0))
        self.assertEqual(bench.operand(7, 7), (1, OLD, 1))

    def test_cancelled_owner_with_valid_higher_bus(self):
        bench = Bench()
        bench.result(1, 4, 12, OLD)
        bench.result(4, 4, 12, NEW, valid=0)
        bench.result(4, 7, 12, OTHER)
        bench.read(2, 0, 12)
        bench.read(4, 1, 12)
        self.assertEqual(bench.operand(5, 0), (0, NEW, 0))
        self.assertEqual(bench.operand(7, 1), (1, OLD, 1))

    def test_write_in_cycle_a_plus_2_is_bypassed(self):
        bench = Bench()
        bench.result(1, 4, 20, OLD)
        bench.result(5, 6, 20, NEW, tag=0)
        bench.read(3, 0, 20)
        self.assertEqual(bench.operand(6, 0), (1, NEW, 0))

    def test_write_in_cycle_a_plus_1_is_read_from_file(self):
        bench = Bench()
        bench.result(1, 4, 20, OLD)
        bench.result(4, 6, 20, NEW, tag=0)
        bench.read(3, 0, 20)
        bench.read(4, 1, 20)
        self.assertEqual(bench.operand(6, 0), (1, NEW, 0))
        self.assertEqual(bench.operand(7, 1), (1, NEW, 0))

    def test_write_in_cycle_a_plus_3_is_not_seen(self):
        bench = Bench()
        bench.result(1, 4, 20, OLD)
        bench.result(6, 6, 20, NEW)
        bench.read(3, 0, 20)
        self.assertEqual(bench.operand(6, 0), (1, OLD, 1))

    def test_integer_result(self):
        bench = Bench()
        bench.result(4, 5, 30, NEW, tag=1, integer=1)
        bench.read(2, 0, 30)
        bench.read(4, 1, 30)
        address = NEW & ((1 << 64) - 1)
        self.assertEqual(bench.operand(5, 0), (1, address, 0))
        self.assertEqual(bench.operand(7, 1), (1, address, 0))

    def test_integer_result_on_execute_bus(self):
        bench = Bench()
        bench.result(4, 1, 30, NEW, tag=1, integer=1)
        bench.read(2, 0, 30)
        self.assertEqual(bench.operand(5, 0), (1, NEW & ((1 << 64) - 1), 0))

    def test_read_out_of_range(self):
        bench = Bench()
        bench.read(1, 0, NUM_PREGS)
        bench.read(1, 1, 127)
        bench.result(5, 3, 127, NEW)
        bench.read(3, 2, 127)
        self.assertEqual(bench.operand(4, 0), (1, 0, 0))
        self.assertEqual(bench.operand(4, 1), (1, 0, 0))
        self.assertEqual(bench.operand(6, 2), (1, NEW, 1))

    def test_write_out_of_range(self):
        bench = Bench()
        bench.result(4, 4, 120, NEW)
        bench.read(2, 0, 120)
        bench.read(4, 1, 120)
        self.assertEqual(bench.operand(5, 0), (1, NEW, 1))
        self.assertEqual(bench.operand(7, 1), (1, 0, 0))

    def test_unannounced_bus_is_ignored(self):
        bench = Bench()
        bench.result(1, 4, 9, OLD)
        bench.schedule[4].res_valid[5] = 1
        bench.schedule[4].res_data[5] = NEW
        bench.schedule[3].dst_preg[5] = 9
        bench.read(2, 0, 9)
        bench.read(4, 1, 9)
        self.assertEqual(bench.operand(5, 0), (1, OLD, 1))
        self.assertEqual(bench.operand(7, 1), (1, OLD, 1))


class Reads(unittest.TestCase):
    def test_idle_port_holds_operand(self):
        bench = Bench()
        bench.result(1, 4, 3, NEW)
        bench.read(2, 0, 3)
        bench.result(6, 5, 3, OTHER)
        self.assertEqual(bench.operand(5, 0), (1, NEW, 1))
        self.assertEqual(bench.operand(6, 0), (0, NEW, 1))
        self.assertEqual(bench.operand(9, 0), (0, NEW, 1))

    def test_read_every_cycle(self):
        bench = Bench()
        for cycle in range(1, 5):
            bench.result(cycle, 4 + cycle % 4, 40 + cycle, cycle << 64 | cycle, tag=cycle % 2)
        for cycle in range(6, 10):
            bench.read(cycle, cycle % 8, 40 + cycle - 5)
        for cycle in range(9, 13):
            number = cycle - 8
            self.assertEqual(bench.operand(cycle, (cycle - 3) % 8), (1, number << 64 | number, number % 2))


class Resets(unittest.TestCase):
    def test_outputs_unknown_before_first_reset(self):
        model = PrfModel()
        outputs = model.step(CoreInputs(), 1)
        outputs = model.step(CoreInputs(), 1)
        self.assertEqual(outputs.valid, [UNKNOWN] * 8)
        self.assertEqual(outputs.tag, [UNKNOWN] * 8)
        self.assertFalse(model.reset_done)

    def test_outputs_low_after_reset_cycle(self):
        model = PrfModel()
        model.step(CoreInputs.unknown(), 0)
        first = model.step(CoreInputs.unknown(), 1)
        second = model.step(CoreInputs(), 1)
        self.assertEqual(first.valid, [UNKNOWN] * 8)
        self.assertEqual(second.valid, [0] * 8)
        self.assertEqual(second.tag, [0] * 8)
        self.assertEqual(second.data, [UNKNOWN] * 8)

    def test_unwritten_register_reads_tag_zero(self):
        bench = Bench()
        bench.read(0, 0, 50)
        self.assertEqual(bench.operand(3, 0), (1, UNKNOWN, 0))

    def test_reset_clears_tags_and_keeps_data(self):
        bench = Bench()
        bench.result(1, 4, 7, NEW)
        bench.reset_low.add(4)
        bench.read(6, 0, 7)
        self.assertEqual(bench.operand(9, 0), (1, NEW, 0))

    def test_result_on_first_low_edge_is_written(self):
        bench = Bench()
        bench.result(1, 4, 7, OLD)
        bench.result(4, 5, 7, NEW)
        bench.reset_low.add(4)
        bench.read(6, 0, 7)
        self.assertEqual(bench.operand(9, 0), (1, NEW, 0))

    def test_result_in_reset_cycle_is_not_written(self):
        bench = Bench()
        bench.result(1, 4, 7, OLD)
        bench.result(5, 5, 7, NEW)
        bench.reset_low.update({4, 5})
        bench.read(7, 0, 7)
        self.assertEqual(bench.operand(10, 0), (1, OLD, 0))

    def test_announcement_in_last_reset_cycle_is_dropped(self):
        bench = Bench()
        bench.result(1, 4, 7, OLD)
        bench.result(6, 5, 7, NEW)
        bench.reset_low.update({4})
        bench.read(4, 1, 7)
        bench.read(6, 0, 7)
        bench.read(7, 2, 7)
        # cycle 5 is the only reset cycle, and carries the announcement
        self.assertEqual(bench.operand(7, 1), (0, UNKNOWN, 0))
        self.assertEqual(bench.operand(9, 0), (1, OLD, 0))
        self.assertEqual(bench.operand(10, 2), (1, OLD, 0))

    def test_reads_meeting_reset_are_dropped(self):
        bench = Bench()
        bench.result(1, 4, 7, NEW)
        bench.reset_low.add(5)
        for port, cycle in enumerate(range(2, 8)):
            bench.read(cycle, port, 7)
        # cycle 6 is the reset cycle
        self.assertEqual(bench.operand(5, 0), (1, NEW, 1))
        self.assertEqual(bench.operand(6, 1), (1, NEW, 1))
        self.assertEqual(bench.operand(7, 2), (0, UNKNOWN, 0))
        self.assertEqual(bench.operand(8, 3), (0, UNKNOWN, 0))
        self.assertEqual(bench.operand(9, 4), (0, UNKNOWN, 0))
        self.assertEqual(bench.operand(10, 5), (1, NEW, 0))
        for cycle in (7, 8, 9):
            self.assertEqual(bench.outputs[cycle].valid, [0] * 8)
            self.assertEqual(bench.outputs[cycle].tag, [0] * 8)

    def test_idle_port_keeps_data_through_reset(self):
        bench = Bench()
        bench.result(1, 4, 7, NEW)
        bench.read(2, 0, 7)
        bench.reset_low.add(6)
        self.assertEqual(bench.operand(5, 0), (1, NEW, 1))
        self.assertEqual(bench.operand(8, 0), (0, NEW, 0))

    def test_idle_counters(self):
        bench = Bench()
        bench.read(0, 2, 1)
        bench.result(2, 4, 1, NEW)
        bench.run(4)
        model = bench.model
        self.assertEqual(model.block_idle, 1)
        self.assertEqual(model.read_idle[2], 3)
        self.assertEqual(model.read_idle[0], 4)
        self.assertEqual(model.write_idle, [3, 4, 4, 4])
        bench.reset_low.add(4)
        bench.run(6)
        self.assertEqual(model.block_idle, 0)
        self.assertEqual(model.read_idle, [0] * 8)

    def test_unknown_input_in_normal_cycle(self):
        bench = Bench()
        bench.schedule[1].res_data[3] = UNKNOWN
        with self.assertRaises(UndefinedInput):
            bench.run(2)


class CheckTrace(unittest.TestCase):
    def lines(self):
        return CASE.read_text().splitlines()

    def check(self, lines):
        with redirect_stdout(io.StringIO()):
            return check_trace.check(lines)

    def edit(self, lines, cycle, index, change):
        for number, line in enumerate(lines):
            words = line.split()
            if words[:2] == ["TRACE", str(cycle)]:
                words[index] = change(words[index])
                lines[number] = " ".join(words)
                return lines
        raise AssertionError(f"cycle {cycle} not in the case")

    def test_case_passes(self):
        passed, messages = self.check(self.lines())
        self.assertTrue(passed, messages)
        self.assertTrue(messages[-1].startswith("TRACE PASS cycles=31 compared="))

    def test_flipped_data_bit_fails(self):
        def flip(text):
            return text[:-33] + format(int(text[-33], 16) ^ 1, "x") + text[-32:]
        lines = self.edit(self.lines(), 9, 12, flip)
        passed, messages = self.check(lines)
        self.assertFalse(passed)
        self.assertIn("MISMATCH cycle=9 port=1 field=opd_data", messages[0])

    def test_flipped_tag_fails(self):
        lines = self.edit(self.lines(), 27, 13, lambda text: "01")
        passed, messages = self.check(lines)
        self.assertFalse(passed)
        self.assertIn("field=opd_tag", messages[0])

    def test_unknown_output_fails(self):
        lines = self.edit(self.lines(), 6, 11, lambda text: "xx")
        passed, _ = self.check(lines)
        self.assertFalse(passed)

    def test_unparsed_line_fails(self):
        lines = self.edit(self.lines(), 10, 4, lambda text: text[:-1])
        passed, messages = self.check(lines)
        self.assertFalse(passed)
        self.assertIn("cannot parse", messages[-1])

    def test_missing_cycle_fails(self):
        lines = [line for line in self.lines() if not line.startswith("TRACE 12 ")]
        passed, _ = self.check(lines)
        self.assertFalse(passed)

    def test_empty_trace_fails(self):
        passed, messages = self.check(["some other output"])
        self.assertFalse(passed)
        self.assertIn("empty", messages[-1])

    def test_trace_ending_before_reset_fails(self):
        passed, messages = self.check(self.lines()[:2])
        self.assertFalse(passed)
        self.assertIn("before a reset cycle has ended", messages[-1])

    def test_unknown_input_in_normal_cycle_fails(self):
        lines = self.edit(self.lines(), 8, 3, lambda text: "x" + text[1:])
        passed, messages = self.check(lines)
        self.assertFalse(passed)
        self.assertIn("unknown input", messages[-1])

    def test_mismatch_report_stops_at_limit(self):
        lines = self.lines()
        for cycle in range(3, 31):
            lines = self.edit(lines, cycle, 11, lambda text: "ff")
        passed, messages = self.check(lines)
        self.assertFalse(passed)
        self.assertEqual(sum(message.startswith("MISMATCH") for message in messages), 20)

    def test_command_line(self):
        with mock.patch("sys.argv", ["check_trace.py", str(CASE)]), redirect_stdout(io.StringIO()) as output:
            self.assertEqual(check_trace.main(), 0)
        self.assertIn("TRACE PASS", output.getvalue())


if __name__ == "__main__":
    unittest.main()
