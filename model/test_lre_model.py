# ------------------------------------------------------------------
# test_lre_model.py: unit tests of the engine reference model
# ------------------------------------------------------------------

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lre_model import (  # noqa: E402
    CLEAN, COLUMNS, CORRECTED, UNCORRECTABLE, IRQ_CRC, IRQ_POISON, IRQ_RECOVERY,
    MARKER_CHECKPOINT, MARKER_NOOP, MARKER_RECORD, OPEN, REGISTERS, Command, Engine, HostRequest,
    Media, ModelError, Table, advance, check_byte, crc32c, decode_line, decode_word, distance, drain,
    encode_line, header_line, home_data, is_older, line_value, open_engine, parse_header,
    poison_byte, power_cycle, read_request, record_crc, split_line, write_request)

LOG_BASE = 0x1000000


def same_set(line, number, num_slices=8):
    return line | number << (10 if num_slices == 8 else 11)


def log_line(seq, beat):
    return LOG_BASE + 2 * (seq % 512) + beat


def headers(engine, kind):
    return [command for command in engine.media.accepted if command.kind == kind]


# ==================================================================
# Codes
# ==================================================================

class CodeTest(unittest.TestCase):

    def test_check_values(self):
        self.assertEqual(crc32c(b"123456789"), 0xE3069283)
        self.assertEqual(crc32c(bytes(range(44))), 0x8C580FA3)
        self.assertEqual(check_byte(0x0123456789ABCDEF), 0x42)
        self.assertEqual(check_byte(0xFFFFFFFFFFFFFFFF), 0xD8)
        self.assertEqual(check_byte(0x1), 0x07)

    def test_single_and_double_errors(self):
        word = 0x0123456789ABCDEF
        check = check_byte(word)
        for bit in range(64):
            self.assertEqual(decode_word(word ^ 1 << bit, check), (word, CORRECTED))
        for bit in range(8):
            self.assertEqual(decode_word(word, check ^ 1 << bit), (word, CORRECTED))
        for first in range(0, 64, 7):
            for second in range(first + 1, 64, 5):
                damaged = word ^ 1 << first ^ 1 << second
                self.assertEqual(decode_word(damaged, check)[1], UNCORRECTABLE)
        self.assertEqual(decode_word(word, poison_byte(word))[1], UNCORRECTABLE)

    def test_record_byte_order(self):
        home = 0x3_0000_1234
        seq = 0x01020304
        data = int.from_bytes(bytes(range(100, 132)), "little")
        line, ecc = header_line(MARKER_RECORD, home, seq, data)

        # Word 0, then the number, then the data beat, least significant byte first
        word0 = home | MARKER_RECORD << 48
        stream = (list(word0.to_bytes(8, "little")) + [4, 3, 2, 1] + list(range(100, 132)))
        self.assertEqual(line >> 64 & 0xFFFFFFFF, seq)
        self.assertEqual(line >> 96 & 0xFFFFFFFF, crc32c(bytes(stream)))
        self.assertEqual(line >> 128, 0)
        self.assertEqual(line >> 34 & 0x3FFF, 0)
        self.assertEqual(decode_line(line, ecc), (line, [CLEAN] * 4))

        fields = parse_header(line)
        self.assertEqual((fields.marker, fields.home, fields.seq), (MARKER_RECORD, home, seq))
        self.assertTrue(fields.crc_matches(data))
        self.assertEqual(record_crc(MARKER_NOOP << 48, 7, 0),
                         crc32c(bytes([0] * 6 + [0x02, 0x5E, 7, 0, 0, 0] + [0] * 32)))


# ==================================================================
# Line order
# ==================================================================

class OrderTest(unittest.TestCase):

    def test_same_line_order(self):
        engine = Engine()
        open_engine(engine, pace=0x2000)
        line = 0x123
        engine.host_queue.extend([write_request(line, line_value(1)), read_request(line, 1),
                                  write_request(line, line_value(2)), read_request(line, 2),
                                  write_request(line, line_value(3))])
        drain(engine)
        engine.host_queue.append(read_request(line, 3))
        drain(engine)

        self.assertEqual([(tag, data) for tag, data, _ in engine.host_returns],
                         [(1, line_value(1)), (2, line_value(2)), (3, line_value(3))])
        self.assertEqual(home_data(engine, line), (line_value(3), [CLEAN] * 4))
        self.assertEqual(engine.stats["superseded"], 2)
        self.assertEqual(engine.table.entries(), {})

    def test_read_before_write_returns_old_data(self):
        engine = Engine()
        line = 0x456
        engine.media.store[line] = (line_value(9), encode_line(line_value(9)))
        open_engine(engine, pace=0x8000)
        engine.host_queue.extend([read_request(line, 5), write_request(line, line_value(10))])
        drain(engine)
        self.assertEqual(engine.host_returns[0][:2], (5, line_value(9)))
        self.assertEqual(home_data(engine, line)[0], line_value(10))

    def test_data_beat_goes_before_header(self):
        engine = Engine()
        open_engine(engine, pace=0)
        engine.host_queue.append(write_request(0x9, line_value(4)))
        engine.run(10)
        kinds = [command.kind for command in engine.media.accepted if command.seq == engine.tail - 1]
        self.assertEqual(kinds[-2:], ["data", "header"])

    def test_out_of_order_returns(self):
        engine = Engine(Media(return_latency=6, return_order="newest"))
        open_engine(engine, pace=0xFFFF)
        for number in range(40):
            engine.host_queue.append(write_request(0x200 + number, line_value(number + 1)))
        drain(engine)
        for number in range(40):
            self.assertEqual(home_data(engine, 0x200 + number)[0], line_value(number + 1))
        self.assertEqual(engine.crc_errors, 0)


# ==================================================================
# Conflicts
# ==================================================================

class ConflictTest(unittest.TestCase):

    def test_conflict_and_retry(self):
        engine = Engine()
        open_engine(engine, pace=0)
        first = engine.tail
        line_a = 0x25
        line_b = same_set(line_a, 1)
        line_c = same_set(line_a, 2)
        line_d = 0x26
        engine.host_queue.extend([write_request(line_a, line_value(1)),
                                  write_request(line_b, line_value(2)),
                                  write_request(line_c, line_value(3)),
                                  write_request(line_a, line_value(4)),
                                  read_request(line_b, 7),
                                  write_request(line_d, line_value(5))])
        engine.run(7)

        # Two ways hold A and B, C conflicts, and other sets pass the waiting requests
        self.assertEqual([(waiting.reason, waiting.request.line) for waiting in engine.conflict_queue],
                         [("conflict", line_c), ("blocked", line_a), ("blocked", line_b)])
        key = split_line(line_a)[0]
        self.assertEqual(engine.table.entries(),
                         {(key, 0): (0, first), (key, 1): (1, first + 1),
                          (split_line(line_d)[0], 0): (0, first + 4)})
        self.assertTrue(engine.reg_read(REGISTERS["STATUS"]) & 0x8)

        engine.run_until(lambda: not engine.conflict_queue and engine.host_returns)
        engine.reg_write(REGISTERS["PACE"], 0x8000)
        drain(engine)

        # The clear of A lets C into way 0, A meets a conflict again and
        # waits for the clear of B.
        noops = [(command.seq - first, command.home) for command in headers(engine, "noop")]
        records = [(command.seq - first, command.home) for command in headers(engine, "header")]
        self.assertEqual(noops, [(2, line_c), (3, line_a), (6, line_a)])
        self.assertEqual(records, [(0, line_a), (1, line_b), (4, line_d), (5, line_c), (7, line_a)])
        self.assertEqual([command.seq - first for command in engine.media.accepted
                          if command.kind in ("header", "noop")], list(range(8)))
        self.assertEqual(engine.host_returns[0][:2], (7, line_value(2)))
        for line, number in ((line_a, 4), (line_b, 2), (line_c, 3), (line_d, 5)):
            self.assertEqual(home_data(engine, line)[0], line_value(number))
        self.assertEqual(engine.table.entries(), {})

    def test_one_way_slices(self):
        engine = Engine(num_slices=16)
        open_engine(engine, pace=0)
        first = engine.tail
        line_a = 0x25
        line_b = same_set(line_a, 1, 16)
        self.assertEqual(split_line(line_a, 16)[0], split_line(line_b, 16)[0])
        two_way = Table()
        two_way.write(line_a, two_way.write_way(line_a), 1)
        self.assertEqual(two_way.write_way(line_b), 1)
        engine.host_queue.extend([write_request(line_a, line_value(1)),
                                  write_request(line_b, line_value(2))])
        engine.run(3)
        self.assertEqual([waiting.reason for waiting in engine.conflict_queue], ["conflict"])
        engine.reg_write(REGISTERS["PACE"], 0x8000)
        drain(engine)
        self.assertEqual([command.seq - first for command in headers(engine, "noop")], [1])
        self.assertEqual(home_data(engine, line_b)[0], line_value(2))

    def test_way_choice(self):
        table = Table()
        line_a, line_b, line_c = 0x3FF, same_set(0x3FF, 1), same_set(0x3FF, 2)
        self.assertEqual(split_line(line_a), (0x3FF, 0))
        self.assertEqual(split_line((1 << 34) - 1), (0x3FF, (1 << 24) - 1))
        self.assertEqual(split_line((1 << 34) - 1, 16), (0x7FF, (1 << 23) - 1))
        table.write(line_a, table.write_way(line_a), 10)
        table.write(line_b, table.write_way(line_b), 11)
        self.assertIsNone(table.write_way(line_c))
        self.assertEqual(table.write_way(line_b), 1)

        # A freed way 0 goes to the next line, way 1 keeps B
        self.assertFalse(table.clear(line_a, 9))
        self.assertTrue(table.clear(line_a, 10))
        self.assertEqual(table.write_way(line_c), 0)
        table.write(line_c, 0, 12)
        self.assertEqual((table.lookup(line_b), table.lookup(line_c), table.lookup(line_a)),
                         ((1, 11), (0, 12), (None, None)))
        self.assertRaises(ModelError, Engine, None, 4)

    def test_conflict_queue_full(self):
        engine = Engine()
        open_engine(engine, pace=0)
        engine.host_queue.append(write_request(0x30, line_value(1)))
        engine.run(3)
        engine.media.ready = lambda cycle: False
        for number in range(1, 7):
            engine.host_queue.append(write_request(same_set(0x30, number), line_value(number + 1)))
        engine.run(20)
        self.assertEqual(len(engine.conflict_queue), 4)
        self.assertFalse(engine.fg_req_ready())
        self.assertEqual(len(engine.host_queue), 1)

        engine.media.ready = lambda cycle: True
        engine.reg_write(REGISTERS["PACE"], 0x4000)
        drain(engine)
        for number in range(7):
            self.assertEqual(home_data(engine, same_set(0x30, number))[0], line_value(number + 1))

    def test_read_alone_in_queue_keeps_conflict_waiting(self):
        engine = Engine()
        open_engine(engine, pace=0)
        line_a = 0x51
        engine.host_queue.extend([write_request(line_a, line_value(1)),
                                  write_request(same_set(line_a, 1), line_value(2)),
                                  write_request(same_set(line_a, 2), line_value(3)),
                                  read_request(same_set(line_a, 3), 9)])
        reads_alone = 0
        for _ in range(400):
            engine.step()
            waiting = engine.conflict_queue
            self.assertEqual(bool(engine.reg_read(REGISTERS["STATUS"]) & 0x8), bool(waiting))
            if waiting and not any(entry.request.write for entry in waiting):
                reads_alone += 1
        self.assertGreater(reads_alone, 0)
        self.assertEqual(engine.host_returns[0][0], 9)

    def test_retry_waits_for_older_request_to_its_set(self):
        # Every request to a set leaves the queue in the order it entered,
        # whatever clears come in between.
        rng = random.Random(11)
        engine = Engine(Media(return_order="random", seed=11, return_latency=5))
        open_engine(engine, pace=0x1000)
        lines = [same_set(0x12, number) for number in range(5)] + [0x13, 0x14]
        for number in range(300):
            line = rng.choice(lines)
            if rng.random() < 0.3:
                engine.host_queue.append(read_request(line, number & 0xFF))
            else:
                engine.host_queue.append(write_request(line, line_value(number + 1)))
        entered = []
        left = []
        previous = []
        while not engine.idle():
            engine.step()
            current = list(engine.conflict_queue)
            entered.extend(entry for entry in current if entry not in previous)
            left.extend(entry for entry in previous if entry not in current)
            previous = current
        self.assertGreater(engine.stats["writes_conflict"], 10)
        key = split_line(0x12)[0]
        in_set = [entry for entry in entered if split_line(entry.request.line)[0] == key]
        self.assertGreater(len(in_set), 20)
        self.assertEqual([entry for entry in left if entry in in_set], in_set)


# ==================================================================
# Walk queue, log limit, checkpoint and wrap
# ==================================================================

class LimitTest(unittest.TestCase):

    def test_walk_queue_full_and_pace_zero(self):
        engine = Engine()
        open_engine(engine, log_size_code=10, pace=0)
        for number in range(513):
            engine.host_queue.append(write_request(number, line_value(number + 1)))
        engine.run(3000)
        self.assertEqual(engine.tail - engine.head, 512)
        self.assertFalse(engine.fg_req_ready())
        self.assertEqual(len(engine.host_queue), 1)

        engine.reg_write(REGISTERS["PACE"], 0x8000)
        drain(engine)
        self.assertEqual(home_data(engine, 512)[0], line_value(513))

    def test_superseding_number_for_checkpoint(self):
        engine = Engine()
        open_engine(engine, pace=0)
        first = engine.tail
        line_a = 0x61
        engine.host_queue.extend([write_request(line_a, line_value(1)),
                                  write_request(same_set(line_a, 1), line_value(2)),
                                  write_request(line_a, line_value(3)),
                                  write_request(line_a, line_value(4))])
        engine.run_until(lambda: engine.header_next == first + 4)
        engine.reg_write(REGISTERS["PACE"], 0xFFFF)
        engine.run_until(lambda: engine.head == first + 3)

        # Records 0 and 2 are skipped, and the newest number kept is 3
        self.assertEqual(engine.stats["superseded"], 2)
        self.assertEqual(engine.superseding_max, first + 3)
        drain(engine)
        self.assertEqual(home_data(engine, line_a)[0], line_value(4))

    def test_log_full_forces_checkpoint(self):
        engine = Engine()
        open_engine(engine, pace=0x8000)
        for number in range(10):
            engine.host_queue.append(write_request(number, line_value(number + 1)))
        drain(engine)
        engine.reg_write(REGISTERS["PACE"], 0)
        saved = engine.saved_head
        self.assertEqual(engine.head - saved, 10)

        for number in range(10, 600):
            engine.host_queue.append(write_request(number, line_value(number + 1)))
        engine.run_until(lambda: engine.saved_head != saved, 5000)
        self.assertEqual(engine.saved_head, saved + 10)
        engine.run(100)
        self.assertEqual(engine.tail - engine.saved_head, 512)
        self.assertEqual(engine.tail - engine.head, 512)
        self.assertEqual(len(engine.host_queue), 590 - 512)

    def test_checkpoint_and_wrap(self):
        rng = random.Random(3)
        engine = Engine(Media(return_order="random", seed=3, return_latency=4))
        open_engine(engine, pace=0x6000)
        start = engine.tail
        lines = [same_set(rng.randrange(16), rng.randrange(4)) for _ in range(24)]
        latest = {}
        expected_reads = []
        for number in range(1800):
            line = rng.choice(lines)
            if rng.random() < 0.2:
                engine.host_queue.append(read_request(line, number & 0xFF))
                expected_reads.append((number & 0xFF, latest.get(line, 0)))
            else:
                latest[line] = line_value(number + 1)
                engine.host_queue.append(write_request(line, latest[line]))
        drain(engine, 400000)

        self.assertGreater(engine.tail - start, 3 * 512)
        self.assertGreater(engine.stats["checkpoints"], 20)
        self.assertEqual(sorted((tag, data) for tag, data, _ in engine.host_returns),
                         sorted(expected_reads))
        for line, value in latest.items():
            self.assertEqual(home_data(engine, line)[0], value)
        checkpoint = parse_header(home_data(engine, LOG_BASE + 2 * 512)[0])
        self.assertEqual((checkpoint.marker, checkpoint.seq), (MARKER_CHECKPOINT, engine.saved_head))


# ==================================================================
# Recovery
# ==================================================================

def logged_engine(values, pace=0):
    media = Media(hold_writes=True)
    engine = Engine(media)
    open_engine(engine, pace=pace)
    media.settle()
    first = engine.tail
    for line, value in values:
        engine.host_queue.append(write_request(line, value))
    engine.run_until(lambda: engine.header_next == first + len(values))
    return engine, first


class RecoveryTest(unittest.TestCase):

    def test_torn_record_with_single_bit_errors_before_it(self):
        values = [(0x500 + number, line_value(number + 1)) for number in range(8)]
        engine, first = logged_engine(values)
        torn = first + 5
        power_cycle(engine, lost=lambda command: command.kind == "data" and command.seq == torn)
        engine.media.flip(log_line(first + 1, 0), data_bits=[70])
        engine.media.flip(log_line(first + 2, 1), data_bits=[3])
        engine.media.flip(log_line(first + 3, 1), ecc_bits=[12])

        open_engine(engine)
        self.assertEqual(engine.reg_read(REGISTERS["RECOVERY_END"]), torn)
        self.assertEqual(engine.reg_read(REGISTERS["ECC_CORRECTED"]), 3)
        self.assertEqual(engine.crc_errors, 0)
        self.assertEqual(engine.tail, torn + 512)
        self.assertEqual(engine.saved_head, torn + 512)
        self.assertTrue(engine.reg_read(REGISTERS["STATUS"]) & 0x10)
        self.assertTrue(engine.reg_read(REGISTERS["IRQ_STATUS"]) & IRQ_RECOVERY)
        for line, value in values[:5]:
            self.assertEqual(home_data(engine, line), (value, [CLEAN] * 4))
        for line, _ in values[5:]:
            self.assertEqual(home_data(engine, line)[0], 0)

    def test_stale_record_ends_log_after_wrap(self):
        engine = Engine()
        open_engine(engine, pace=0x3000)
        latest = {}
        for number in range(700):
            line = 0x600 + number % 50
            latest[line] = line_value(number + 1)
            engine.host_queue.append(write_request(line, latest[line]))
        engine.run_until(lambda: not engine.host_queue and not engine.host_commands, 20000)
        tail = engine.tail
        self.assertLess(engine.head, tail)

        power_cycle(engine)
        open_engine(engine)
        self.assertEqual(engine.recovery_end, tail)
        for line, value in latest.items():
            self.assertEqual(home_data(engine, line)[0], value)

    def test_lost_checkpoint_starts_at_log_head(self):
        engine, first = logged_engine([(0x700, line_value(1))])
        power_cycle(engine)
        engine.media.flip(LOG_BASE + 2 * 512, data_bits=[64, 65])
        open_engine(engine, log_head=first)
        self.assertFalse(engine.reg_read(REGISTERS["STATUS"]) & 0x10)
        self.assertEqual(engine.recovery_end, first + 1)
        self.assertEqual(home_data(engine, 0x700)[0], line_value(1))

    def test_second_power_failure_after_recovery(self):
        # Record e is torn and e + 1 is complete. After the first recovery
        # ends the log at e, e + 1 must stay stale for the second one.
        line_a, line_b = 0x40, 0x41
        engine, first = logged_engine([(line_a, line_value(1)), (line_b, line_value(2))])
        power_cycle(engine, lost=lambda command: command.kind == "data" and command.seq == first)
        open_engine(engine)
        self.assertEqual(engine.recovery_end, first)
        self.assertEqual(home_data(engine, line_b)[0], 0)
        engine.media.settle()

        engine.host_queue.append(write_request(line_b, line_value(3)))
        engine.run_until(lambda: engine.header_next == engine.saved_head + 1)
        power_cycle(engine)
        open_engine(engine)
        self.assertEqual(home_data(engine, line_b)[0], line_value(3))
        self.assertEqual(engine.recovery_end, engine.tail - 512)

    def test_random_power_failures(self):
        # Every write whose header the media port accepted must be home after recovery.
        for seed in range(12):
            rng = random.Random(seed)
            engine = Engine(Media(return_order="random", seed=seed, return_latency=3))
            open_engine(engine, pace=rng.choice([0x800, 0x4000, 0xFFFF]))
            lines = [same_set(rng.randrange(8), rng.randrange(4)) for _ in range(12)]
            for failure in range(2):
                for _ in range(rng.randrange(100, 400)):
                    value = line_value(rng.randrange(1, 1 << 16))
                    engine.host_queue.append(write_request(rng.choice(lines), value))
                engine.run(rng.randrange(50, 2500))
                latest = {}
                for command in headers(engine, "header"):
                    latest[command.home] = command.value
                power_cycle(engine)
                open_engine(engine, pace=rng.choice([0x800, 0x4000, 0xFFFF]))
                for line in lines:
                    self.assertEqual(home_data(engine, line)[0], latest.get(line, 0),
                                     "seed %d failure %d line 0x%x" % (seed, failure, line))


# ==================================================================
# Errors and poison
# ==================================================================

class ErrorTest(unittest.TestCase):

    def test_correctable_error_in_host_data(self):
        line = 0x800
        value = line_value(6)
        request = HostRequest(True, line, 0, value ^ 1 << 130, encode_line(value))
        engine = Engine()
        open_engine(engine, pace=0)
        engine.host_queue.extend([request, read_request(line, 1)])
        engine.run(30)
        self.assertEqual(engine.host_returns[0][1:], (request.data, request.ecc))

        engine.reg_write(REGISTERS["PACE"], 0x8000)
        drain(engine)
        self.assertEqual(home_data(engine, line), (value, [CLEAN] * 4))
        self.assertEqual(engine.crc_errors, 0)
        self.assertEqual(engine.ecc_corrected, 1)

    def test_correctable_error_in_host_data_at_recovery(self):
        media = Media(hold_writes=True)
        engine = Engine(media)
        open_engine(engine)
        media.settle()
        first = engine.tail
        value = line_value(7)
        engine.host_queue.extend([HostRequest(True, 0x810, 0, value ^ 1 << 7, encode_line(value)),
                                  write_request(0x811, line_value(8))])
        engine.run_until(lambda: engine.header_next == first + 2)
        power_cycle(engine)
        open_engine(engine)
        self.assertEqual(engine.recovery_end, first + 2)
        self.assertEqual(engine.crc_errors, 0)
        self.assertEqual(home_data(engine, 0x810), (value, [CLEAN] * 4))
        self.assertEqual(home_data(engine, 0x811)[0], line_value(8))

    def test_double_bit_error_on_log_poisons_line(self):
        engine = Engine()
        open_engine(engine, pace=0)
        first = engine.tail
        engine.host_queue.extend([write_request(0x900, line_value(1)), write_request(0x901, line_value(2))])
        engine.run_until(lambda: engine.header_next == first + 2)
        engine.media.flip(log_line(first, 1), data_bits=[65, 66])
        engine.reg_write(REGISTERS["PACE"], 0x8000)
        drain(engine)

        self.assertEqual(home_data(engine, 0x900)[1], [UNCORRECTABLE] * 4)
        self.assertEqual(home_data(engine, 0x901), (line_value(2), [CLEAN] * 4))
        self.assertEqual(engine.reg_read(REGISTERS["CRC_ERRORS"]), 1)
        self.assertEqual(engine.reg_read(REGISTERS["CRC_ERR_ADDR_LO"]), 0x900)
        self.assertEqual(engine.reg_read(REGISTERS["CRC_ERR_SEQ"]), first)
        self.assertEqual(engine.reg_read(REGISTERS["ECC_POISONED"]), 4)
        self.assertEqual(engine.reg_read(REGISTERS["IRQ_STATUS"]) & IRQ_CRC, IRQ_CRC)
        self.assertTrue(engine.irq)
        self.assertEqual(engine.table.entries(), {})

    def test_ecc_corrected_counts_every_walker_return(self):
        # One correctable bit in the checkpoint line, in both lines of a
        # no-op, in a replayed record and in a record read beyond the end.
        media = Media(hold_writes=True, return_latency=20)
        engine = Engine(media)
        open_engine(engine)
        media.settle()
        first = engine.tail
        line_a = 0x25
        writes = [(line_a, 1), (same_set(line_a, 1), 2), (same_set(line_a, 2), 3),
                  (0x26, 4), (0x27, 5), (0x28, 6)]
        engine.host_queue.extend(write_request(line, line_value(number)) for line, number in writes)
        engine.run_until(lambda: engine.header_next == first + 6)
        self.assertEqual([command.seq - first for command in headers(engine, "noop")][:1], [2])
        torn = first + 4
        power_cycle(engine, lost=lambda command: command.kind == "data" and command.seq == torn)

        media.flip(LOG_BASE + 2 * 512, data_bits=[130])
        media.flip(log_line(first + 2, 0), data_bits=[70])
        media.flip(log_line(first + 2, 1), data_bits=[5])
        media.flip(log_line(first, 1), ecc_bits=[3])
        media.flip(log_line(first + 5, 0), data_bits=[200])
        open_engine(engine)

        self.assertEqual(engine.recovery_end, torn)
        self.assertTrue(engine.reg_read(REGISTERS["STATUS"]) & 0x10)
        reads = [command.line for command in media.accepted if command.kind == "log_read"]
        self.assertIn(log_line(first + 5, 0), reads)
        self.assertEqual(engine.reg_read(REGISTERS["ECC_CORRECTED"]), 5)
        self.assertEqual(home_data(engine, line_a), (line_value(1), [CLEAN] * 4))

    def test_ecc_corrected_counts_both_lines_of_a_replay(self):
        engine = Engine()
        open_engine(engine, pace=0)
        first = engine.tail
        engine.host_queue.append(write_request(0x910, line_value(3)))
        engine.run_until(lambda: engine.header_next == first + 1)
        engine.media.flip(log_line(first, 0), data_bits=[1, 64 + 2])
        engine.media.flip(log_line(first, 1), ecc_bits=[31])
        engine.reg_write(REGISTERS["PACE"], 0x8000)
        drain(engine)
        self.assertEqual(engine.reg_read(REGISTERS["ECC_CORRECTED"]), 3)
        self.assertEqual(home_data(engine, 0x910), (line_value(3), [CLEAN] * 4))

    def test_double_bit_error_ends_recovery(self):
        engine, first = logged_engine([(0x920 + number, line_value(number + 1)) for number in range(4)])
        power_cycle(engine)
        engine.media.flip(log_line(first + 2, 1), data_bits=[128, 129])
        open_engine(engine)
        self.assertEqual(engine.recovery_end, first + 2)
        self.assertEqual(engine.crc_errors, 0)
        self.assertEqual(home_data(engine, 0x921)[0], line_value(2))
        self.assertEqual(home_data(engine, 0x922)[0], 0)

    def test_poison_with_one_more_bit_error(self):
        # The odd-weight poison syndrome stays uncorrectable after any
        # one further data or check bit error.
        word = 0x0123456789ABCDEF
        poison = poison_byte(word)
        escapes = [bit for bit in range(64)
                   if decode_word(word ^ 1 << bit, poison)[1] != UNCORRECTABLE]
        self.assertEqual(escapes, [])
        for bit in range(8):
            self.assertEqual(decode_word(word, poison ^ 1 << bit)[1], UNCORRECTABLE)

    def test_poisoned_host_word_stays_poisoned(self):
        engine = Engine()
        open_engine(engine, pace=0x8000)
        value = line_value(5)
        ecc = encode_line(value) ^ 0xFF << 16
        engine.host_queue.append(HostRequest(True, 0x77, 0, value, ecc))
        drain(engine)
        self.assertEqual(home_data(engine, 0x77), (value, [CLEAN, CLEAN, UNCORRECTABLE, CLEAN]))
        self.assertEqual(engine.crc_errors, 0)
        self.assertEqual(engine.ecc_poisoned, 1)
        self.assertTrue(engine.irq_status & IRQ_POISON)


# ==================================================================
# Registers
# ==================================================================

class RegisterTest(unittest.TestCase):

    def test_register_map(self):
        engine = Engine()
        self.assertEqual(engine.reg_read(REGISTERS["ID"]), 0x4C524501)
        self.assertEqual(engine.reg_read(REGISTERS["LOG_SIZE"]), 9)
        for code in (25, 8, 21, 0):
            engine.reg_write(REGISTERS["LOG_SIZE"], 12)
            engine.reg_write(REGISTERS["LOG_SIZE"], code)
            self.assertEqual(engine.reg_read(REGISTERS["LOG_SIZE"]), 9)
        engine.reg_write(REGISTERS["LOG_SIZE"], 0x20 | 20)
        self.assertEqual(engine.reg_read(REGISTERS["LOG_SIZE"]), 20)
        engine.reg_write(REGISTERS["LOG_SIZE"], 12)
        engine.reg_write(REGISTERS["LOG_BASE_HI"], 0xFFFFFFFF)
        self.assertEqual(engine.reg_read(REGISTERS["LOG_BASE_HI"]), 3)
        engine.reg_write(REGISTERS["CTRL"], 1)
        engine.run_until(lambda: engine.reg_read(REGISTERS["STATUS"]) & 1)
        self.assertEqual(engine.tail, 4096)

        engine.reg_write(REGISTERS["LOG_SIZE"], 9)
        engine.reg_write(REGISTERS["LOG_HEAD"], 5)
        self.assertEqual((engine.log_size, engine.log_head), (4096, 0))
        self.assertEqual(engine.reg_read(REGISTERS["STATUS"]), 0x5)
        self.assertEqual(engine.reg_read(REGISTERS["CTRL"]), 0)
        self.assertEqual(engine.reg_read(0x100), 0)

        self.assertFalse(engine.irq)
        engine.reg_write(REGISTERS["IRQ_ENABLE"], 0xFF)
        self.assertEqual(engine.reg_read(REGISTERS["IRQ_ENABLE"]), 7)
        self.assertTrue(engine.irq)
        engine.reg_write(REGISTERS["IRQ_STATUS"], IRQ_RECOVERY)
        self.assertFalse(engine.irq)
        engine.ecc_corrected = 5
        engine.reg_write(REGISTERS["ECC_CORRECTED"], 1)
        self.assertEqual(engine.reg_read(REGISTERS["ECC_CORRECTED"]), 0)


    def test_register_port_responses(self):
        engine = Engine()
        self.assertEqual(engine.ahb_transfer(REGISTERS["ID"]), ("OKAY", 0x4C524501))
        self.assertEqual(engine.ahb_transfer(REGISTERS["ID"], size=1), ("ERROR", 0))
        self.assertEqual(engine.ahb_transfer(REGISTERS["PACE"], True, 0x1234), ("OKAY", 0))

        # Fabric reset holds the port, the core keeps its registers
        engine.fabric_in_reset = True
        self.assertEqual(engine.ahb_transfer(REGISTERS["PACE"], True, 0x5678), (None, 0))
        engine.fabric_in_reset = False
        self.assertEqual(engine.ahb_transfer(REGISTERS["PACE"]), ("OKAY", 0x1234))

        engine.core_in_reset = True
        self.assertEqual(engine.ahb_transfer(REGISTERS["PACE"], True, 1), ("ERROR", 0))
        self.assertEqual(engine.ahb_transfer(REGISTERS["PACE"]), ("ERROR", 0))
        engine.core_in_reset = False
        self.assertEqual(engine.ahb_transfer(REGISTERS["PACE"]), ("OKAY", 0x1234))
        self.assertEqual(engine.ahb_transfer(0x100, True, 5), ("OKAY", 0))
        self.assertEqual(engine.ahb_transfer(0x100), ("OKAY", 0))


# ==================================================================
# Sequence number wrap
# ==================================================================

def wrapped_engine(tail, media=None, log_size_code=9, pace=0):
    # A walk over an empty log ends at LOG_HEAD, so the tail opens LOG_SIZE past it.
    engine = Engine(media)
    log_head = tail - (1 << log_size_code) & 0xFFFFFFFF
    open_engine(engine, log_size_code=log_size_code, log_head=log_head, pace=pace)
    return engine


def log_writes(engine, writes, limit=20000):
    engine.host_queue.extend(write_request(line, value) for line, value in writes)
    engine.run_until(lambda: not engine.host_queue and engine.header_next == engine.tail, limit)


def registers(engine, *names):
    return tuple(engine.reg_read(REGISTERS[name]) for name in names)


class WrapTest(unittest.TestCase):

    def test_compare_and_difference(self):
        self.assertEqual(distance(0xFFFFFFF0, 0x00000005), 0x15)
        self.assertEqual(distance(0x00000005, 0xFFFFFFF0), 0xFFFFFFEB)
        self.assertTrue(is_older(0xFFFFFFF0, 0x00000005))
        self.assertFalse(is_older(0x00000005, 0xFFFFFFF0))
        self.assertTrue(is_older(0xFFFFFFFF, 0x00000000))
        self.assertFalse(is_older(0x00000000, 0x00000000))

        # Half the number space apart, neither number is older
        self.assertTrue(is_older(0xFFFFFFF0, 0x7FFFFFEF))
        self.assertFalse(is_older(0xFFFFFFF0, 0x7FFFFFF0))
        self.assertFalse(is_older(0x7FFFFFF0, 0xFFFFFFF0))

        self.assertEqual(advance(0xFFFFFFFF), 0x00000000)
        self.assertEqual(advance(0xFFFFFF80, 512), 0x00000180)
        self.assertEqual(advance(0xFFFFFE00, 512), 0x00000000)

    def test_record_superseded_across_wrap(self):
        engine = wrapped_engine(0xFFFFFFF0)
        line_a = 0x700
        fillers = [(0x701 + number, line_value(number + 10)) for number in range(20)]
        log_writes(engine, [(line_a, line_value(1))] + fillers + [(line_a, line_value(2))])
        engine.host_queue.append(read_request(line_a, 1))
        engine.run_until(lambda: engine.host_returns, 200)

        # Record 0xFFFFFFF0 is in slot 496 and record 5 in slot 5
        self.assertEqual(engine.table.lookup(line_a), (0, 0x00000005))
        self.assertEqual([(command.seq, command.line) for command in headers(engine, "header")
                          if command.home == line_a],
                         [(0xFFFFFFF0, LOG_BASE + 0x3E0), (0x00000005, LOG_BASE + 0xA)])
        self.assertEqual(engine.host_returns[0][:2], (1, line_value(2)))
        self.assertEqual(registers(engine, "HEAD", "TAIL"), (0xFFFFFFF0, 0x00000006))

        engine.reg_write(REGISTERS["PACE"], 0x8000)
        engine.run_until(lambda: engine.head != 0xFFFFFFF0, 200)
        self.assertEqual(engine.superseding_max, 0x00000005)
        drain(engine, 5000)
        self.assertEqual(engine.stats["superseded"], 1)
        self.assertEqual(home_data(engine, line_a)[0], line_value(2))
        self.assertEqual(engine.table.entries(), {})
        self.assertEqual(registers(engine, "HEAD", "TAIL"), (0x00000006, 0x00000006))
        self.assertTrue(engine.reg_read(REGISTERS["STATUS"]) & 0x4)

    def test_highest_superseding_across_wrap(self):
        # A is superseded below the wrap, B above it and C below it again,
        # so the kept number must stay at B's.
        engine = wrapped_engine(0xFFFFFFF0)
        line_a, line_b, line_c = 0x710, 0x711, 0x712
        fillers = [(0x720 + number, line_value(number + 20)) for number in range(14)]
        writes = ([(line_a, line_value(1)), (line_b, line_value(2)), (line_c, line_value(3))]
                  + fillers[:9] + [(line_a, line_value(4)), (line_c, line_value(5))]
                  + fillers[9:] + [(line_b, line_value(6))])
        log_writes(engine, writes)
        self.assertEqual(engine.tail, 0x00000004)
        self.assertEqual(engine.table.lookup(line_a)[1], 0xFFFFFFFC)
        self.assertEqual(engine.table.lookup(line_c)[1], 0xFFFFFFFD)
        self.assertEqual(engine.table.lookup(line_b)[1], 0x00000003)

        engine.reg_write(REGISTERS["PACE"], 0x4000)
        kept = []
        for head in (0xFFFFFFF1, 0xFFFFFFF2, 0xFFFFFFF3):
            engine.run_until(lambda: engine.head == head, 200)
            kept.append(engine.superseding_max)
        self.assertEqual(kept, [0xFFFFFFFC, 0x00000003, 0x00000003])
        drain(engine, 5000)
        self.assertEqual(engine.stats["superseded"], 3)
        for line, number in ((line_a, 4), (line_b, 6), (line_c, 5)):
            self.assertEqual(home_data(engine, line)[0], line_value(number))

    def test_superseding_number_just_below_zero_tail(self):
        engine = wrapped_engine(0xFFFFFFFE)
        line = 0x730
        log_writes(engine, [(line, line_value(1)), (line, line_value(2))])
        self.assertEqual(registers(engine, "TAIL"), (0x00000000,))
        engine.reg_write(REGISTERS["PACE"], 0x8000)
        engine.run_until(lambda: engine.head == 0xFFFFFFFF, 200)
        self.assertEqual(engine.superseding_max, 0xFFFFFFFF)
        drain(engine, 5000)
        self.assertEqual(home_data(engine, line)[0], line_value(2))
        self.assertEqual(registers(engine, "HEAD", "TAIL"), (0x00000000, 0x00000000))

    def test_back_to_back_writes_across_zero(self):
        engine = wrapped_engine(0xFFFFFFFE)
        line = 0x740
        log_writes(engine, [(line, line_value(number)) for number in (1, 2, 3)])
        engine.host_queue.append(read_request(line, 4))
        engine.run_until(lambda: engine.host_returns, 200)

        # The newest write holds the entry, so the read goes to record 0's data line
        self.assertEqual(engine.table.lookup(line), (0, 0x00000000))
        reads = [command.line for command in engine.media.accepted
                 if command.kind == "read" and command.tag == 4]
        self.assertEqual(reads, [LOG_BASE + 1])
        self.assertEqual(engine.host_returns[0][:2], (4, line_value(3)))

        engine.reg_write(REGISTERS["PACE"], 0x8000)
        drain(engine, 5000)
        self.assertEqual(engine.superseding_max, 0x00000000)
        self.assertEqual(engine.stats["superseded"], 2)
        self.assertEqual(engine.stats["replayed"], 1)
        self.assertEqual(home_data(engine, line)[0], line_value(3))
        self.assertEqual(engine.table.entries(), {})

    def test_checkpoint_waits_for_header_across_wrap(self):
        # 64 records below the wrap are superseded by writes on both sides of
        # it whose headers the media has not yet accepted.
        engine = wrapped_engine(0xFFFFFF80)
        lines = [0xA00 + number for number in range(64)]
        log_writes(engine, [(line, line_value(number + 1)) for number, line in enumerate(lines)])
        self.assertEqual(engine.header_next, 0xFFFFFFC0)
        engine.media.ready = lambda cycle: False
        newer = [(line, line_value(number + 100)) for number, line in enumerate(lines)]
        fillers = [(0xA80 + number, line_value(number + 200)) for number in range(32)]
        engine.host_queue.extend(write_request(line, value)
                                 for line, value in newer[:32] + fillers + newer[32:])
        engine.run_until(lambda: not engine.host_queue, 500)
        self.assertEqual(engine.tail, 0x00000020)

        engine.reg_write(REGISTERS["PACE"], 0xFFFF)
        engine.run_until(lambda: engine.head == 0xFFFFFFC0, 500)
        engine.run(5)
        self.assertEqual(engine.stats["superseded"], 64)
        self.assertEqual(engine.checkpoint, (0xFFFFFFC0, 0x0000001F))
        self.assertFalse(engine.checkpoint_issued)

        engine.media.ready = lambda cycle: True
        drain(engine, 20000)
        accepted = [(command.kind, command.seq) for command in engine.media.accepted]
        self.assertLess(accepted.index(("header", 0x0000001F)),
                        accepted.index(("checkpoint", 0xFFFFFFC0)))

        # The next checkpoint is due at once, since the head has moved on meanwhile
        self.assertEqual([seq for kind, seq in accepted if kind == "checkpoint"],
                         [0xFFFFFF80, 0xFFFFFFC0, 0x0000001F])
        self.assertEqual(registers(engine, "SAVED_HEAD", "HEAD"), (0x0000001F, 0x00000020))
        for line, value in newer + fillers:
            self.assertEqual(home_data(engine, line)[0], value)

    def test_stale_superseding_number_does_not_hold_checkpoint(self):
        # The kept number is set as if a record had been superseded 2^31
        # numbers before the tail with none since, which the modular compare
        # alone reads as not yet accepted.
        for tail, kept in ((0xFFFFFFF0, 0x7FFFFFF0), (0x90000000, 0x10000000)):
            with self.subTest(tail=tail):
                engine = wrapped_engine(tail)
                engine.superseding_max = kept
                line = 0x780
                writes = [(line, line_value(1)), (line, line_value(2))]
                writes += [(0x781 + number, line_value(number + 3)) for number in range(62)]
                log_writes(engine, writes)
                engine.reg_write(REGISTERS["PACE"], 0x8000)
                drain(engine, 20000)
                head = tail + 64 & 0xFFFFFFFF
                self.assertEqual(engine.stats["superseded"], 1)
                self.assertEqual(registers(engine, "SAVED_HEAD", "HEAD", "TAIL"), (head, head, head))
                checkpoint = parse_header(home_data(engine, LOG_BASE + 2 * 512)[0])
                self.assertEqual((checkpoint.marker, checkpoint.seq), (MARKER_CHECKPOINT, head))

    def test_log_window_across_wrap(self):
        # Saved head below the wrap, saved head + LOG_SIZE above it
        engine = wrapped_engine(0xFFFFFF00, pace=0x8000)
        log_writes(engine, [(number, line_value(number + 1)) for number in range(10)])
        drain(engine, 5000)
        engine.reg_write(REGISTERS["PACE"], 0)
        self.assertEqual(registers(engine, "SAVED_HEAD", "HEAD"), (0xFFFFFF00, 0xFFFFFF0A))

        for number in range(10, 600):
            engine.host_queue.append(write_request(number, line_value(number + 1)))
        engine.run_until(lambda: engine.checkpoint is not None, 5000)
        self.assertEqual(engine.tail, 0x00000100)
        self.assertEqual(engine.checkpoint, (0xFFFFFF0A, None))
        engine.run_until(lambda: engine.saved_head != 0xFFFFFF00, 5000)
        self.assertEqual(engine.saved_head, 0xFFFFFF0A)
        engine.run(100)
        self.assertEqual(registers(engine, "SAVED_HEAD", "HEAD", "TAIL"),
                         (0xFFFFFF0A, 0xFFFFFF0A, 0x0000010A))
        self.assertFalse(engine.fg_req_ready())
        self.assertEqual(len(engine.host_queue), 590 - 512)

        # The model's own check of a log write takes the same window
        engine._check_log_write(Command(True, 0, "header", seq=0x00000109))
        self.assertRaises(ModelError, engine._check_log_write,
                          Command(True, 0, "header", seq=0x0000010A))

    def test_walk_queue_limit_across_wrap(self):
        engine = wrapped_engine(0xFFFFFF00, log_size_code=10)
        for number in range(513):
            engine.host_queue.append(write_request(number, line_value(number + 1)))
        engine.run(3000)
        self.assertEqual(registers(engine, "HEAD", "TAIL"), (0xFFFFFF00, 0x00000100))
        self.assertFalse(engine.fg_req_ready())
        self.assertEqual(len(engine.host_queue), 1)

        engine.reg_write(REGISTERS["PACE"], 0x8000)
        drain(engine, 20000)
        self.assertEqual(home_data(engine, 512)[0], line_value(513))
        self.assertEqual(registers(engine, "HEAD", "TAIL"), (0x00000101, 0x00000101))

    def test_recovery_from_saved_head_below_wrap(self):
        media = Media(hold_writes=True)
        engine = wrapped_engine(0xFFFFFFF8, media)
        media.settle()
        values = [(0xB00 + number, line_value(number + 1)) for number in range(16)]
        log_writes(engine, values)
        power_cycle(engine, lost=lambda command: command.kind == "data" and command.seq == 5)

        open_engine(engine)
        self.assertTrue(engine.reg_read(REGISTERS["STATUS"]) & 0x10)
        self.assertEqual(registers(engine, "RECOVERY_END", "HEAD", "TAIL", "SAVED_HEAD"),
                         (0x00000005, 0x00000205, 0x00000205, 0x00000205))
        self.assertEqual(engine.stats["recovered"], 13)
        for line, value in values[:13]:
            self.assertEqual(home_data(engine, line), (value, [CLEAN] * 4))
        for line, _ in values[13:]:
            self.assertEqual(home_data(engine, line)[0], 0)

    def test_line_buffer_window_across_wrap(self):
        engine = wrapped_engine(0xFFFFFF80, Media(return_latency=300))
        values = [(0xD00 + number, line_value(number + 1)) for number in range(300)]
        log_writes(engine, values)
        engine.reg_write(REGISTERS["PACE"], 0xFFFF)
        ahead = 0
        for _ in range(20000):
            if engine.idle():
                break
            engine.step()
            ahead = max(ahead, engine.taken - engine.head & 0xFFFFFFFF)
        self.assertTrue(engine.idle())
        self.assertEqual(ahead, 128)
        self.assertEqual(engine.crc_errors, 0)
        for line, value in values:
            self.assertEqual(home_data(engine, line), (value, [CLEAN] * 4))

    def test_recovery_window_across_wrap(self):
        engine = wrapped_engine(0xFFFFFF80, Media(return_latency=300))
        values = [(0xD00 + number, line_value(number + 1)) for number in range(300)]
        log_writes(engine, values)
        power_cycle(engine)
        engine.reg_write(REGISTERS["LOG_BASE_LO"], LOG_BASE)
        engine.reg_write(REGISTERS["CTRL"], 1)
        ahead = 0
        while engine.state != OPEN and engine.cycle < 40000:
            engine.step()
            recovery = engine.recovery
            if recovery and recovery["next_read"] is not None:
                ahead = max(ahead, recovery["next_read"] - recovery["expected"] & 0xFFFFFFFF)
        self.assertEqual(engine.state, OPEN)
        self.assertEqual(ahead, 128)
        self.assertEqual(registers(engine, "RECOVERY_END", "TAIL"), (0x000000AC, 0x000002AC))
        for line, value in values:
            self.assertEqual(home_data(engine, line)[0], value)

    def test_recovery_end_and_new_tail_across_wrap(self):
        cases = [(9, 0xFFFFFF80, 0x00000180), (9, 0xFFFFFE00, 0x00000000),
                 (20, 0xFFF80000, 0x00080000), (20, 0xFFFFFFFF, 0x000FFFFF)]
        for code, end, tail in cases:
            with self.subTest(code=code, end=end):
                engine = Engine()
                open_engine(engine, log_size_code=code, log_head=end)
                self.assertEqual(registers(engine, "RECOVERY_END", "HEAD", "TAIL", "SAVED_HEAD"),
                                 (end, tail, tail, tail))
                checkpoint_line = LOG_BASE + 2 * (1 << code)
                checkpoint = parse_header(home_data(engine, checkpoint_line)[0])
                self.assertEqual((checkpoint.marker, checkpoint.seq), (MARKER_CHECKPOINT, tail))
                self.assertTrue(checkpoint.crc_matches(0))

                log_writes(engine, [(0xC00, line_value(1))])
                header = headers(engine, "header")[0]
                self.assertEqual((header.seq, header.line), (tail, LOG_BASE + 2 * (end % (1 << code))))

    def test_renumbering_across_wrap_keeps_discarded_record_stale(self):
        # Record e = 0xFFFFFF80 is torn and e + 1 is complete. The new tail
        # e + 512 lies above the wrap, and e + 1 must stay stale.
        media = Media(hold_writes=True)
        engine = wrapped_engine(0xFFFFFF80, media)
        media.settle()
        line_a, line_b = 0x40, 0x41
        log_writes(engine, [(line_a, line_value(1)), (line_b, line_value(2))])
        power_cycle(engine, lost=lambda command: command.kind == "data" and command.seq == 0xFFFFFF80)
        open_engine(engine)
        self.assertEqual(registers(engine, "RECOVERY_END", "TAIL", "SAVED_HEAD"),
                         (0xFFFFFF80, 0x00000180, 0x00000180))
        self.assertEqual(home_data(engine, line_b)[0], 0)
        media.settle()

        log_writes(engine, [(line_b, line_value(3))])
        self.assertEqual(headers(engine, "header")[-1].line, LOG_BASE + 0x300)
        power_cycle(engine)
        open_engine(engine)
        self.assertEqual(home_data(engine, line_b)[0], line_value(3))
        self.assertEqual(registers(engine, "RECOVERY_END", "TAIL"), (0x00000181, 0x00000381))

    def test_stale_record_ends_log_after_number_wrap(self):
        engine = wrapped_engine(0xFFFFFE80, pace=0x3000)
        latest = {}
        for number in range(700):
            line = 0x600 + number % 50
            latest[line] = line_value(number + 1)
            engine.host_queue.append(write_request(line, latest[line]))
        engine.run_until(lambda: not engine.host_queue and not engine.host_commands, 20000)
        self.assertEqual(engine.tail, 0x0000013C)
        self.assertTrue(0 < engine.tail - engine.head & 0xFFFFFFFF < 512)

        # Slot 0x13C still holds record 0xFFFFFF3C from the lap before
        power_cycle(engine)
        open_engine(engine)
        self.assertEqual(registers(engine, "RECOVERY_END", "TAIL"), (0x0000013C, 0x0000033C))
        for line, value in latest.items():
            self.assertEqual(home_data(engine, line)[0], value)

    def test_crc_error_sequence_across_wrap(self):
        engine = wrapped_engine(0xFFFFFFFF)
        log_writes(engine, [(0x900, line_value(1)), (0x901, line_value(2))])
        engine.media.flip(log_line(0xFFFFFFFF, 1), data_bits=[65, 66])
        engine.media.flip(log_line(0x00000000, 1), data_bits=[1, 2])
        engine.reg_write(REGISTERS["PACE"], 0x8000)
        engine.run_until(lambda: engine.crc_errors == 1, 500)
        self.assertEqual(registers(engine, "CRC_ERR_SEQ", "CRC_ERR_ADDR_LO"), (0xFFFFFFFF, 0x900))
        drain(engine, 5000)
        self.assertEqual(registers(engine, "CRC_ERRORS", "CRC_ERR_SEQ", "CRC_ERR_ADDR_LO"),
                         (2, 0x00000000, 0x901))
        self.assertEqual(home_data(engine, 0x901)[1], [UNCORRECTABLE] * 4)


if __name__ == "__main__":
    unittest.main()
