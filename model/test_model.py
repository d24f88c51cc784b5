import filecmp
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from hdp_model import (  # noqa: E402
    Beat, Block, CHUNK_DATA, EMPTY, HIT, LONG, MISS, OPAQUE, REG_FLOW_CLEAR, REG_LOAD_CMD, REG_LOAD_HASH, REG_LOAD_INFO,
    Request, START, STALL_COUNTERS, TAG_HIT, arbitration_rounds, beats_from_bytes, crc32c, pack_record, unpack_record,
)
from gen_cases import forged_name  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def lookup(bank, macros):
    return Request("lookup", bank, frozenset(macros))


def fetch(bank):
    return Request("fetch", bank, frozenset())


def run(data_by_segment, slots=2, names=(), events=None):
    block = Block(slots)
    for row, name in enumerate(names):
        block.load_name(name, row, 0x100 + row)
    beats = []
    for flow, data in data_by_segment:
        beats += beats_from_bytes(flow, data)
    block.run(beats, events)
    return block


def statuses(block):
    return [unpack_record(record)["status"] for record in block.records]


# HASH AND RECORDS

def test_crc32c():
    assert crc32c(b"123456789") == 0xE3069283
    assert crc32c(b"dnt") == 0x1ADE0833
    assert crc32c(b"host") == 0x959CFD20


def test_record_fields():
    block = run([(5, b"GET / HTTP/1.1\r\nX: 1\r\nHost: a\r\n\r\n")], names=[b"host"])
    assert block.records == [pack_record(5, 0, MISS, 0, 0), pack_record(5, 1, HIT, 0x100, 3)]


def test_empty_long_and_malformed():
    block = run([(1, b"GET / HTTP/1.1\r\nbad line\r\n: v\r\n" + b"n" * 33 + b": v\r\n\r\n")])
    assert statuses(block) == [EMPTY, LONG]
    assert [unpack_record(record)["line"] for record in block.records] == [1, 2]
    assert block.counters["MALFORMED_LINES"] == 1


# ARBITRATION

def test_arbitration_rounds():
    assert arbitration_rounds([]) == 1
    assert arbitration_rounds([lookup(5, {1}), lookup(6, {2})]) == 1
    assert arbitration_rounds([lookup(5, {1}), lookup(5, {1})]) == 2
    assert arbitration_rounds([lookup(5, {1}), lookup(1, {1})]) == 2
    assert arbitration_rounds([lookup(5, {1, 2}), lookup(2, {2})]) == 2
    assert arbitration_rounds([fetch(0), fetch(2), lookup(4, {0}), lookup(0, {0})]) == 2
    assert arbitration_rounds([fetch(2), lookup(2, {2})]) == 2
    assert arbitration_rounds([lookup(3, {3}), lookup(3, {3}), lookup(3, {3})]) == 3


def test_conflict_stall_counted():
    first = next(bytes([a, b]) for a in range(97, 123) for b in range(97, 123) if crc32c(bytes([a, b])) & 7 == 5)
    second = next(bytes([a, b]) for a in range(97, 123) for b in range(97, 123)
                  if crc32c(bytes([a, b])) & 7 == 5 and bytes([a, b]) != first)
    block = run([(1, b"GET / HTTP/1.1\r\n" + first + b": 1\r\n" + second + b": 2\r\n\r\n")])
    assert block.counters["CONFLICT_STALLS"] == 1


# PASSES AND WAITS

def test_passes_per_slots():
    beat = b"GET / HTTP/1.1\r\na:1\nb:2\nc:3\nd:4\n"
    for slots, passes in ((1, 4), (2, 2), (3, 2)):
        block = run([(1, beat + b"\n")], slots=slots)
        assert block.counters["PASS_STALLS"] == passes - 1, slots


def test_count_wait_in_header_end_beat():
    block = run([(1, b"GET / HTTP/1.1\r\nContent-L" + b"ength: 5\r\n\r\nhell" + b"oGET /b HTTP/1.1\r\nA: 1\r\n\r\n")])
    assert block.counters["WAIT_STALLS"] == 3
    assert block.counters["PASS_STALLS"] == 1
    assert [unpack_record(record)["line"] for record in block.records] == [0, 0]


def test_alternating_segments_never_wait():
    segments = [(1, b"GET / HTTP/1.1\r\n"), (2, b"GET / HTTP/1.1\r\n"), (1, b"Host: a\r\n"), (2, b"X: 1\r\n"),
                (1, b"Z: 3\r\n\r\n"), (2, b"Y: 2\r\n\r\n")]
    block = run(segments, slots=1)
    assert sum(block.counters[name] for name in STALL_COUNTERS) == 0
    assert [block.emit_time[(beat, 0)] for beat in range(6)] == list(range(1, 7))
    lines = [(unpack_record(record)["flow"], unpack_record(record)["line"]) for record in block.records]
    assert lines == [(1, 0), (2, 0), (1, 1), (2, 1)]


def test_framing_wait_after_segment_end():
    head = (1, b"GET / HTTP/1.1\r\nContent-Length: 3\r\n\r\n")
    tail = (1, b"abcGET /b HTTP/1.1\r\n")
    others = [(flow, b"GET / HTTP/1.1\r\n") for flow in (2, 3, 4)]
    for between, waits in ((1, 2), (2, 1), (3, 0)):
        block = run([head] + others[:between] + [tail], slots=1)
        assert block.counters["WAIT_STALLS"] == waits, between
    beats = beats_from_bytes(*head) + beats_from_bytes(*others[0]) + beats_from_bytes(1, b"")
    beats += beats_from_bytes(*tail)
    block = Block(1)
    block.run(beats)
    assert block.counters["WAIT_STALLS"] == 1


def test_live_continuation_never_waits():
    block = run([(1, b"GET / HTTP/1.1\r\n"), (1, b"Host: a\r\n\r\n")])
    assert block.counters["WAIT_STALLS"] == 0


# FORWARDED STATE

SPACER = b"GET / HTTP/1.1\n\n"
LATE_TEXT = b"POST /f HTTP/1.1\r\nHost: a\r\nContent-Length: 5\r\n\r\nhelloGET /n HTTP/1.1\r\nHost: n\r\n\r\n"


def spacers(count, first_flow=2):
    return [(first_flow + index, SPACER) for index in range(count)]


def test_segment_end_inside_framing_name():
    cut = LATE_TEXT.find(b"ngth")
    for between in range(7):
        block = run([(1, LATE_TEXT[:cut])] + spacers(between) + [(1, LATE_TEXT[cut:])], slots=1,
                    names=[b"host", b"content-length"])
        fields = [unpack_record(record) for record in block.records]
        assert [(item["flow"], item["line"], item["status"]) for item in fields] == \
            [(1, 0, HIT), (1, 1, TAG_HIT), (1, 0, HIT)], between
        assert block.counters["OPAQUE_EVENTS"] == 0 and len(block.values) == 3, between
        assert block.live[1].phase == START


def test_empty_beat_after_framing_point_at_segment_end():
    head = beats_from_bytes(1, b"POST /c HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n")
    beats = head + beats_from_bytes(*spacers(1, 5)[0]) + beats_from_bytes(1, b"5\r\n")
    empty = len(beats)
    beats += [Beat(1, True, 0, 0, bytes(16))] + beats_from_bytes(*spacers(1)[0])
    resumed = len(beats)
    beats += beats_from_bytes(1, b"hello\r\n0\r\n\r\nGET /n HTTP/1.1\r\nHost: n\r\n\r\n")
    block = Block(1)
    block.run(beats)
    assert [(unpack_record(record)["flow"], unpack_record(record)["line"]) for record in block.records] == \
        [(1, 0), (1, 0)]
    assert block.counters["OPAQUE_EVENTS"] == 0
    # the empty beat carries the open decision and never waits, the next beat with lanes waits for it
    assert block.emit_time[(empty, 0)] == block.emit_time[(empty - 1, 0)] + 1
    assert block.emit_time[(resumed, 0)] == block.emit_time[(empty - 1, 0)] + 4


def test_segment_start_held_in_s0():
    cut = LATE_TEXT.find(b"ngth")
    busy = (7, b"GET / HTTP/1.1\na:1\nb:2\nc:3\nd:4\na:1\nb:2\nc:3\nd:4\n\n")
    block = run([(1, LATE_TEXT[:cut]), busy, (1, LATE_TEXT[cut:])], slots=1, names=[b"content-length"])
    assert block.counters["PASS_STALLS"] == 7
    fields = [unpack_record(record) for record in block.records if unpack_record(record)["flow"] == 1]
    assert [(item["line"], item["status"]) for item in fields] == [(0, MISS), (1, TAG_HIT), (0, MISS)]


def test_framing_wait_counts_clock_cycles_through_conflicts():
    pool = [bytes([a, b]) for a in range(97, 123) for b in range(97, 123)]
    first, second = [name for name in pool if crc32c(name) & 7 == 5][:2]
    clash = (9, b"GET / HTTP/1.1\n" + first + b":1\n" + second + b":2\n\n")
    head = (1, b"POST /c HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n")
    beats = []
    for flow, data in ([head] + spacers(4, 5) + [clash] + spacers(1, 10) + [(1, b"3\r\n")]):
        beats += beats_from_bytes(flow, data)
    size_beat = len(beats) - 1
    beats += beats_from_bytes(1, b"abc\r\n")
    block = Block(2)
    block.run(beats)
    assert block.counters["CONFLICT_STALLS"] == 1
    # the conflict cycle falls inside the wait; the decision is still ready 4 cycles after the framing pass
    # left S1, and the conflict cycle is not counted as a wait
    assert block.emit_time[(size_beat + 1, 0)] == block.emit_time[(size_beat, 0)] + 4
    assert block.counters["WAIT_STALLS"] == 2


CHUNKED_HEAD = b"POST /c HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n"
SIZE_AT_END = b"x" * 11 + b"\r\nb\r\n"


def test_framing_wait_holds_other_flows():
    segments = [(1, CHUNKED_HEAD + b"b\r\n"), (2, b"GET /b HTTP/1.1\n")]
    for _ in range(4):
        segments += [(1, SIZE_AT_END), (2, b"X: 1\r\n")]
    block = run(segments, slots=1)
    a_beats = [5, 7, 9, 11]
    # every A beat waits 2 cycles after the B beat between, and the next B beat waits behind it
    for beat in a_beats:
        assert block.emit_time[(beat, 0)] == block.emit_time[(beat - 2, 0)] + 4
        assert block.emit_time[(beat + 1, 0)] == block.emit_time[(beat, 0)] + 1
    assert block.counters["WAIT_STALLS"] == 3 + 2 * 4


def test_framing_point_on_every_last_byte():
    beats = beats_from_bytes(1, CHUNKED_HEAD + b"b\r\n" + SIZE_AT_END * 8, sizes=[16, 16, 16, 3] + [16] * 8)
    block = Block(1)
    block.run(beats)
    assert block.counters["OPAQUE_EVENTS"] == 0 and block.live[1].phase == CHUNK_DATA
    assert block.counters["PASS_STALLS"] == 0
    # 3 cycles of each 4 are waits: one beat in 4 cycles
    assert block.counters["WAIT_STALLS"] == 3 * 9


def test_clear_kept_when_its_segment_is_cut():
    response = b"HTTP/1.1 200 OK\r\n\r\nopaque"
    beats = beats_from_bytes(3, response)
    clear_at = len(beats)
    beats += beats_from_bytes(3, b"GET /a HTTP/1.1\r\nHost: torn\r\nAcc", tlast=False)
    beats += beats_from_bytes(4, b"GET / HTTP/1.1\r\n\r\n")
    beats += beats_from_bytes(3, b"GET /b HTTP/1.1\r\nHost: after\r\n\r\n")
    block = Block(1)
    block.run(beats, {clear_at: [(REG_FLOW_CLEAR, 3)]})
    assert block.counters["PROTOCOL_ERRORS"] == 1
    assert [(unpack_record(record)["flow"], unpack_record(record)["line"]) for record in block.records] == \
        [(3, 0), (3, 0)]
    assert not block.clear_marks


# FRAMING

def test_split_transfer_encoding_is_kept():
    block = run([(5, b"POST / HTTP/1.1\r\nTransfer-Enc"), (6, b"GET / HTTP/1.1\r\n\r\n"),
                 (5, b"oding: chunked\r\n\r\n5\r\nhello\r\n0\r\n\r\nGET /b HTTP/1.1\r\nHost: x\r\n\r\n")],
                names=[b"transfer-encoding"])
    assert statuses(block) == [TAG_HIT, MISS]
    assert block.counters["OPAQUE_EVENTS"] == 0


def test_forged_name_has_no_framing_effect():
    forged = forged_name()
    assert forged != b"content-length" and len(forged) == 14 and crc32c(forged) == crc32c(b"content-length")
    block = run([(1, b"POST / HTTP/1.1\r\n" + forged + b": 5\r\n\r\nGET /b HTTP/1.1\r\nA: 1\r\n\r\n")],
                names=[b"content-length"])
    assert statuses(block) == [MISS, MISS]
    assert block.values == []


def test_response_goes_opaque_until_cleared():
    response = b"HTTP/1.1 200 OK\r\n\r\nGET /x HTTP/1.1\r\nA: 1\r\n\r\n"
    block = run([(3, response), (3, b"GET /y HTTP/1.1\r\nB: 1\r\n\r\n")])
    assert block.counters["RECORDS"] == 0 and block.counters["OPAQUE_EVENTS"] == 1
    block = run([(3, response), (3, b"GET /y HTTP/1.1\r\nB: 1\r\n\r\n")], events={1: [(REG_FLOW_CLEAR, 3)]})
    assert block.counters["RECORDS"] == 1


OK_RESPONSE = b"HTTP/1.1 200 OK\r\nContent-Length: 0\r\nServer: s\r\n\r\n"
BODILESS_RESPONSES = [b"HTTP/1.1 304 Not Modified\r\nEtag: a\r\n\r\n", b"HTTP/1.1 100 Continue\r\nEtag: a\r\n\r\n",
                      b"HTTP/1.1 103 Early Hints\r\nEtag: a\r\n\r\n", b"HTTP/1.1 204 No Content\r\nEtag: a\r\n\r\n",
                      b"HTTP/1.1 304 Not Modified\r\nContent-Length: 40\r\n\r\n",
                      b"HTTP/1.0 199 x\r\nTransfer-Encoding: chunked\r\n\r\n",
                      b"HTTP/1.1 204 \r\nContent-Length: 3\r\nTransfer-Encoding: chunked\r\n\r\n"]


def lines_of(block):
    return [unpack_record(record)["line"] for record in block.records]


def test_bodiless_response_ends_at_header_end():
    for first in BODILESS_RESPONSES:
        block = run([(5, first + OK_RESPONSE)])
        assert lines_of(block)[-2:] == [0, 1], first
        assert len(block.records) == first.count(b": ") + 2, first
        assert block.counters["OPAQUE_EVENTS"] == 0, first
        assert block.live[5].phase == START, first


def test_status_code_split_anywhere():
    first = b"HTTP/1.1 304 Not Modified\r\nEtag: a\r\n\r\n"
    for place in range(1, 16):
        for tlast in (True, False):
            beats = beats_from_bytes(5, first[:place], tlast=tlast)
            if tlast:
                beats += beats_from_bytes(6, b"GET / HTTP/1.1\r\nA: 1\r\n\r\n")
            beats += beats_from_bytes(5, first[place:] + OK_RESPONSE)
            block = Block(2)
            block.run(beats)
            assert lines_of(block)[-3:] == [0, 0, 1], (place, tlast)
            assert block.counters["OPAQUE_EVENTS"] == 0, (place, tlast)


def test_status_line_needs_its_form():
    for first in (b"HTTP/1.1 101 Switching Protocols\r\nUpgrade: x\r\n\r\n",
                  b"HTTP/1.1 101 Switching Protocols\r\nContent-Length: 0\r\n\r\n",
                  b"HTTP/1.1 304\r\nEtag: a\r\n\r\n", b"http/1.1 304 x\r\nEtag: a\r\n\r\n",
                  b"HTTP/1.1 30 x\r\nEtag: a\r\n\r\n", b"HTTP/1.1  304 x\r\nEtag: a\r\n\r\n",
                  b"HTTP/11 304 x\r\nEtag: a\r\n\r\n", b"HTTP/1.1 3o4 x\r\nEtag: a\r\n\r\n",
                  b"HTTP/1.1 205 x\r\nEtag: a\r\n\r\n"):
        block = run([(5, first + OK_RESPONSE)])
        assert len(block.records) == 1, first
        assert block.counters["OPAQUE_EVENTS"] == 1, first
        assert block.live[5].phase == OPAQUE, first


def test_protocol_error_restores_saved_state():
    beats = beats_from_bytes(1, b"GET / HTTP/1.1\r\n") + beats_from_bytes(1, b"A: 1\r\nB", tlast=False)
    beats += beats_from_bytes(2, b"GET / HTTP/1.1\r\n\r\n") + beats_from_bytes(1, b"C: 1\r\n\r\n")
    block = Block()
    block.run(beats)
    assert block.counters["PROTOCOL_ERRORS"] == 1
    assert [unpack_record(record)["line"] for record in block.records] == [0, 0]


# LOADER

def test_loader_results():
    block = Block()
    set_bits = crc32c(b"dnt") & 0x7FF
    assert crc32c(b"x-forwarded-for") & 0x7FF == set_bits
    block.load_name(b"dnt", 0, 1)
    assert block.load_result == 0
    block.load_name(b"x-forwarded-for", 1, 2)
    assert block.load_result == 0
    block.load_name(b"other", 2, 3, hash_value=set_bits | (0x55 << 11))
    assert block.load_result == 1
    block.reg_write(REG_LOAD_HASH, crc32c(b"dnt"))
    block.reg_write(REG_LOAD_INFO, 2)
    block.reg_write(REG_LOAD_CMD, 2)
    assert block.load_result == 0
    block.reg_write(REG_LOAD_CMD, 2)
    assert block.load_result == 2
    block.load_name(b"x", 3, 4, hash_value=0x7F8)
    assert block.load_result == 3
    assert block.counters["LOADER_REFUSALS"] == 3


# REJECTED INPUTS

def test_wrong_expectation_is_rejected():
    block = run([(5, b"GET / HTTP/1.1\r\nHost: a\r\n\r\n")], names=[b"host"])
    wrong = [pack_record(5, 0, MISS, 0, 3)]
    assert block.records != wrong
    try:
        Block(slots=4)
    except ValueError:
        pass
    else:
        raise AssertionError("SLOTS = 4 was accepted")


def test_generator_is_deterministic():
    with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
        for folder in (first, second):
            subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", folder], check=True,
                           stdout=subprocess.DEVNULL)
        comparison = filecmp.dircmp(first, second)
        assert comparison.left_list == comparison.right_list
        for run_name in comparison.left_list:
            inner = filecmp.dircmp(os.path.join(first, run_name), os.path.join(second, run_name))
            _, mismatch, errors = filecmp.cmpfiles(inner.left, inner.right, inner.left_list, shallow=False)
            assert not mismatch and not errors, run_name


if __name__ == "__main__":
    failed = 0
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print("PASS", name)
        except Exception as error:
            failed += 1
            print("FAIL", name, repr(error))
    print("%d of %d tests passed" % (len(tests) - failed, len(tests)))
    sys.exit(1 if failed else 0)
