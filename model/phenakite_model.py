# ------------------------------------------------------------------
# phenakite_model.py      Frame-level reference model of the chip
# ------------------------------------------------------------------

import argparse
import random
import sys

# ------------------------------------------------------------------
# Line format
# ------------------------------------------------------------------

LANES = 24
SLOTS = 128
HEADER_BITS = 8
CYCLES_PER_BIT = 4
NOMINAL_IDLE = 2
FRAME_BITS = HEADER_BITS + SLOTS + NOMINAL_IDLE
FRAME_CYCLES = FRAME_BITS * CYCLES_PER_BIT
HANDOFF_MARGIN = 40
LOCK_HEADERS = 16
PREDICTED_HEADERS = 9
ERROR_LIMIT = 3

SYNC = 0b10111
TYPE_DATA = 0
TYPE_CONFIG = 1
TYPE_STATUS = 2
TYPE_RESERVED = 3

ZERO_LANE = 31
CLEARED_INDEX = ZERO_LANE << 7

CMD_MAP_ENTRY = 0x1
CMD_MAP_FILL = 0x2
CMD_SWAP = 0x3
CMD_REG_WRITE = 0x4
CMD_STATUS = 0x5

REG_REF_LANE = 0x00
REG_STATUS_PAGE = 0x01
REG_COUNT_CLEAR = 0x02

# COUNT_CLEAR bits
CLEAR_LANE_COUNTERS = 0x1
CLEAR_PACKET_COUNTERS = 0x2
CLEAR_FLAGS = 0x4

ALIGNED_SLOT = 0
LOST_SLOT = 56
REVISION_SLOT = 80
BASE_REVISION = 0x30
METAL_REVISION = 0x00

CRC_POLY = 0x1021
CRC_INIT = 0xFFFF
CRC_SLOTS = 112

# ------------------------------------------------------------------
# Packet classes, as written to the meta files for the testbench
# ------------------------------------------------------------------

KIND_MAP = 0
KIND_SWAP = 1
KIND_REF_LANE = 2
KIND_STATUS_PAGE = 3
KIND_COUNT_CLEAR = 4
KIND_STATUS = 5
KIND_REG_NONE = 6
KIND_REJECT = 7
KIND_CRC = 8
KIND_PHASE = 9
KIND_SWAP_MAYBE = 10
KIND_DISCARD = 11
KIND_RESET = 12

ACCEPTED_KINDS = (KIND_MAP, KIND_SWAP, KIND_REF_LANE, KIND_STATUS_PAGE,
                  KIND_COUNT_CLEAR, KIND_STATUS, KIND_REG_NONE)


# ------------------------------------------------------------------
# Slot vectors
# ------------------------------------------------------------------
# A frame's 128 slots are held as one integer with slot 0 as bit 127,
# so that a packet written in hex reads in the order it is sent.

def slot_bit(vector, slot):
    return (vector >> (SLOTS - 1 - slot)) & 1


def put_field(vector, first_slot, width, value):
    if value < 0 or value >= (1 << width):
        raise ValueError(f"value {value} does not fit {width} slots")
    shift = SLOTS - first_slot - width
    mask = ((1 << width) - 1) << shift
    return (vector & ~mask) | (value << shift)


def get_field(vector, first_slot, width):
    shift = SLOTS - first_slot - width
    return (vector >> shift) & ((1 << width) - 1)


def vector_from_bits(bits):
    vector = 0
    for bit in bits:
        vector = (vector << 1) | (bit & 1)
    return vector


def bits_from_vector(vector, width=SLOTS):
    return [(vector >> (width - 1 - i)) & 1 for i in range(width)]


# ------------------------------------------------------------------
# Frame sequence
# ------------------------------------------------------------------

class Prbs7:
    """x^7 + x^6 + 1: bit n is bit n-6 XOR bit n-7."""

    def __init__(self, state):
        if not 0 < state < 128:
            raise ValueError("PRBS7 start state must be nonzero")
        self.state = state

    def next_bit(self):
        bit = ((self.state >> 5) ^ (self.state >> 6)) & 1
        self.state = ((self.state << 1) | bit) & 0x7F
        return bit


def sequence_predicts(history):
    """True when the last bit of history follows from the seven before it."""
    if len(history) < 8:
        return True
    window = history[-8:-1]
    if not any(window):
        return False
    return history[-1] == (history[-7] ^ history[-8])


# ------------------------------------------------------------------
# CRC-16 of configuration packets
# ------------------------------------------------------------------

def crc16_bits(bits):
    crc = CRC_INIT
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ (bit & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc16_bytes(data):
    bits = []
    for byte in data:
        bits.extend((byte >> (7 - i)) & 1 for i in range(8))
    return crc16_bits(bits)


def packet_crc(vector):
    return crc16_bits(bits_from_vector(vector)[:CRC_SLOTS])


def seal_packet(vector):
    vector &= ~0xFFFF
    return vector | packet_crc(vector)


def packet_crc_ok(vector):
    return (vector & 0xFFFF) == packet_crc(vector)


# ------------------------------------------------------------------
# Packet encoders
# ------------------------------------------------------------------

def source_index(lane, slot):
    return ((lane & 0x1F) << 7) | (slot & 0x7F)


def map_entry_packet(entries):
    if not 1 <= len(entries) <= 4:
        raise ValueError("MAP_ENTRY carries 1 to 4 entries")
    vector = put_field(0, 0, 4, CMD_MAP_ENTRY)
    vector = put_field(vector, 4, 2, len(entries) - 1)
    for number, (out_lane, out_slot, index) in enumerate(entries):
        entry = (out_lane << 19) | (out_slot << 12) | index
        vector = put_field(vector, 8 + 24 * number, 24, entry)
    return seal_packet(vector)


def map_fill_packet(first, last, lane_step, slot_step, zero=False):
    vector = put_field(0, 0, 4, CMD_MAP_FILL)
    vector = put_field(vector, 4, 5, first)
    vector = put_field(vector, 9, 5, last)
    vector = put_field(vector, 14, 5, lane_step)
    vector = put_field(vector, 19, 7, slot_step)
    vector = put_field(vector, 26, 1, 1 if zero else 0)
    return seal_packet(vector)


def swap_packet():
    return seal_packet(put_field(0, 0, 4, CMD_SWAP))


def reg_write_packet(address, data):
    vector = put_field(0, 0, 4, CMD_REG_WRITE)
    vector = put_field(vector, 4, 8, address)
    vector = put_field(vector, 12, 16, data)
    return seal_packet(vector)


def status_packet():
    return seal_packet(put_field(0, 0, 4, CMD_STATUS))


def raw_packet(command, payload=0):
    vector = put_field(0, 0, 4, command)
    vector |= (payload << 16) & ((1 << 124) - 1) & ~0xFFFF
    return seal_packet(vector)


def corrupt_crc(vector):
    return vector ^ 0x0001


# ------------------------------------------------------------------
# Configuration unit
# ------------------------------------------------------------------

def saturate(count):
    return min(count, 255)


class ConfigUnit:
    """Packets act in order; a swap copies the new active bank to the shadow."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.shadow = [[CLEARED_INDEX] * SLOTS for _ in range(LANES)]
        self.active = [[CLEARED_INDEX] * SLOTS for _ in range(LANES)]
        self.valid = False
        self.swaps = 0
        self.ref_lane = 0
        self.status_page = 0
        self.accepted = 0
        self.crc_errors = 0
        self.rejected = 0
        self.slips = [0] * LANES
        self.header_errors = [0] * LANES
        self.lost = [0] * LANES

    def lose(self, lane):
        """A lane leaves the aligned state; its flag holds until a clear."""
        self.lost[lane] = 1

    def receive(self, vector):
        """Return (kind, value) of the packet as the bench classes it."""
        if not packet_crc_ok(vector):
            self.crc_errors = saturate(self.crc_errors + 1)
            return KIND_CRC, 0
        command = get_field(vector, 0, 4)
        if command not in (CMD_MAP_ENTRY, CMD_MAP_FILL, CMD_SWAP,
                           CMD_REG_WRITE, CMD_STATUS):
            self.rejected = saturate(self.rejected + 1)
            return KIND_REJECT, 0
        self.accepted = saturate(self.accepted + 1)

        if command == CMD_MAP_ENTRY:
            count = get_field(vector, 4, 2) + 1
            for number in range(count):
                entry = get_field(vector, 8 + 24 * number, 24)
                out_lane = entry >> 19
                out_slot = (entry >> 12) & 0x7F
                if out_lane < LANES:
                    self.shadow[out_lane][out_slot] = entry & 0xFFF
            return KIND_MAP, 0

        if command == CMD_MAP_FILL:
            first = get_field(vector, 4, 5)
            last = min(get_field(vector, 9, 5), LANES - 1)
            lane_step = get_field(vector, 14, 5)
            slot_step = get_field(vector, 19, 7)
            zero = get_field(vector, 26, 1)
            for out_lane in range(first, last + 1):
                source_lane = ZERO_LANE if zero else (out_lane + lane_step) % LANES
                for slot in range(SLOTS):
                    self.shadow[out_lane][slot] = source_index(
                        source_lane, (slot + slot_step) % SLOTS)
            return KIND_MAP, 0

        if command == CMD_SWAP:
            self.active = [row[:] for row in self.shadow]
            self.valid = True
            self.swaps += 1
            return KIND_SWAP, 0

        if command == CMD_REG_WRITE:
            address = get_field(vector, 4, 8)
            data = get_field(vector, 12, 16)
            if address == REG_REF_LANE:
                self.ref_lane = data & 0x1F
                return KIND_REF_LANE, self.ref_lane
            if address == REG_STATUS_PAGE:
                self.status_page = data & 0x3
                return KIND_STATUS_PAGE, self.status_page
            if address == REG_COUNT_CLEAR:
                if data & CLEAR_LANE_COUNTERS:
                    self.slips = [0] * LANES
                    self.header_errors = [0] * LANES
                if data & (CLEAR_LANE_COUNTERS | CLEAR_FLAGS):
                    self.lost = [0] * LANES
                if data & CLEAR_PACKET_COUNTERS:
                    self.accepted = 0
                    self.crc_errors = 0
                    self.rejected = 0
                return KIND_COUNT_CLEAR, data & 0x7
            return KIND_REG_NONE, 0

        return KIND_STATUS, self.status_page


# ------------------------------------------------------------------
# Status pages
# ------------------------------------------------------------------

def status_page_zero(aligned, valid, bank, ref_lane, ref_present,
                     accepted, crc_errors, rejected, lost=None):
    vector = 0
    for lane in range(LANES):
        vector = put_field(vector, lane, 1, aligned[lane] & 1)
    vector = put_field(vector, 24, 1, 1 if valid else 0)
    vector = put_field(vector, 25, 1, bank & 1)
    vector = put_field(vector, 26, 5, ref_lane & 0x1F)
    vector = put_field(vector, 31, 1, 1 if ref_present else 0)
    vector = put_field(vector, 32, 8, saturate(accepted))
    vector = put_field(vector, 40, 8, saturate(crc_errors))
    vector = put_field(vector, 48, 8, saturate(rejected))
    for lane in range(LANES):
        vector = put_field(vector, LOST_SLOT + lane, 1, lost[lane] & 1 if lost else 0)
    vector = put_field(vector, REVISION_SLOT, 8, BASE_REVISION)
    vector = put_field(vector, REVISION_SLOT + 8, 8, METAL_REVISION)
    return vector


def status_page_lanes(page, slips, header_errors):
    vector = 0
    for position in range(8):
        lane = 8 * (page - 1) + position
        vector = put_field(vector, 16 * position, 8, saturate(slips[lane]))
        vector = put_field(vector, 16 * position + 8, 8,
                           saturate(header_errors[lane]))
    return vector


STATUS_BANK_MASK = put_field(0, 25, 1, 1)


def lane_flag_mask(first_slot, lanes):
    """Page 0 bits of the given lanes, from the lane 0 bit at first_slot."""
    mask = 0
    for lane in lanes:
        mask = put_field(mask, first_slot + lane, 1, 1)
    return mask


# ------------------------------------------------------------------
# Output frames
# ------------------------------------------------------------------

def header_byte(frame_type, sequence):
    return (SYNC << 3) | ((frame_type & 3) << 1) | (sequence & 1)


def serialize_frame(frame_type, sequence, slots, idle):
    if idle not in (1, 2, 3):
        raise ValueError("idle run must be 1 to 3 bits")
    header = [(header_byte(frame_type, sequence) >> (7 - i)) & 1 for i in range(8)]
    return header + bits_from_vector(slots) + [0] * idle


def crossbar(active, valid, carried):
    """Slots of all output lanes; carried[lane] is the input frame or None."""
    frames = []
    for out_lane in range(LANES):
        bits = []
        for slot in range(SLOTS):
            index = active[out_lane][slot]
            lane = index >> 7
            source_slot = index & 0x7F
            if not valid or lane >= LANES or carried[lane] is None:
                bits.append(0)
            else:
                bits.append(slot_bit(carried[lane], source_slot))
        frames.append(vector_from_bits(bits))
    return frames


# ------------------------------------------------------------------
# Phase picker
# ------------------------------------------------------------------

def pick_bits(samples):
    """Decisions over a sample stream, one sample per core_clk cycle.

    Returns (sample index of the window, decided bit) for every decision.
    """
    decisions = []
    position = 0
    while position + 4 <= len(samples):
        window = samples[position:position + 4]
        ones = sum(window)
        if ones > 2:
            bit = 1
        elif ones < 2:
            bit = 0
        else:
            bit = window[2]
        early = window[0] != window[1]
        middle = window[1] != window[2]
        late = window[2] != window[3]
        if early and not middle and not late:
            step = 5
        elif late and not early and not middle:
            step = 3
        elif middle and not early and not late:
            step = 5
        else:
            step = 4
        decisions.append((position, bit))
        position += step
    return decisions


def sender_edges(bit_count, bit_period_ps, phase_ps, jitter_ps, rng):
    edges = []
    for index in range(bit_count + 1):
        jitter = rng.randint(-jitter_ps, jitter_ps) if jitter_ps else 0
        edges.append(phase_ps + index * bit_period_ps + jitter)
    return edges


def sample_line(bits, edges, clock_ps, cycles):
    samples = []
    index = 0
    for cycle in range(cycles):
        time = cycle * clock_ps
        while index + 1 < len(edges) and edges[index + 1] <= time:
            index += 1
        if time < edges[0] or index >= len(bits):
            samples.append(0)
        else:
            samples.append(bits[index])
    return samples


# ------------------------------------------------------------------
# Frame lock
# ------------------------------------------------------------------

def header_valid(bits, lane):
    if len(bits) < 8 or vector_from_bits(bits[:5]) != SYNC:
        return False
    frame_type = vector_from_bits(bits[5:7])
    return frame_type == TYPE_DATA or (lane == 0 and frame_type == TYPE_CONFIG)


def find_lock(bits, lane, start=0):
    """Bit position of the header at which the lane becomes aligned, or None.

    A candidate is a 0 followed by a valid header. It is followed for 16
    headers at frame spacing, the last 9 of which must carry the predicted
    sequence bit; a failed candidate resumes the search at the next bit.
    """
    position = max(start, 1)
    while position + 8 <= len(bits):
        if bits[position - 1] != 0 or not header_valid(bits[position:position + 8], lane):
            position += 1
            continue
        headers = [position]
        sequence = [bits[position + 7]]
        failed = False
        while len(headers) < LOCK_HEADERS and not failed:
            frame_end = headers[-1] + HEADER_BITS + SLOTS
            following = None
            for idle in (1, 2, 3):
                candidate = frame_end + idle
                if candidate + 8 > len(bits):
                    break
                if any(bits[frame_end:candidate]):
                    break
                if bits[candidate] == 1:
                    if header_valid(bits[candidate:candidate + 8], lane):
                        following = candidate
                    break
            if following is None:
                failed = True
                break
            headers.append(following)
            sequence.append(bits[following + 7])
            if len(sequence) > LOCK_HEADERS - PREDICTED_HEADERS and not sequence_predicts(sequence):
                failed = True
        if not failed:
            return headers[-1]
        position += 1
    return None


# ------------------------------------------------------------------
# Hand-off and output timer
# ------------------------------------------------------------------

def first_output_frame(written, output_starts, margin=HANDOFF_MARGIN):
    """Index of the first output frame starting at least margin after written."""
    for index, start in enumerate(output_starts):
        if start >= written + margin:
            return index
    return None


def hand_off(written_times, output_starts, margin=HANDOFF_MARGIN):
    """Output frame of each input frame of a newly aligned lane.

    The first goes by the margin, every later one into the next output
    frame. A frame written after the start of its output frame is carried
    one frame later and counted as a slip, so the output repeats a frame.
    """
    first = first_output_frame(written_times[0], output_starts, margin)
    if first is None:
        return [], 0
    carried = []
    shift = 0
    slips = 0
    for number, written in enumerate(written_times):
        target = first + number + shift
        while target < len(output_starts) and written > output_starts[target]:
            shift += 1
            slips += 1
            target += 1
        carried.append(target)
    return carried, slips


def choose_idle(own_slots_end, reference_next_start, offset):
    """Idle count that brings the next output frame start nearest the offset."""
    best = None
    for idle in (1, 2, 3):
        start = own_slots_end + idle * CYCLES_PER_BIT
        error = abs((start - reference_next_start) - offset)
        if best is None or error < best[0]:
            best = (error, idle)
    return best[1]


# ------------------------------------------------------------------
# Sender model
# ------------------------------------------------------------------

def sender_stream(lane, frames, prbs_state, idle_of=None, slot_of=None,
                  type_of=None):
    """Bits of a sender and the bit position of each header."""
    prbs = Prbs7(prbs_state)
    bits = [0] * NOMINAL_IDLE
    headers = []
    for number in range(frames):
        frame_type = type_of(number) if type_of else TYPE_DATA
        slots = slot_of(number) if slot_of else random.Random(lane * 1000 + number).getrandbits(SLOTS)
        idle = idle_of(number) if idle_of else NOMINAL_IDLE
        headers.append(len(bits))
        bits.extend(serialize_frame(frame_type, prbs.next_bit(), slots, idle))
    return bits, headers


# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------

class SelfTestError(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise SelfTestError(message)


def test_crc():
    expect(crc16_bytes(b"123456789") == 0x29B1, "CRC-16 check value")
    packet = swap_packet()
    expect(packet_crc_ok(packet), "sealed packet passes its CRC")
    for bit in range(SLOTS):
        expect(not packet_crc_ok(packet ^ (1 << bit)), f"flip of bit {bit} passes the CRC")


def test_packets():
    unit = ConfigUnit()
    kind, _ = unit.receive(corrupt_crc(map_fill_packet(0, 23, 1, 0)))
    expect(kind == KIND_CRC and unit.crc_errors == 1, "bad CRC is counted")
    expect(all(index == CLEARED_INDEX for row in unit.shadow for index in row),
           "bad CRC packet wrote the map")
    kind, _ = unit.receive(raw_packet(0x9))
    expect(kind == KIND_REJECT and unit.rejected == 1, "unknown command is rejected")

    unit.receive(map_entry_packet([(3, 10, source_index(5, 20))]))
    expect(not unit.valid, "map valid before the first swap")
    unit.receive(swap_packet())
    expect(unit.valid and unit.active[3][10] == source_index(5, 20), "first swap")
    expect(unit.active[4][10] == CLEARED_INDEX, "unwritten entry after first swap")

    unit.receive(map_entry_packet([(8, 50, source_index(23, 0)), (30, 1, 7)]))
    unit.receive(swap_packet())
    expect(unit.active[3][10] == source_index(5, 20), "first update lost after second swap")
    expect(unit.active[8][50] == source_index(23, 0), "second update")

    unit.receive(map_fill_packet(20, 31, 2, 3))
    unit.receive(map_fill_packet(0, 1, 0, 0, zero=True))
    unit.receive(swap_packet())
    expect(unit.active[21][5] == source_index(23, 8), "MAP_FILL lane and slot step")
    expect(unit.active[23][127] == source_index(1, 2), "MAP_FILL wraps lane and slot")
    expect(unit.active[1][9] >> 7 == ZERO_LANE, "MAP_FILL zero flag")
    expect(unit.accepted == 7, "accepted count")

    unit.receive(reg_write_packet(REG_COUNT_CLEAR, 2))
    expect(unit.accepted == 0 and unit.crc_errors == 0, "packet counters cleared")
    kind, page = unit.receive(status_packet())
    expect(kind == KIND_STATUS and page == 0 and unit.accepted == 1, "status after clear")

    unit.lose(0)
    unit.lose(23)
    unit.receive(reg_write_packet(REG_COUNT_CLEAR, 2))
    expect(unit.lost[0] == 1 and unit.lost[23] == 1, "packet clear kept the lost flags")
    unit.receive(reg_write_packet(REG_COUNT_CLEAR, 1))
    expect(not any(unit.lost), "lane clear left a lost flag")

    unit.lose(7)
    unit.slips[7] = 2
    unit.header_errors[7] = 5
    accepted = unit.accepted
    kind, value = unit.receive(reg_write_packet(REG_COUNT_CLEAR, CLEAR_FLAGS))
    expect(kind == KIND_COUNT_CLEAR and value == CLEAR_FLAGS, "flag clear class")
    expect(not any(unit.lost), "flag clear left a lost flag")
    expect(unit.slips[7] == 2 and unit.header_errors[7] == 5, "flag clear changed the lane counters")
    expect(unit.accepted == accepted + 1, "flag clear changed the packet counters")

    unit.lose(7)
    kind, value = unit.receive(reg_write_packet(REG_COUNT_CLEAR, CLEAR_LANE_COUNTERS | CLEAR_FLAGS))
    expect(value == CLEAR_LANE_COUNTERS | CLEAR_FLAGS and not any(unit.lost), "lane and flag clear left a lost flag")
    expect(unit.slips[7] == 0 and unit.header_errors[7] == 0, "lane and flag clear kept the lane counters")
    expect(unit.accepted == accepted + 2, "lane and flag clear changed the packet counters")

    unit.lose(5)
    unit.reset()
    expect(not any(unit.lost), "reset left a lost flag")


def test_crossbar():
    active = [[source_index((lane + 1) % LANES, slot) for slot in range(SLOTS)]
              for lane in range(LANES)]
    active[2][0] = source_index(27, 0)
    carried = [random.Random(lane).getrandbits(SLOTS) for lane in range(LANES)]
    carried[5] = None
    frames = crossbar(active, True, carried)
    expect(frames[0] == carried[1], "routed lane")
    expect(slot_bit(frames[2], 0) == 0, "source lane 27 sends 0")
    expect(frames[4] == 0, "lane without a frame sends 0")
    expect(all(frame == 0 for frame in crossbar(active, False, carried)),
           "invalid map sends 0")
    bits = serialize_frame(TYPE_STATUS, 1, frames[0], 3)
    expect(len(bits) == 139 and bits[:8] == [1, 0, 1, 1, 1, 1, 0, 1], "output frame")


def test_sequence():
    prbs = Prbs7(1)
    history = [prbs.next_bit() for _ in range(300)]
    expect(all(sequence_predicts(history[:n]) for n in range(8, 300)), "PRBS7 prediction")
    expect(history[:127] == history[127:254], "PRBS7 period")
    expect(not sequence_predicts([1, 1, 1, 1, 1, 1, 1, 1]), "static sequence bit")
    expect(not sequence_predicts([0] * 8), "zero predictor state")


def test_picker():
    rng = random.Random(7)
    clock_ps = 7500
    for ppm, jitter in ((0, 0), (100, 300), (-100, 300), (200, 0), (-200, 0),
                        (2000, 500), (-2000, 500), (5000, 0)):
        bits = [rng.getrandbits(1) for _ in range(6000)]
        bit_ps = 4 * clock_ps * 1_000_000 / (1_000_000 + ppm)
        edges = sender_edges(len(bits), bit_ps, rng.randint(0, 29999) + 0.5, jitter, rng)
        cycles = int(edges[-1] // clock_ps)
        decided = [bit for _, bit in pick_bits(sample_line(bits, edges, clock_ps, cycles))]
        text = "".join(map(str, decided))
        body = "".join(map(str, bits[50:5950]))
        expect(body in text, f"picker dropped or repeated a bit at {ppm} ppm")
        start = text.index(body)
        expect(text.find(body, start + 1) < 0, "ambiguous picker alignment")


def test_lock():
    lane = 4
    bits, headers = sender_stream(lane, 40, 0x35)
    expect(find_lock(bits, lane) == headers[15], "lock at the sixteenth header")

    def static_slots(_number):
        lookalike = [0, 1, 0, 1, 1, 1, 0, 0, 1]
        body = [random.Random(99).getrandbits(1) for _ in range(SLOTS)]
        body[20:29] = lookalike
        return vector_from_bits(body)

    bits, headers = sender_stream(lane, 40, 0x35, slot_of=static_slots)
    expect(find_lock(bits, lane, headers[0] + 1) == headers[16], "static look-alike took the lock")

    def toggling_slots(number):
        body = bits_from_vector(static_slots(number))
        body[28] = number & 1
        return vector_from_bits(body)

    bits, headers = sender_stream(lane, 40, 0x35, slot_of=toggling_slots)
    expect(find_lock(bits, lane, headers[0] + 1) == headers[16], "toggling look-alike took the lock")

    # A look-alike that carries a PRBS7 sequence of its own does lock
    fake = Prbs7(0x2A)
    fake_bits = [fake.next_bit() for _ in range(40)]

    def sequenced_slots(number):
        body = bits_from_vector(static_slots(number))
        body[28] = fake_bits[number]
        return vector_from_bits(body)

    bits, headers = sender_stream(lane, 40, 0x35, slot_of=sequenced_slots)
    expect(find_lock(bits, lane, headers[0] + 1) == headers[15] + 8 + 21,
           "sequenced look-alike did not lock")

    bits, headers = sender_stream(0, 40, 0x11, type_of=lambda n: TYPE_CONFIG if n == 3 else TYPE_DATA)
    expect(find_lock(bits, 0) == headers[15], "configuration frame breaks lane 0 lock")
    expect(find_lock(bits, 1) == headers[19], "configuration type accepted on lane 1")


def test_hand_off():
    starts = [1000 + FRAME_CYCLES * k for k in range(20)]
    written = [1000 - 39 + FRAME_CYCLES * k for k in range(10)]
    carried, slips = hand_off(written, starts)
    expect(carried[0] == 1 and carried[-1] == 10 and slips == 0, "one cycle past the margin")
    written = [1000 - 40 + FRAME_CYCLES * k for k in range(10)]
    carried, _ = hand_off(written, starts)
    expect(carried[0] == 0, "exactly at the margin")
    written = [1000 - 60 + (FRAME_CYCLES + 5) * k for k in range(14)]
    carried, slips = hand_off(written, starts)
    expect(slips == 1 and carried[13] == carried[12] + 2, "late lane repeats one frame")
    expect(choose_idle(1000, 1011, 0) == 3 and choose_idle(1000, 1002, 0) == 1,
           "output idle choice")


def test_status_pages():
    aligned = [1] * LANES
    page = status_page_zero(aligned, True, 1, 7, True, 5, 1, 2)
    expect(get_field(page, 0, 24) == 0xFFFFFF, "aligned flags")
    expect(get_field(page, 26, 5) == 7 and get_field(page, 31, 1) == 1, "reference lane")
    expect(get_field(page, 32, 8) == 5 and get_field(page, 40, 8) == 1, "packet counters")
    expect(get_field(page, 56, 24) == 0, "lost flags without a loss")
    expect(get_field(page, 80, 8) == 0x30 and get_field(page, 88, 8) == 0x00, "revision ID")
    lost = [0] * LANES
    lost[0] = 1
    lost[23] = 1
    page = status_page_zero([0] * LANES, False, 0, 0, False, 0, 0, 0, lost)
    expect(get_field(page, 56, 24) == 0x800001, "lost flags of lanes 0 and 23")
    expect(get_field(page, 80, 16) == 0x3000, "revision ID beside lost flags")
    expect(get_field(page, 96, 32) == 0, "slots above the revision ID")
    expect(lane_flag_mask(LOST_SLOT, [1]) == 1 << (SLOTS - 1 - 57), "flag mask of lane 1")
    slips = [0] * LANES
    errors = [0] * LANES
    slips[23] = 300
    errors[17] = 2
    page = status_page_lanes(3, slips, errors)
    expect(get_field(page, 112, 8) == 255, "slip counter saturates")
    expect(get_field(page, 24, 8) == 2, "header errors of lane 17")


def self_test():
    for test in (test_crc, test_packets, test_crossbar, test_sequence,
                 test_picker, test_lock, test_hand_off, test_status_pages):
        test()
        print(f"model {test.__name__[5:]}: ok")
    print("MODEL PASS")


# ------------------------------------------------------------------
# Checks of generated packet streams
# ------------------------------------------------------------------

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def check_packets(packet_path, meta_path):
    """Every packet's CRC agrees with its class; returns the error count."""
    packets = read_hex(packet_path)
    metas = read_hex(meta_path)
    errors = 0
    if len(packets) != len(metas):
        print(f"{packet_path}: {len(packets)} packets but {len(metas)} classes")
        return 1
    for number, (packet, meta) in enumerate(zip(packets, metas)):
        kind = meta >> 12
        if kind in (KIND_PHASE, KIND_RESET):
            continue
        bad = kind == KIND_CRC
        if packet_crc_ok(packet) == bad:
            print(f"{packet_path}: packet {number} {packet:032x} has a "
                  f"{'good' if bad else 'bad'} CRC against class {kind}")
            errors += 1
    return errors


def main(argv=None):
    parser = argparse.ArgumentParser(description="Phenakite-CDR reference model")
    parser.add_argument("--check-packets", nargs=2, metavar=("PACKETS", "META"),
                        help="verify the CRC of every packet of a generated stream")
    arguments = parser.parse_args(argv)
    if arguments.check_packets:
        errors = check_packets(*arguments.check_packets)
        print("PACKETS PASS" if errors == 0 else f"PACKETS FAIL ({errors})")
        return 0 if errors == 0 else 1
    try:
        self_test()
    except SelfTestError as error:
        print(f"MODEL FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
