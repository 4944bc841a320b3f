PRBS = 217
SYMBOLS = 14
POSITIONS = 280
CONFIG_EAXC = 0xFFFF

# REGISTERS
ID = 0x0000
SYMBOL = 0x0004
STATUS = 0x0008
UPLANE_NO_MATCH = 0x0010
UPLANE_RANGE = 0x0014
UPLANE_WINDOW = 0x0018
UPLANE_UNALIGNED = 0x001C
CPLANE_FULL = 0x0020
CPLANE_LATE = 0x0024
MALFORMED = 0x0028
RSP_DROPPED = 0x002C
STROBE_DROPPED = 0x0030
COUNTERS = (UPLANE_NO_MATCH, UPLANE_RANGE, UPLANE_WINDOW, UPLANE_UNALIGNED, CPLANE_FULL, CPLANE_LATE,
            MALFORMED, RSP_DROPPED, STROBE_DROPPED)
ID_VALUE = 0x50524258

# COMMAND OPCODES
REGISTER_WRITE = 0x01
REGISTER_READ = 0x02
WEIGHT_WRITE = 0x03


# POSITIONS

def position(subframe, slot_id, symbol):
    return (subframe * 2 + slot_id) * SYMBOLS + symbol


def split_position(pos):
    pos %= POSITIONS
    slot_index, symbol = divmod(pos, SYMBOLS)
    subframe, slot_id = divmod(slot_index, 2)
    return subframe, slot_id, symbol


def slot_of(pos):
    subframe, slot_id, _ = split_position(pos)
    return (subframe << 2) | slot_id


def symbol_register(pos):
    subframe, slot_id, symbol = split_position(pos)
    return (((subframe << 2) | slot_id) << 4) | symbol


# BEATS

def beats_of(data):
    """(tdata, tkeep, tlast) of a packet, byte k on lane k mod 16 of beat k / 16."""
    beats = []
    for start in range(0, len(data), 16):
        chunk = data[start:start + 16]
        beats.append((int.from_bytes(chunk.ljust(16, b"\0"), "little"), (1 << len(chunk)) - 1, start + 16 >= len(data)))
    return beats


# PACKETS

def ecpri_header(message_type, payload_bytes, eaxc, revision=1, c_bit=0, size=None):
    size = payload_bytes + 4 if size is None else size
    sequence = (size * 37 + eaxc) & 0xFFFF
    return bytes([(revision << 4) | c_bit, message_type]) + size.to_bytes(2, "big") + eaxc.to_bytes(2, "big") + \
        sequence.to_bytes(2, "big")


def section_field(section_id, start_prb, rb=0, sym_inc=0):
    return ((section_id << 12) | (rb << 11) | (sym_inc << 10) | start_prb).to_bytes(3, "big")


def cplane_packet(layer, pos, records, start_symbol=None, direction=1, version=1, section_type=1, sections=None,
                  revision=1, c_bit=0, message_type=2, size=None, subframe=None, slot_id=None, cut=None):
    """records: dicts with section_id, start_prb, prb_count, symbol_count, beam and optional rb, sym_inc, ef."""
    frame_subframe, frame_slot, symbol = split_position(pos)
    subframe = frame_subframe if subframe is None else subframe
    slot_id = frame_slot if slot_id is None else slot_id
    symbol = symbol if start_symbol is None else start_symbol
    body = bytes([(direction << 7) | (version << 4) | (pos & 0xF), (pos * 3) & 0xFF])
    body += ((subframe << 12) | (slot_id << 6) | symbol).to_bytes(2, "big")
    body += bytes([len(records) if sections is None else sections, section_type, 0x91, 0x5C])
    for record in records:
        body += section_field(record["section_id"], record["start_prb"], record.get("rb", 0), record.get("sym_inc", 0))
        body += bytes([record["prb_count"] & 0xFF])
        body += ((((record["section_id"] * 29) & 0xFFF) << 4) | record["symbol_count"]).to_bytes(2, "big")
        body += ((record.get("ef", 0) << 15) | record["beam"]).to_bytes(2, "big")
    data = ecpri_header(message_type, len(body), 0x1200 | layer, revision, c_bit, size) + body
    return data if cut is None else data[:cut]


def prb_bytes(exponent, mantissas):
    """28 bytes: exponent, then 24 nine-bit mantissas as a big-endian bit stream."""
    stream = 0
    for value in mantissas:
        stream = (stream << 9) | (value & 0x1FF)
    return bytes([exponent & 0x0F | 0x50]) + stream.to_bytes(27, "big")


def uplane_packet(layer, pos, sections, direction=1, version=1, revision=1, c_bit=0, message_type=0, size=None,
                  symbol=None, cut=None):
    """sections: dicts with section_id, start_prb, prb_count (0 for the rest of the carrier) and prbs (list of bytes)."""
    subframe, slot_id, pos_symbol = split_position(pos)
    symbol = pos_symbol if symbol is None else symbol
    body = bytes([(direction << 7) | (version << 4) | ((pos >> 2) & 0xF), (pos * 5) & 0xFF])
    body += ((subframe << 12) | (slot_id << 6) | symbol).to_bytes(2, "big")
    for section in sections:
        body += section_field(section["section_id"], section["start_prb"], section.get("rb", 0), section.get("sym_inc", 0))
        body += bytes([section["prb_count"] & 0xFF])
        body += b"".join(section["prbs"])
    data = ecpri_header(message_type, len(body), 0x5600 | layer, revision, c_bit, size) + body
    return data if cut is None else data[:cut]


def command_beat(opcode, tag, address=0, data=0):
    ignored = (0xDEAD_BEEF_0BAD_F00D ^ (tag * 0x0101_0101_0101_0101)) << 64
    return (opcode | (tag << 8) | ((address & 0xFFFF) << 16) | ((data & 0xFFFFFFFF) << 32) | ignored).to_bytes(16, "little")


def config_packet(commands, cut=None):
    """commands: ('write', tag, address, data), ('read', tag, address), ('weight', tag, beam, vector), ('raw', beat)."""
    body = bytes([0xC3, 0x3C, 0xA5, 0x5A, 0x0F, 0xF0, 0x99, 0x66])
    for command in commands:
        kind = command[0]
        if kind == "write":
            body += command_beat(REGISTER_WRITE, command[1], command[2], command[3])
        elif kind == "read":
            body += command_beat(REGISTER_READ, command[1], command[2], 0x5A5A5A5A)
        elif kind == "weight":
            body += command_beat(WEIGHT_WRITE, command[1], command[2] & 0xFF, 0x12345678)
            body += command[3].to_bytes(32, "little")
        else:
            body += command[1]
    data = ecpri_header(2, len(body), CONFIG_EAXC) + body
    return data if cut is None else data[:cut]


# EXPANSION

def mantissas_of(prb):
    stream = int.from_bytes(prb[1:28], "big")
    values = []
    for index in range(24):
        raw = (stream >> (9 * (23 - index))) & 0x1FF
        values.append(raw - 512 if raw & 0x100 else raw)
    return values


def expand(prb):
    exponent = prb[0] & 0x0F
    word = 0
    for index, mantissa in enumerate(mantissas_of(prb)):
        value = max(-32768, min(32767, mantissa * (1 << exponent)))
        word |= (value & 0xFFFF) << (16 * index)
    return word


# MODEL

class Record:
    def __init__(self, layer, slot, start_symbol, symbol_count, section_id, start_prb, prb_count, beam):
        self.layer, self.slot, self.section_id = layer, slot, section_id
        self.start_symbol, self.symbol_count = start_symbol, symbol_count
        self.start_prb, self.prb_count, self.beam = start_prb, prb_count, beam
        self.fill = {}                       # position: fill offset

    def last_position(self):
        subframe, slot_id = self.slot >> 2, self.slot & 3
        return position(subframe, slot_id, self.start_symbol + self.symbol_count - 1)


class Transfer:
    """One expected IQ transfer that carries a delivered PRB."""

    def __init__(self, index, data, layer, opens, loose=False, first=False):
        self.index, self.data, self.layer, self.opens = index, data, layer, opens
        self.loose, self.first = loose, first


class Drain:
    def __init__(self, pos):
        self.pos = pos
        self.transfers = []                  # delivered PRBs only; the rest are zero-filled
        self.vectors = []                    # [layer, vector, optional, beam, vector of a racing write]
        self.mode = "strict"                 # strict, cut (may turn to zeros), truncated (may stop)


class Prbx:
    def __init__(self, sections=48, clear_on_read=False):
        self.sections = sections
        self.clear_on_read = clear_on_read   # counter rule of release 1.2.1 and prbx96
        self.weights = [0] * 256
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.responses = []                  # (beat of the command's last beat, data, mask, timed, counted by the bench)
        self.rsp_hold = False
        self.rsp_timed = True
        self.rsp_queue = []
        self.drains = []
        self.reset_core()

    # RESETS
    def clear_position(self):
        self.table = [None] * self.sections
        self.buffers = {}                    # (layer, position): {prb: (bytes, entry, beam, loose, first)}
        self.symbol_valid = False
        self.symbol_pos = 0
        self.abandon()

    def abandon(self):
        if getattr(self, "draining", False) and self.drains:
            self.drains[-1].mode = "truncated"
        self.draining = False

    def reset_core(self):
        self.clear_position()
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.rsp_queue = []

    def reset_bf(self):
        self.clear_position()

    def count(self, name, amount=1):
        self.counters[name] = min(0xFFFF, self.counters[name] + amount)

    # RESPONSES
    def respond(self, beat, data, mask=(1 << 64) - 1):
        if self.rsp_hold:
            if len(self.rsp_queue) < 8:
                self.rsp_queue.append((beat, data, mask, False, False))
            else:
                self.count(RSP_DROPPED)
        else:
            self.responses.append((beat, data, mask, self.rsp_timed, False))

    def hold_responses(self, hold):
        self.rsp_hold = hold
        if not hold:
            self.responses += self.rsp_queue
            self.rsp_queue = []

    # PACKETS
    def packet(self, data, first_beat=0, loose=False, empty_last=False, short_first=False):
        """empty_last: the packet ends with a beat that has no byte enables. short_first: the first beat is not the
        last and lacks byte enables, so the fault comes ahead of every field and nothing of the packet is kept."""
        eaxc = int.from_bytes(data[4:6], "big") if len(data) >= 6 else 0
        size = int.from_bytes(data[2:4], "big") if len(data) >= 4 else 0
        if (short_first or len(data) < 16 or data[0] >> 4 != 1 or data[0] & 1 or data[1] not in (0, 2)
                or (eaxc == CONFIG_EAXC and data[1] == 0)):
            self.count(MALFORMED)
            return
        end = min(len(data), size + 4)
        faulty = size + 4 != len(data) or empty_last
        if eaxc == CONFIG_EAXC:
            faulty |= self.config(data[:end], first_beat)
        elif data[1] == 2:
            faulty |= self.cplane(data[:end], eaxc & 3)
        else:
            faulty |= self.uplane(data[:end], eaxc & 3, loose)
        if faulty:
            self.count(MALFORMED)

    def header_position(self, data):
        if len(data) < 12 or data[8] >> 7 != 1 or (data[8] >> 4) & 7 != 1:
            return None
        field = int.from_bytes(data[10:12], "big")
        subframe, slot_id, symbol = field >> 12, (field >> 6) & 0x3F, field & 0x3F
        if subframe > 9 or slot_id > 1 or symbol > 13:
            return None
        return subframe, slot_id, symbol

    def cplane(self, data, layer):
        """Stores the records; returns whether the packet is faulty."""
        header = self.header_position(data)
        if header is None or len(data) < 16 or data[13] != 1:
            return True
        subframe, slot_id, start_symbol = header
        count = data[12]
        for index in range(count):
            offset = 16 + 8 * index
            if offset + 8 > len(data):
                return True
            field = int.from_bytes(data[offset:offset + 3], "big")
            section_id, rb, sym_inc, start = field >> 12, (field >> 11) & 1, (field >> 10) & 1, field & 0x3FF
            prbs = data[offset + 3]
            symbols = int.from_bytes(data[offset + 4:offset + 6], "big") & 0xF
            beam_field = int.from_bytes(data[offset + 6:offset + 8], "big")
            if rb or sym_inc or start > 216:
                return True
            prbs = prbs or PRBS - start
            if start + prbs > PRBS or symbols < 1 or start_symbol + symbols > SYMBOLS or beam_field >> 15:
                return True
            self.store(Record(layer, (subframe << 2) | slot_id, start_symbol, symbols, section_id, start, prbs,
                              beam_field & 0xFF))
        return len(data) != 16 + 8 * count

    def store(self, record):
        distance = (record.last_position() - self.symbol_pos) % POSITIONS
        if not self.symbol_valid or distance >= 28:
            self.count(CPLANE_LATE)
            return
        for entry in range(self.sections):
            if self.table[entry] is None:
                self.table[entry] = record
                return
        self.count(CPLANE_FULL)

    def lookup(self, layer, slot, symbol, section_id):
        for entry, record in enumerate(self.table):
            if (record is not None and record.layer == layer and record.slot == slot and record.section_id == section_id
                    and record.start_symbol <= symbol < record.start_symbol + record.symbol_count):
                return entry, record
        return None, None

    def uplane(self, data, layer, loose):
        header = self.header_position(data)
        if header is None:
            return True
        subframe, slot_id, symbol = header
        pos = position(subframe, slot_id, symbol)
        offset = 12
        if offset >= len(data):
            return True
        while offset < len(data):
            if offset + 4 > len(data):
                return True
            field = int.from_bytes(data[offset:offset + 3], "big")
            section_id, rb, sym_inc, start = field >> 12, (field >> 11) & 1, (field >> 10) & 1, field & 0x3FF
            count = data[offset + 3]
            if rb or sym_inc or start > 216:
                return True
            count = count or PRBS - start
            if start + count > PRBS:
                return True
            offset += 4
            target = self.check_section(layer, pos, (subframe << 2) | slot_id, symbol, section_id, start, count)
            first = True
            for index in range(count):
                if offset + 28 > len(data):
                    return True
                if target is not None:
                    entry, record = target
                    self.buffers.setdefault((layer, pos), {})[start + index] = (
                        data[offset:offset + 28], entry, record.beam, loose, loose and first)
                    first = False
                offset += 28
        return False

    def check_section(self, layer, pos, slot, symbol, section_id, start, count):
        if not self.symbol_valid:
            self.count(UPLANE_UNALIGNED)
            return None
        if not (pos == self.symbol_pos or (pos == (self.symbol_pos + 1) % POSITIONS and not self.draining)):
            self.count(UPLANE_WINDOW)
            return None
        entry, record = self.lookup(layer, slot, symbol, section_id)
        if record is None:
            self.count(UPLANE_NO_MATCH)
            return None
        fill = record.fill.get(pos, record.start_prb)
        if start < record.start_prb or start + count > record.start_prb + record.prb_count or start < fill:
            self.count(UPLANE_RANGE)
            return None
        record.fill[pos] = start + count
        return entry, record

    # CONFIGURATION
    def config(self, data, first_beat):
        """Runs the commands; returns whether the last one is incomplete."""
        offset = 16
        while offset + 16 <= len(data):
            beat = data[offset:offset + 16]
            opcode, tag = beat[0], beat[1]
            address = int.from_bytes(beat[2:4], "little")
            value = int.from_bytes(beat[4:8], "little")
            last_beat = first_beat + (offset + 15) // 16
            if opcode == WEIGHT_WRITE:
                if offset + 48 > len(data):
                    break
                self.weights[beat[2]] = int.from_bytes(data[offset + 16:offset + 48], "little")
                if self.draining:
                    for vector in self.drains[-1].vectors:
                        if vector[3] == beat[2]:
                            vector[4] = self.weights[beat[2]]
                self.respond(last_beat + 2, 0x83 | (tag << 8) | (address << 16))
                offset += 48
                continue
            if opcode == REGISTER_WRITE:
                self.write(address, value)
                self.respond(last_beat, 0x81 | (tag << 8) | (address << 16))
            elif opcode == REGISTER_READ:
                self.respond(last_beat, 0x82 | (tag << 8) | (address << 16) | (self.read(address) << 32))
            else:
                self.respond(last_beat, 0xFF | (tag << 8), 0xFFFF)
            offset += 16
        return offset != len(data)

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == SYMBOL:
            return (self.symbol_valid << 31) | symbol_register(self.symbol_pos)
        if address == STATUS:
            return int(self.draining)
        if address in self.counters:
            value = self.counters[address]
            if self.clear_on_read and self.queue_takes():
                self.counters[address] = 0
            return value
        return 0

    def queue_takes(self):
        """Whether the response queue takes the next response. A read is answered right after it is made, so this
        decides whether the read clears its counter."""
        return not self.rsp_hold or len(self.rsp_queue) < 8

    def write(self, address, value):
        if address == SYMBOL:
            symbol, slot = value & 0xF, (value >> 4) & 0x3F
            if symbol > 13 or slot & 3 > 1 or slot >> 2 > 9:
                return
            self.symbol_valid = True
            self.symbol_pos = position(slot >> 2, slot & 3, symbol)
            self.table = [None] * self.sections
            self.buffers = {}
            if self.draining:
                self.drains[-1].mode = "cut"
        elif address in self.counters:
            self.counters[address] = 0

    # DRAINS
    def strobe(self):
        """Returns the drain that the strobe starts, or None."""
        if not self.symbol_valid or self.draining:
            self.count(STROBE_DROPPED)
            return None
        pos = self.symbol_pos
        self.symbol_pos = (pos + 1) % POSITIONS
        self.draining = True
        drain = Drain(pos)
        previous = [None] * 4
        for prb in range(PRBS):
            for layer in range(4):
                stored = self.buffers.get((layer, pos), {}).get(prb)
                if stored is None:
                    continue
                data, entry, beam, loose, first = stored
                opens = previous[layer] is None or previous[layer] != entry
                previous[layer] = entry
                if opens:
                    drain.vectors.append([layer, self.weights[beam], loose, beam, None])
                drain.transfers.append(Transfer(4 * prb + layer, expand(data), layer, opens, loose, first))
        for layer in range(4):
            self.buffers.pop((layer, pos), None)
        self.drains.append(drain)
        return drain

    def drain_end(self):
        if not self.draining:
            return
        self.draining = False
        drained = self.drains[-1].pos
        for entry, record in enumerate(self.table):
            if record is not None and record.last_position() == drained:
                self.table[entry] = None

    def used_entries(self):
        return sum(record is not None for record in self.table)
