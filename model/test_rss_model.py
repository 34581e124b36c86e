# Reference model tests

import ipaddress
import subprocess
import sys
from pathlib import Path

import pytest

import rss_model as m

MODEL_DIR = Path(__file__).resolve().parent

# Figures of the Microsoft RSS verification suite ("Verifying the RSS Hash
# Calculation", Windows driver documentation), with the usual 40-byte key:
# destination, destination port, source, source port, IPv4 or IPv6 only,
# with TCP
IPV4_FIGURES = [
    ("161.142.100.80", 1766, "66.9.149.187", 2794, 0x323E8FC2, 0x51CCC178),
    ("65.69.140.83", 4739, "199.92.111.2", 14230, 0xD718262A, 0xC626B0EA),
    ("12.22.207.184", 38024, "24.19.198.95", 12898, 0xD2D0A5DE, 0x5C2B394A),
    ("209.142.163.6", 2217, "38.27.205.30", 48228, 0x82989176, 0xAFC7327F),
    ("202.188.127.2", 1303, "153.39.163.191", 44251, 0x5D1809C5, 0x10E828A2),
]
IPV6_FIGURES = [
    ("3ffe:2501:200:3::1", 1766, "3ffe:2501:200:1fff::7", 2794, 0x2CC18CD5, 0x40207D3D),
    ("ff02::1", 4739, "3ffe:501:8::260:97ff:fe40:efab", 14230, 0x0F0C461C, 0xDDE51BBF),
    ("fe80::200:f8ff:fe21:67cf", 38024, "3ffe:1900:4545:3:200:f8ff:fe21:67cf", 44251,
     0x4B61E985, 0x02D1FEEF),
]

TCP = 1 << 6
UDP = 2 << 6
IPV4 = 1 << 4
IPV6 = 2 << 4
VLAN = 1 << 3


# Frame building

def ipv4_beat(source, destination, source_port, destination_port, vlan=False,
              header_length=5):
    beat = bytearray(64)
    start = 18 if vlan else 14
    beat[start] = 0x40 | header_length
    beat[start + 12:start + 16] = ipaddress.IPv4Address(source).packed
    beat[start + 16:start + 20] = ipaddress.IPv4Address(destination).packed
    ports_at = start + 4 * header_length
    ports = source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
    if ports_at + 4 <= 64:
        beat[ports_at:ports_at + 4] = ports
    return bytes(beat)


def ipv6_beat(source, destination, source_port, destination_port, vlan=False):
    beat = bytearray(64)
    start = 18 if vlan else 14
    beat[start] = 0x60
    beat[start + 8:start + 24] = ipaddress.IPv6Address(source).packed
    beat[start + 24:start + 40] = ipaddress.IPv6Address(destination).packed
    beat[start + 40:start + 42] = source_port.to_bytes(2, "big")
    beat[start + 42:start + 44] = destination_port.to_bytes(2, "big")
    return bytes(beat)


def descriptor_line(buffers):
    line = bytearray(64)
    for slot, buffer in buffers.items():
        line[16 * slot:16 * slot + 8] = buffer.to_bytes(8, "little")
    return bytes(line)


def beat_of(value):
    return bytes([value]) * 64


def setup_ring(model, ring=5, base=0x10000, size_log2=4, units=2, entry_ring=None):
    """Key, a table that sends every hash of function 0 to the ring, and an
    enabled ring."""
    assert model.request(m.key_packet(m.USUAL_KEY))[0] >> 4 & 0xF == m.DONE
    target = ring if entry_ring is None else entry_ring
    for word in range(32):
        model.request(m.table_packet(word, [target] * 4))
    model.request(m.ring_config_packet(ring, base, size_log2, units))
    model.request([m.header(m.RING_ENABLE, index=ring)])
    return model.rings[ring]


def post(model, ring, tail):
    return model.request([m.header(m.TAIL_DOORBELL, index=ring, immediate=tail)])


def fill(model, ring_number, buffers_by_count):
    """Serve every read of the ring from a table of buffers by count."""
    for read in model.issue_reads():
        if read.ring != ring_number:
            continue
        first = read.fetch - read.fetch % 4
        line = descriptor_line({c - first: buffers_by_count[c]
                                for c in range(first, first + 4) if c in buffers_by_count})
        model.read_return(read.ring, line)


def status(response):
    return (response[0] >> 4) & 0xF


# Hash and extraction

@pytest.mark.parametrize("figure", IPV4_FIGURES)
def test_ipv4_verification_figures(figure):
    destination, destination_port, source, source_port, plain, with_ports = figure
    beat = ipv4_beat(source, destination, source_port, destination_port)
    assert m.toeplitz(m.hash_input(beat, IPV4), m.USUAL_KEY) == plain
    assert m.toeplitz(m.hash_input(beat, IPV4 | TCP), m.USUAL_KEY) == with_ports
    assert m.toeplitz(m.hash_input(beat, IPV4 | UDP), m.USUAL_KEY) == with_ports


@pytest.mark.parametrize("figure", IPV6_FIGURES)
def test_ipv6_verification_figures(figure):
    destination, destination_port, source, source_port, plain, with_ports = figure
    beat = ipv6_beat(source, destination, source_port, destination_port, vlan=True)
    assert m.toeplitz(m.hash_input(beat, IPV6 | VLAN), m.USUAL_KEY) == plain
    assert m.toeplitz(m.hash_input(beat, IPV6 | VLAN | TCP), m.USUAL_KEY) == with_ports


def test_vlan_moves_the_network_header():
    plain = ipv4_beat("66.9.149.187", "161.142.100.80", 2794, 1766)
    tagged = ipv4_beat("66.9.149.187", "161.142.100.80", 2794, 1766, vlan=True)
    assert m.hash_input(plain, IPV4 | TCP) == m.hash_input(tagged, IPV4 | TCP | VLAN)
    assert len(m.hash_input(tagged, IPV4 | TCP | VLAN)) == 12


def test_ipv4_options_move_the_ports():
    beat = ipv4_beat("66.9.149.187", "161.142.100.80", 2794, 1766, header_length=8)
    assert m.toeplitz(m.hash_input(beat, IPV4 | TCP), m.USUAL_KEY) == 0x51CCC178


def test_ipv4_ports_beyond_the_first_beat_are_not_hashed():
    # With a VLAN tag and IHL 12 the ports start at byte 66
    beat = ipv4_beat("66.9.149.187", "161.142.100.80", 2794, 1766, vlan=True, header_length=12)
    assert len(m.hash_input(beat, IPV4 | TCP | VLAN)) == 8
    assert m.toeplitz(m.hash_input(beat, IPV4 | TCP | VLAN), m.USUAL_KEY) == 0x323E8FC2

    # Ports in bytes 60 to 63 are still in the beat
    beat = ipv4_beat("66.9.149.187", "161.142.100.80", 2794, 1766, vlan=True, header_length=10)
    assert len(m.hash_input(beat, IPV4 | UDP | VLAN)) == 12


def test_short_ipv4_header_hashes_addresses_only():
    beat = ipv4_beat("66.9.149.187", "161.142.100.80", 2794, 1766, header_length=4)
    assert m.hash_input(beat, IPV4 | TCP) == m.hash_input(beat, IPV4)


def test_other_layers():
    beat = ipv4_beat("66.9.149.187", "161.142.100.80", 2794, 1766)
    assert m.hash_input(beat, 0) == b""
    assert m.hash_input(beat, 3 << 4 | TCP) == b""
    assert m.hash_input(beat, IPV4 | 3 << 6) == m.hash_input(beat, IPV4)
    assert m.toeplitz(b"", m.USUAL_KEY) == 0


def test_hash_is_zero_until_the_key_is_written():
    model = m.RssModel()
    beat = ipv4_beat("66.9.149.187", "161.142.100.80", 2794, 1766)
    assert model.hash_of(beat, IPV4 | TCP) == 0
    model.request(m.key_packet(m.USUAL_KEY))
    assert model.hash_of(beat, IPV4 | TCP) == 0x51CCC178


def test_key_packet_byte_order():
    model = m.RssModel()
    packet = m.key_packet(m.USUAL_KEY)
    assert packet[1] & 0xFF == 0x6D
    model.request(packet)
    assert model.key == m.USUAL_KEY


# Indirection

def test_table_index():
    assert m.table_index(0, 0x51CCC178) == 0x78
    assert m.table_index(3, 0xFFFFFFFF) == 3 * 128 + 127


def test_unwritten_entry_drops_the_frame():
    model = m.RssModel()
    assert model.table_entry(17) == m.UNWRITTEN_ENTRY
    outcome = model.frame([beat_of(1)], 1, 0)
    assert outcome.kind == "drop_no_ring"
    assert model.counters[m.DROP_NO_RING] == 1
    assert model.counters[m.FRAMES] == 1


def test_table_word_holds_four_entries():
    model = m.RssModel()
    model.request(m.table_packet(7, [1, 2, 3, 4]))
    assert [model.table_entry(28 + i) for i in range(4)] == [1, 2, 3, 4]
    assert model.table_entry(32) == m.UNWRITTEN_ENTRY


def test_ring_number_beyond_the_slices_is_dropped():
    model = m.RssModel(slices=3)
    model.request(m.table_packet(0, [384, 384, 384, 384]))
    assert model.frame([beat_of(0)], 1, 0).kind == "drop_no_ring"


# Configuration requests

def test_register_reads():
    model = m.RssModel()
    response = model.request([m.header(m.REGISTER_READ, tag=9, index=m.ID)])
    assert response == [m.REGISTER_READ | (9 << 8), 0x01541550]
    response = model.request([m.header(m.REGISTER_READ, index=m.TIMEOUT)])
    assert response[1] == 4096


def test_request_statuses():
    model = m.RssModel()
    assert status(model.request([m.header(9)])) == m.BAD_REQUEST
    assert status(model.request([m.header(m.RING_ENABLE, index=1), 0])) == m.BAD_REQUEST
    assert status(model.request(m.ring_config_packet(1, 0, 3, 1))) == m.BAD_REQUEST
    assert status(model.request(m.ring_config_packet(1, 0, 4, 0))) == m.BAD_REQUEST
    assert status(model.request(m.ring_config_packet(512, 0, 4, 1))) == m.BAD_INDEX
    assert status(model.request([m.header(m.REGISTER_WRITE, index=m.FRAMES)])) == m.BAD_INDEX
    assert status(model.request([m.header(m.REGISTER_READ, index=0x3000)])) == m.BAD_INDEX
    assert status(model.request(m.table_packet(256, [0]))) == m.BAD_INDEX
    assert status(post(model, 1, 4)) == m.REFUSED
    assert status(model.request([m.header(m.RING_DISABLE, index=1)])) == m.DONE

    assert status(model.request(m.ring_config_packet(1, 0x1000, 4, 1))) == m.DONE
    assert status(model.request([m.header(m.RING_ENABLE, index=1)])) == m.DONE
    assert status(model.request([m.header(m.RING_ENABLE, index=1)])) == m.REFUSED
    assert status(model.request(m.ring_config_packet(1, 0x2000, 4, 1))) == m.REFUSED


def test_timeout_register_write():
    model = m.RssModel()
    model.request([m.header(m.REGISTER_WRITE, index=m.TIMEOUT, immediate=0x12345)])
    assert model.timeout_period == 0x2345


# Descriptor reads

def test_read_address_and_id():
    model = m.RssModel()
    ring = setup_ring(model, ring=130, base=0x40000)
    post(model, 130, 6)
    reads = model.issue_reads()
    assert [(r.ring, r.address, r.arid) for r in reads] == [(130, 0x40000, 1)]
    assert model.issue_reads() == []
    model.read_return(130, descriptor_line({s: 0x1000 * (s + 1) for s in range(4)}))
    assert ring.fetch == 4
    reads = model.issue_reads()
    assert reads == []
    model.frame([beat_of(0)], 1, 0)
    reads = model.issue_reads()
    assert reads[0].address == 0x40040


def test_only_posted_descriptors_are_kept():
    model = m.RssModel()
    ring = setup_ring(model)
    post(model, 5, 2)
    model.issue_reads()
    # A doorbell while the line is in flight does not extend the read
    post(model, 5, 4)
    model.read_return(5, descriptor_line({s: 0x1000 * (s + 1) for s in range(4)}))
    assert ring.fetch == 2
    assert sorted(ring.cache) == [0, 1]
    reads = model.issue_reads()
    assert reads[0].address == ring.base


def test_at_most_four_descriptors_are_cached():
    model = m.RssModel()
    ring = setup_ring(model)
    post(model, 5, 12)
    fill(model, 5, {c: 0x1000 * (c + 1) for c in range(16)})
    assert ring.fetch == 4
    model.frame([beat_of(0)], 1, 0)
    fill(model, 5, {c: 0x1000 * (c + 1) for c in range(16)})
    assert ring.fetch == 5
    assert ring.cache[0] == 0x5000


def test_pointers_wrap_at_16_bits():
    model = m.RssModel()
    ring = setup_ring(model)
    ring.head = ring.fetch = ring.writeback = 0xFFFE
    post(model, 5, 0x0002)
    read = model.issue_reads()[0]
    assert read.address == ring.base + 64 * 3
    model.read_return(5, descriptor_line({2: 0xA000, 3: 0xB000}))
    assert ring.fetch == 0
    assert model.frame([beat_of(0)], 1, 0).writes[0].address == 0xA000


def test_frame_waits_for_its_fetch():
    model = m.RssModel()
    setup_ring(model)
    post(model, 5, 1)
    assert model.frame([beat_of(0)], 1, 0).kind == "wait"
    assert model.counters[m.FRAMES] == 0
    fill(model, 5, {0: 0x3000})
    assert model.frame([beat_of(0)], 1, 0).kind == "written"


# Frames

def test_frame_writes_and_completion():
    model = m.RssModel()
    setup_ring(model, units=4)
    post(model, 5, 4)
    fill(model, 5, {c: 0x8000 + 0x100 * c + 0x3F for c in range(4)})
    beats = [beat_of(1), beat_of(2), beat_of(3)]
    outcome = model.frame(beats, (1 << 10) - 1, 0xC5 & ~7)
    assert outcome.kind == "written"
    assert [w.address for w in outcome.writes] == [0x8000, 0x8040, 0x8080]
    assert [w.strobe for w in outcome.writes] == [m.ALL_STROBES, m.ALL_STROBES, 0x3FF]
    assert outcome.written == 138 and not outcome.truncated

    # Slot 0 waits in the open line until slot 3 or the timeout
    assert model.writeback_queue == []
    model.timeout(5)
    for write in outcome.writes:
        model.answer(write.number)
    writeback = model.writes[-1]
    assert writeback.kind == "writeback"
    assert writeback.address == 0x10000 and writeback.strobe == 0xFFFF
    value = int.from_bytes(writeback.data[:16], "little")
    assert value & 0xFFFFFFFF == outcome.hash
    assert (value >> 32) & 0xFFFF == 138
    assert (value >> 48) & 3 == 0
    assert (value >> 56) & 0xFF == 0xC0
    assert value >> 127 == 1
    assert value >> 64 & ((1 << 63) - 1) == 0


def test_truncation():
    model = m.RssModel()
    setup_ring(model, units=1)
    post(model, 5, 1)
    fill(model, 5, {0: 0x9000})
    outcome = model.frame([beat_of(1), beat_of(2)], 0xF, 0)
    assert outcome.truncated and outcome.written == 64
    assert [(w.address, w.strobe) for w in outcome.writes] == [(0x9000, m.ALL_STROBES)]
    assert model.counters[m.TRUNCATED] == 1


def test_drop_counters():
    model = m.RssModel()
    setup_ring(model)
    model.request(m.table_packet(0, [6, 6, 6, 6]))
    model.request(m.table_packet(1, [5, 5, 5, 5]))
    assert model.frame([beat_of(0)], 1, 0).kind == "drop_disabled"
    beat = bytes([0] * 64)
    # Hash 0 reaches entry 0 only without a key
    model.key = None
    assert model.frame([beat], 1, 0).kind == "drop_disabled"
    model.request(m.table_packet(0, [5, 5, 5, 5]))
    assert model.frame([beat], 1, 0).kind == "drop_empty"
    assert model.counters[m.DROP_DISABLED] == 2
    assert model.counters[m.DROP_EMPTY] == 1
    assert model.counters[m.FRAMES] == 3


# Writebacks

def run_frames(model, count):
    outcomes = []
    for _ in range(count):
        outcome = model.frame([beat_of(len(outcomes))], 1, 0)
        assert outcome.kind == "written"
        outcomes.append(outcome)
    return outcomes


def test_full_line_writeback_waits_for_data_responses():
    model = m.RssModel()
    setup_ring(model)
    post(model, 5, 4)
    fill(model, 5, {c: 0x1000 * (c + 1) for c in range(4)})
    outcomes = run_frames(model, 4)
    assert len(model.writeback_queue) == 1
    assert all(w.kind == "data" for w in model.writes)
    for outcome in outcomes[:3]:
        model.answer(outcome.writes[0].number)
    assert len(model.writeback_queue) == 1
    model.answer(outcomes[3].writes[0].number)
    writeback = model.writes[-1]
    assert writeback.kind == "writeback" and writeback.strobe == m.ALL_STROBES
    assert model.events == []
    model.answer(writeback.number)
    assert model.events == [m.event_value(5, 4, m.WRITEBACK_EVENT)]
    assert model.events[0] == 5 | 4 << 9


def test_writeback_strobes_only_new_completions():
    # Ring of 16: slot 0 is written back by the timeout and reposted by the
    # host; the line's next writeback must leave it alone
    model = m.RssModel()
    ring = setup_ring(model)
    post(model, 5, 2)
    fill(model, 5, {0: 0x1000, 1: 0x2000})
    first = run_frames(model, 1)[0]
    model.timeout(5)
    model.answer(first.writes[0].number)
    model.answer(model.writes[-1].number)
    assert model.writes[-1].strobe == 0xFFFF
    post(model, 5, 17)
    second = run_frames(model, 1)[0]
    model.timeout(5)
    model.answer(second.writes[0].number)
    assert model.writes[-1].strobe == 0xFFFF << 16
    assert ring.writeback == 2 and ring.completed == 0


def test_writeback_address_wraps_with_the_ring():
    model = m.RssModel()
    ring = setup_ring(model, size_log2=4)
    ring.head = ring.fetch = ring.writeback = 15
    post(model, 5, 17)
    fill(model, 5, {15: 0x1000, 16: 0x2000})
    run_frames(model, 1)
    assert model.writeback_queue[0]["address"] == ring.base + 64 * 3
    assert model.writeback_queue[0]["strobe"] == 0xFFFF << 48


# Disable and errors

def test_disable_answers_after_the_last_event_is_accepted():
    model = m.RssModel()
    setup_ring(model)
    post(model, 5, 2)
    fill(model, 5, {0: 0x1000, 1: 0x2000})
    outcome = run_frames(model, 1)[0]
    assert model.request([m.header(m.RING_DISABLE, tag=3, index=5)]) is None
    assert model.rings[5].state == m.DRAINING
    assert model.frame([beat_of(9)], 1, 0).kind == "drop_disabled"
    model.answer(outcome.writes[0].number)
    writeback = model.writes[-1]
    assert writeback.kind == "writeback"
    model.answer(writeback.number)
    assert model.rings[5].state == m.DRAINING
    assert model.accept_event() == m.event_value(5, 1, m.WRITEBACK_EVENT)
    assert model.rings[5].state == m.DISABLED
    assert model.responses[-1] == [m.RING_DISABLE | 3 << 8 | 5 << 16]


def test_disable_discards_the_read_in_flight():
    model = m.RssModel()
    ring = setup_ring(model)
    post(model, 5, 4)
    model.issue_reads()
    assert model.request([m.header(m.RING_DISABLE, index=5)]) is None
    model.read_return(5, descriptor_line({0: 0x1000}))
    assert ring.state == m.DISABLED and ring.fetch == 0


def test_read_error_stops_the_ring():
    model = m.RssModel()
    ring = setup_ring(model)
    post(model, 5, 4)
    model.issue_reads()
    model.read_return(5, bytes(64), error=True)
    assert ring.state == m.STOPPED
    assert model.events == [m.event_value(5, 0, m.READ_ERROR_EVENT)]
    assert model.counters[m.READ_ERRORS] == 1
    assert model.issue_reads() == []
    assert status(post(model, 5, 5)) == m.REFUSED
    assert model.frame([beat_of(0)], 1, 0).kind == "drop_disabled"


def test_write_error_marks_later_writebacks():
    model = m.RssModel()
    ring = setup_ring(model)
    post(model, 5, 4)
    fill(model, 5, {c: 0x1000 * (c + 1) for c in range(4)})
    outcomes = run_frames(model, 2)
    model.answer(outcomes[0].writes[0].number, error=True)
    assert ring.state == m.STOPPED
    assert model.events == [m.event_value(5, 0, m.WRITE_ERROR_EVENT)]
    model.answer(outcomes[1].writes[0].number)
    model.timeout(5)
    writeback = model.writes[-1]
    assert writeback.strobe == 0xFFFFFFFF
    for slot in range(2):
        value = int.from_bytes(writeback.data[16 * slot:16 * slot + 16], "little")
        assert (value >> 49) & 1 == 1
    assert model.counters[m.WRITE_ERRORS] == 1


def test_writeback_error_event_before_writeback_event():
    model = m.RssModel()
    ring = setup_ring(model)
    post(model, 5, 4)
    fill(model, 5, {c: 0x1000 * (c + 1) for c in range(4)})
    outcomes = run_frames(model, 4)
    for outcome in outcomes:
        model.answer(outcome.writes[0].number)
    writeback = model.writes[-1]
    assert writeback.kind == "writeback"
    model.answer(writeback.number, error=True)
    assert model.events == [m.event_value(5, 0, m.WRITE_ERROR_EVENT), m.event_value(5, 4, m.WRITEBACK_EVENT)]
    assert ring.state == m.STOPPED


def test_enable_clears_the_pointers():
    model = m.RssModel()
    ring = setup_ring(model)
    post(model, 5, 3)
    model.issue_reads()
    model.request([m.header(m.RING_DISABLE, index=5)])
    model.read_return(5, bytes(64))
    assert ring.state == m.DISABLED
    model.request([m.header(m.RING_ENABLE, index=5)])
    pointers = model.request([m.header(m.REGISTER_READ, index=m.RING_POINTERS + 5)])[1]
    assert pointers == 0
    state = model.request([m.header(m.REGISTER_READ, index=m.RING_STATE + 5)])[1]
    assert state == m.ENABLED


# Vector file

def test_vector_file(tmp_path):
    output = tmp_path / "hash_vectors.hex"
    for attempt in range(2):
        subprocess.run([sys.executable, str(MODEL_DIR / "gen_vectors.py"), "--output",
                        str(output)], check=True, capture_output=True, cwd=tmp_path)
        text = output.read_text()
        if attempt == 0:
            first_text = text
    assert text == first_text

    lines = text.splitlines()
    assert lines[0].startswith("// Generated by model/gen_vectors.py")
    vectors = [line for line in lines if not line.startswith("//")]
    assert len(vectors) == 400
    kinds = set()
    for line in vectors:
        assert len(line) == 142
        value = int(line, 16)
        beat = (value & ((1 << 512) - 1)).to_bytes(64, "little")
        user = (value >> 512) & 0xFF
        hash_value = (value >> 520) & 0xFFFFFFFF
        entry = (value >> 552) & 0xFFFF
        assert hash_value == m.toeplitz(m.hash_input(beat, user), m.USUAL_KEY)
        assert entry == m.table_index(user & 7, hash_value)
        kinds.add((user >> 4 & 3, len(m.hash_input(beat, user))))
    assert {(1, 8), (1, 12), (2, 32), (2, 36), (0, 0)} <= kinds
