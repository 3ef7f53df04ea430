import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import dsf_model as model  # noqa: E402


def crc8_by_division(llid):
    """CRC-8 as the remainder of M(x) * x^8 over x^8 + x^2 + x + 1, with the
    message taken in line order (each byte least significant bit first)."""
    message = 0
    for byte in (0xD5, 0x55, 0x55, llid >> 8, llid & 0xFF):
        for i in range(8):
            message = (message << 1) | ((byte >> i) & 1)
    remainder = message << 8
    for bit in range(remainder.bit_length() - 1, 7, -1):
        if remainder >> bit & 1:
            remainder ^= 0x107 << (bit - 8)
    # the remainder goes out x^7 first, which is the bit reversal of the byte
    return int(f"{remainder:08b}"[::-1], 2)


def crc32_bitwise(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


class CheckSequenceTest(unittest.TestCase):

    def test_crc8_matches_division(self):
        for llid in (0x0000, 0x0001, 0x7FFF, 0x8000, 0xFFFF, 0x1234, 0x55AA):
            self.assertEqual(model.crc8_llid(llid), crc8_by_division(llid), hex(llid))

    def test_crc8_worked_values(self):
        # 0x0000 and 0xFFFF worked by hand from the definition, one bit at a time; the
        # others are the worked values of the specification's section on the CRC-8
        self.assertEqual(model.crc8_llid(0x0000), 0x07)
        self.assertEqual(model.crc8_llid(0xFFFF), 0x23)
        self.assertEqual(model.crc8_llid(0x7FFF), 0x8B)
        self.assertEqual(model.crc8_llid(0x1234), 0xEB)

    def test_crc8_depends_on_every_llid_bit(self):
        base = model.crc8_llid(0x0000)
        for bit in range(16):
            self.assertNotEqual(model.crc8_llid(1 << bit), base)

    def test_fcs_check_value(self):
        self.assertEqual(model.fcs_value(b"123456789"), 0xCBF43926)

    def test_fcs_worked_value(self):
        # the specification's 60-byte frame of the bytes 0x00 to 0x3B
        self.assertEqual(model.fcs_value(bytes(range(60))), 0xB0EC7FEE)
        self.assertEqual(model.fcs_bytes(bytes(range(60))), [0xEE, 0x7F, 0xEC, 0xB0])

    def test_fcs_matches_bitwise(self):
        for seed in (1, 2, 99):
            data = model.payload(seed, 60 + seed)
            self.assertEqual(model.fcs_value(data), crc32_bitwise(data))

    def test_fcs_bytes_least_significant_first(self):
        self.assertEqual(model.fcs_bytes(b"123456789"), [0x26, 0x39, 0xF4, 0xCB])

    def test_preamble(self):
        self.assertEqual(model.preamble(0x1234)[:7], [0xFB, 0x55, 0xD5, 0x55, 0x55, 0x12, 0x34])
        self.assertEqual(model.preamble(0x1234)[7], model.crc8_llid(0x1234))

    def test_payload_generator(self):
        # first steps of xorshift32 from 1, by hand
        self.assertEqual(model.xorshift32(1), 0x00042021)
        self.assertEqual(model.payload(1, 2), [0x21, model.xorshift32(0x00042021) & 0xFF])


class TmPortTest(unittest.TestCase):

    def port(self):
        port = model.TmPort(32)
        for index in range(32):
            port.set_enable(index, True)
        return port

    def test_good_frames_queue_in_order(self):
        port = self.port()
        frames = [model.TmFrame(3, length, length) for length in (60, 61, 64, 65, 124, 1514, 1996)]
        for frame in frames:
            port.send(frame)
        self.assertEqual(port.accepted, frames)
        self.assertEqual(sum(port.drops.values()), 0)

    def test_length_limits(self):
        port = self.port()
        for length in (59, 60, 1996, 1997, 16):
            port.send(model.TmFrame(0, length, 1))
        self.assertEqual([f.length for f in port.accepted], [60, 1996])
        self.assertEqual(port.drops[model.DROP_LENGTH], 3)

    def test_index_rules(self):
        port = self.port()
        port.set_enable(5, False)
        for index in (31, 32, 63, 5):
            port.send(model.TmFrame(index, 64, 1))
        self.assertEqual([f.index for f in port.accepted], [31])
        self.assertEqual(port.drops[model.DROP_INDEX], 3)

    def test_missing_eof_discards_to_next_sof(self):
        port = self.port()
        cut = model.TmFrame(1, 60, 1, words=4, eof_word=0)
        port.send(cut)
        port.word(model.TmWord())
        port.word(model.TmWord(eof=True))
        good = model.TmFrame(1, 60, 2)
        port.send(good)
        self.assertEqual(cut.fate, model.DROP_FORMAT)
        self.assertEqual(port.accepted, [good])
        self.assertEqual(port.drops[model.DROP_FORMAT], 1)

    def test_early_and_late_eof(self):
        port = self.port()
        early = model.TmFrame(1, 124, 1, words=8, eof_word=5)
        late = model.TmFrame(1, 65, 1, words=6, eof_word=6)
        port.send(early)
        port.send(late)
        self.assertEqual((early.fate, late.fate), (model.DROP_FORMAT, model.DROP_FORMAT))
        self.assertEqual(port.drops[model.DROP_FORMAT], 2)

    def test_early_sof_drops_open_frame(self):
        port = self.port()
        open_frame = model.TmFrame(2, 1514, 1, words=40, eof_word=0)
        good = model.TmFrame(2, 60, 2)
        port.send(open_frame)
        self.assertIsNone(open_frame.fate)
        port.send(good)
        self.assertEqual(open_frame.fate, model.DROP_FORMAT)
        self.assertEqual(port.accepted, [good])

    def test_first_cause_counts(self):
        port = self.port()
        port.send(model.TmFrame(40, 2000, 1, words=2, eof_word=2))
        port.send(model.TmFrame(40, 64, 1, words=2, eof_word=2))
        self.assertEqual(port.drops, {model.DROP_LENGTH: 1, model.DROP_INDEX: 1,
                                      model.DROP_FORMAT: 0})

    def test_disable_during_reception(self):
        port = self.port()
        frame = model.TmFrame(4, 128, 1)
        words = frame.port_words()
        port.word(words[0])
        port.set_enable(4, False)
        port.set_enable(4, True)
        for word in words[1:]:
            port.word(word)
        self.assertEqual(frame.fate, model.DROP_INDEX)

    def test_stray_words_not_counted(self):
        port = self.port()
        port.word(model.TmWord())
        port.word(model.TmWord(eof=True))
        self.assertEqual(sum(port.drops.values()), 0)


class DbaPortTest(unittest.TestCase):

    def test_queues_by_opcode(self):
        port = model.DbaPort()
        port.send(0x7001, model.mpcp_message(1, model.GATE_OPCODE))
        port.send(0x7002, model.mpcp_message(2, 0x0005))
        self.assertEqual([m["llid"] for m in port.gates], [0x7001])
        self.assertEqual([m["llid"] for m in port.others], [0x7002])
        self.assertEqual(port.format_errors, 0)

    def test_framing_errors(self):
        port = model.DbaPort()
        message = model.mpcp_message(3, model.GATE_OPCODE)
        port.send(0x7001, message, words=4, eof_word=4)       # dba_eof early
        port.send(0x7002, message, words=9, eof_word=9)       # missing on the eighth word
        port.send(0x7003, message, words=3, eof_word=0)       # left open
        port.send(0x7004, message)                            # good, and ends the open one
        self.assertEqual(port.format_errors, 3)
        self.assertEqual([m["llid"] for m in port.gates], [0x7004])

    def test_discard(self):
        port = model.DbaPort()
        for k in range(3):
            port.send(0x7000 + k, model.mpcp_message(k + 1, 0x0003 + k))
        port.discard()
        self.assertEqual(port.discards, 3)
        self.assertEqual(port.others, [])


class SchedulerTest(unittest.TestCase):

    def test_round_robin(self):
        queues = {0: ["a0", "a1"], 1: [], 2: ["c0"], 3: ["d0", "d1", "d2"]}
        self.assertEqual(model.round_robin(queues, 2), ["c0", "d0", "a0", "d1", "a1", "d2"])

    def test_gates_first(self):
        order = model.builder_order(["g1", "g2"], ["o1"], ["d1"])
        self.assertEqual(order, ["g1", "g2", "o1", "d1"])

    def test_gate_run_bound(self):
        gates = [f"g{k}" for k in range(6)]
        self.assertEqual(model.builder_order(gates, ["o"], []),
                         ["g0", "g1", "g2", "g3", "o", "g4", "g5"])

    def test_mpcp_run_bound(self):
        others = [f"o{k}" for k in range(6)]
        self.assertEqual(model.builder_order([], others, ["d0", "d1"]),
                         ["o0", "o1", "o2", "o3", "d0", "o4", "o5", "d1"])

    def test_both_bounds(self):
        # a data frame leaves the GATE run as it is, so the other message goes next
        gates = [f"g{k}" for k in range(6)]
        self.assertEqual(model.builder_order(gates, ["o0", "o1"], ["d0", "d1", "d2"]),
                         ["g0", "g1", "g2", "g3", "d0", "o0", "g4", "g5", "o1", "d1", "d2"])

    def test_full_queues(self):
        # worked by hand: 8 GATEs, 8 other messages and 5 data frames
        order = model.builder_order(["g"] * 8, ["o"] * 8, ["d"] * 5)
        self.assertEqual("".join(order), "ggggdogggdgooodoooodd")

    def test_flood_without_others(self):
        gates = [f"g{k}" for k in range(6)]
        self.assertEqual(model.builder_order(gates, [], []), gates)

    @staticmethod
    def kinds(order):
        return [{"g": model.KIND_GATE, "o": model.KIND_OTHER, "d": model.KIND_DATA}[name[0]]
                for name in order]

    def test_gate_run_limits(self):
        gates = [f"g{k}" for k in range(24)]
        others = ["o0", "o1", "o2"]
        for limit in (0, 1, 4, 7):
            order = model.builder_order(gates, others, [], limit)
            self.assertEqual(model.gate_runs(self.kinds(order)), [limit] * 3, f"limit {limit}")

    def test_limit_zero(self):
        self.assertEqual(model.builder_order(["g0", "g1"], ["o0", "o1"], [], 0),
                         ["o0", "o1", "g0", "g1"])

    def test_data_keeps_gate_run(self):
        gates = [f"g{k}" for k in range(9)]
        order = model.builder_order(gates, ["o0"], ["d0", "d1"], 7)
        self.assertEqual("".join(name[0] for name in order), "ggggdgggodgg")
        self.assertEqual(model.gate_runs(self.kinds(order)), [7])

    def test_limit_lowered_in_mid_run(self):
        # four GATEs have gone when the limit drops to 2, so the other message goes next
        gates = [f"g{k}" for k in range(8)]
        order = model.builder_order(gates, ["o0", "o1"], ["d0"], 7, {5: 2})
        self.assertEqual("".join(name[0] for name in order), "ggggdoggogg")
        order = model.builder_order(gates, ["o0", "o1"], ["d0"], 7, {5: 4})
        self.assertEqual("".join(name[0] for name in order), "ggggdoggggo")

    def test_limit_raised_in_mid_run(self):
        gates = [f"g{k}" for k in range(8)]
        order = model.builder_order(gates, ["o0"], ["d0"], 4, {5: 6})
        self.assertEqual("".join(name[0] for name in order), "ggggdggogg")

    def test_default_limit(self):
        gates = [f"g{k}" for k in range(9)]
        self.assertEqual(model.builder_order(gates, ["o0", "o1"], []),
                         model.builder_order(gates, ["o0", "o1"], [], 4))


class LineTest(unittest.TestCase):

    def frames(self, lengths):
        return [model.line_frame(0x1000 + k, model.payload(k + 1, length))
                for k, length in enumerate(lengths)]

    def test_round_trip(self):
        lengths = [60, 61, 64, 65, 124, 1514, 60, 62, 63]
        words, starts = model.line_stream(self.frames(lengths), leading_words=2)
        frames = model.check_line(words)
        self.assertEqual(len(frames), len(lengths))
        for (word, lane, data, end), frame in zip(frames, self.frames(lengths)):
            self.assertIn(lane, (0, 4))
            self.assertEqual(data, frame[1:-1])
            self.assertEqual(end, model.TERMINATE)
        self.assertEqual([frame[0] for frame in frames], starts)

    def test_gap_bounds_and_mean(self):
        lengths = [60 + (k * 7) % 37 for k in range(200)]
        gap = model.LineGap()
        terminate = 0
        total = 0
        for length in lengths:
            size = 8 + length + 4 + 1
            base = gap.base_gap(terminate)
            self.assertTrue(9 <= base <= 15)
            self.assertTrue(0 <= gap.deficit <= 3)
            total += base
            terminate += base + size - 1
            self.assertEqual((terminate - size + 1) % 4, 0)
        self.assertAlmostEqual(total / len(lengths), 12, delta=0.02)

    def test_fec_room(self):
        words, _ = model.line_stream(self.frames([60] * 300))
        steady = words[200:200 + 31 * 20]
        idle = sum(1 for txd, txc in steady if txc == 0xFF and txd == 0x0707070707070707)
        self.assertAlmostEqual(idle / len(steady), 4 / 31, delta=0.01)

    def test_check_line_finds_bad_start_lane(self):
        words, _ = model.line_stream(self.frames([60, 60]))
        txd, txc = words[0]
        words[0] = ((txd & ~0xFF00) | (model.START << 8) | 0x07, txc | 2)
        with self.assertRaises(ValueError):
            model.check_line(words)

    def test_check_line_finds_short_gap(self):
        words, starts = model.line_stream(self.frames([61, 60]))
        # pull the second frame one word earlier
        words = words[:starts[1] - 1] + words[starts[1]:]
        with self.assertRaises(ValueError):
            model.check_line(words)

    def test_check_line_finds_missing_fec_room(self):
        words, _ = model.line_stream(self.frames([60] * 40))
        idle = (0x0707070707070707, 0xFF)
        packed = [word for word in words if word != idle]
        with self.assertRaises(ValueError):
            model.check_line(packed)


class LocalTimeTest(unittest.TestCase):

    def test_two_steps_in_five_cycles(self):
        clock = model.LocalTime()
        counts = []
        for _ in range(20):
            clock.tick()
            counts.append(clock.count)
        self.assertEqual(counts[:5], [1, 1, 2, 2, 2])
        self.assertEqual(counts[9], 4)
        self.assertEqual(counts[19], 8)

    def test_load_keeps_phase(self):
        clock = model.LocalTime()
        clock.tick()
        clock.load(0xFFFFFFFF)
        clock.tick()
        clock.tick()
        self.assertEqual(clock.count, 0)

    def test_one_phase_explains_all_cycles(self):
        clock = model.LocalTime()
        history = []
        for _ in range(200):
            clock.tick()
            history.append(clock.count)
        cycles = [3, 17, 29, 41, 100, 102, 104, 106, 108]
        self.assertEqual({c % 5 for c in cycles}, {0, 1, 2, 3, 4})
        stamps = [(c, model.timestamp(history[c])) for c in cycles]
        self.assertEqual(len(model.fit_time(stamps)), 1)

    def test_spec_time_matches_clock(self):
        clock = model.LocalTime()
        for cycles in range(1, 60):
            clock.tick()
            self.assertEqual(clock.count, model.spec_time(cycles))

    def test_fractional_correction_fails_with_known_phase(self):
        # the failing case of the review: sampled four cycles before the output register,
        # not five, and corrected by two, so one quantum off in some phases
        good = [(c, model.spec_time(c - 10)) for c in range(40, 80, 3)]
        bad = [(c, model.spec_time(c - 10 - 4) + 2) for c in range(40, 80, 3)]
        self.assertTrue(model.check_stamps(good, 10, True))
        self.assertFalse(model.check_stamps(bad, 10, True))
        self.assertFalse(model.check_stamps(bad, 10, False))

    def test_load_keeps_phase_in_check(self):
        after_load = [(c, 0x80000000 + model.spec_time(c - 10)) for c in range(40, 80, 3)]
        self.assertTrue(model.check_stamps(after_load, 10, False))
        self.assertFalse(model.check_stamps(after_load, 10, True))

    def test_sampling_delay_that_moves_fails(self):
        # local time taken once per FIFO entry and corrected by a constant
        pattern = model.time_patterns()[0]
        stamps = [(c, model.pattern_time(pattern, c - 5 - c % 4) + 2) for c in range(40, 80, 3)]
        self.assertEqual(model.fit_time(stamps), [])

    def test_shift_alone_is_not_seen(self):
        # a whole-cycle shift is another phase of the same pattern
        pattern = model.time_patterns()[0]
        stamps = [(c, model.pattern_time(pattern, c - 4) + 2) for c in range(40, 80, 3)]
        self.assertEqual(len(model.fit_time(stamps)), 1)


class CaseTest(unittest.TestCase):

    def test_traffic_cases(self):
        writer, port = model.traffic_cases(32)
        self.assertTrue(all(v < 1 << 128 for v in writer.values()))
        lengths = {frame.length for frame in port.accepted}
        self.assertTrue(set(model.CASE_LENGTHS) <= lengths)
        self.assertEqual({frame.index for frame in port.accepted}, set(range(31)))
        self.assertTrue(all(count > 0 for count in port.drops.values()))

    def test_mpcp_cases(self):
        writer = model.mpcp_cases()
        orders = [record for record in writer.values() if record >> 120 == writer.ORDER]
        self.assertEqual(len(orders), sum(sum(s) for s in model.MPCP_SCENARIOS))

    def test_gate_limit_cases(self):
        writer = model.gate_limit_cases()
        records = writer.values()
        orders = [record for record in records if record >> 120 == writer.ORDER]
        runs = [record for record in records if record >> 120 == writer.GATE_RUN]
        writes = [record for record in records if record >> 120 == writer.WRITE_DURING]
        scenarios = model.GATE_LIMIT_SCENARIOS
        self.assertEqual(len(orders), sum(s[1] + s[2] + len(s[3]) for s in scenarios))
        self.assertEqual(len(runs), sum(s[2] for s in scenarios))
        self.assertEqual(len(writes), sum(len(s[4]) for s in scenarios))
        limits = {model.GATE_RUN_LIMIT if s[0] is None else s[0] for s in scenarios}
        self.assertTrue({0, 1, 4, 7} <= limits)


if __name__ == "__main__":
    unittest.main()
