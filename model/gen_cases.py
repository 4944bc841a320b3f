#!/usr/bin/env python3

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from prbx_model import (COUNTERS, CPLANE_FULL, CPLANE_LATE, ID, MALFORMED, PRBS, RSP_DROPPED, STATUS, STROBE_DROPPED,
                        SYMBOL, UPLANE_NO_MATCH, UPLANE_RANGE, UPLANE_UNALIGNED, UPLANE_WINDOW, Prbx, beats_of,
                        config_packet, cplane_packet, position, prb_bytes, symbol_register, uplane_packet)

OUT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

# BENCH OPERATIONS
SEND, IDLE, IDLE_BF, DELAY_PS, STROBE, WAIT_IQ, WAIT_RSP, RESET, READY, MODE, WAIT_FH, END, INFO, REPEAT, WAIT_RESET, \
    TEST_MODE, SCAN_CLOCK, SCAN_ENABLE, EXPECT, SCAN_PROBE, SCAN_PREPARE = range(1, 22)
BACKGROUND, BURST = 1, 2
EXPECT_DRAIN = 1
CORE, BF, HELD = 1, 2, 4
HIGH, LOW, RANDOM, SPARSE, ALTERNATE = range(5)
IGNORE, COMPARE, CLOSE = range(3)
HELD_RESPONSE, HELD_TRANSFER = 1, 2
UNCHAINED = 0x80                             # step skipped where the netlist has scan chains
DRAIN_MODES = {"strict": 0, "cut": 1, "truncated": 2}

# C-plane inserts become visible within SECTIONS / 2 + 8 cycles, plus one for each U-plane header in between.
# configure() changes the table size and the counter rule. With these defaults the cases are release 1.2's. A
# larger table adds symbols 6 to 9 to the workload, with every entry in use and a section header every second beat,
# and a fill of the whole table at line rate to the table case, where the last two records find it full and the
# records in entries 64 and up are looked up. The two-symbol records of the table case use every entry too. Reads
# that clear add counter_reads() to the config case.
SECTIONS = 48
VISIBLE = SECTIONS // 2 + 8
CLEAR_ON_READ = False
COMMAND = "model/gen_cases.py"

# Release 1.2's case files stay as released, so steps added since go in only where the table or the counter rule
# differ from release 1.2's.
EXTENDED = False


def random_prb(rng, exponent=None):
    exponent = rng.choice([0, 1, 2, 3, 4, 5, 6, 7, 7, 8, 12, 15]) if exponent is None else exponent
    return prb_bytes(exponent, [rng.randrange(-256, 256) for _ in range(24)])


def random_vector(rng):
    return rng.getrandbits(256)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = Prbx(SECTIONS, CLEAR_ON_READ)
        self.program = []
        self.beats = []                      # (idle, tlast, tkeep, tdata)
        self.tag = 0

    # PROGRAM
    def op(self, code, flags=0, a=0, b=0):
        self.program.append((code, flags, a, b))

    def idle(self, cycles):
        self.op(IDLE, a=cycles)

    def idle_bf(self, cycles):
        self.op(IDLE_BF, a=cycles)

    def delay_ps(self, picoseconds):
        self.op(DELAY_PS, a=picoseconds)

    def mode(self, value):
        self.op(MODE, a=value)

    def ready(self, iq=HIGH, bw=HIGH, rsp=HIGH, seed=1):
        if rsp == LOW and not self.model.rsp_hold:
            self.wait_rsp(extra=0)
        self.op(READY, a=iq | (bw << 4) | (rsp << 8), b=seed)
        self.model.rsp_timed = rsp == HIGH
        self.model.hold_responses(rsp == LOW)

    def send(self, packets, background=False, burst=False, modelled=True, loose=False, gap=0, first_gap=0, inner=None,
             jitter=0, empty_last=False, first_keep=None):
        """Queues packets on the fronthaul; gap idle cycles go ahead of every packet but the first, inner gives
        idle cycles ahead of beats counted from the first beat of this send, and jitter drops fh_tvalid for up
        to that many cycles ahead of one beat in four. empty_last ends every packet with a beat that has no byte
        enables. first_keep replaces the byte enables of every packet's first beat, whose data stays whole."""
        first = len(self.beats)
        for number, data in enumerate(packets):
            base = len(self.beats)
            for index, (tdata, tkeep, tlast) in enumerate(beats_of(data)):
                idle = (first_gap if number == 0 else gap) if index == 0 else 0
                idle += (inner or {}).get(len(self.beats) - first, 0)
                if jitter and self.rng.randrange(4) == 0:
                    idle += self.rng.randrange(1, jitter + 1)
                if index == 0 and first_keep is not None:
                    assert not tlast, "a packet of one beat has no first beat to shorten"
                    tkeep = first_keep
                self.beats.append((idle, tlast and not empty_last, tkeep, tdata))
            if empty_last:
                assert len(data) % 16 == 0, "only a packet of whole beats can end with an empty beat"
                self.beats.append((0, True, 0, 0))
            if modelled:
                self.model.packet(data, base, loose, empty_last, first_keep is not None and first_keep != 0xFFFF)
        self.op(SEND, (BACKGROUND if background else 0) | (BURST if burst else 0), first, len(self.beats) - first)
        return first

    def repeat(self, data, times):
        """Sends one packet back to back times over, from one copy of its beats."""
        first = len(self.beats)
        for tdata, tkeep, tlast in beats_of(data):
            self.beats.append((0, tlast, tkeep, tdata))
        for _ in range(times):
            self.model.packet(data, first)
        self.op(REPEAT, 0, first, (times << 12) | (len(self.beats) - first))

    def clean(self):
        """Checks that the model saw no error so far, for cases whose traffic is all meant to be delivered."""
        counted = {hex(address): value for address, value in self.model.counters.items() if value}
        assert not counted, f"{self.name}: the model counted {counted}"

    def wait_fh(self):
        self.op(WAIT_FH)

    def next_tag(self):
        self.tag = (self.tag + 1) & 0xFF
        return self.tag

    def config(self, commands, quiet=64, **options):
        """Sends one configuration packet. Reads wait until earlier traffic has settled in the counters."""
        if quiet and any(command[0] == "read" for command in commands):
            self.idle(quiet)
        listed = []
        for command in commands:
            if command[0] in ("write", "read", "weight"):
                listed.append((command[0], self.next_tag()) + tuple(command[1:]))
            else:
                listed.append(command)
        return self.send([config_packet(listed)], **options)

    def write(self, address, data):
        self.config([("write", address, data)])

    def read(self, *addresses):
        self.config([("read", address) for address in addresses])

    def read_counters(self):
        self.read(*COUNTERS)

    def clear_counters(self):
        self.config([("write", address, 0) for address in COUNTERS])

    def weights(self, beams, quiet=0):
        commands = []
        for beam in beams:
            commands.append(("weight", beam, random_vector(self.rng)))
        for start in range(0, len(commands), 32):
            self.config(commands[start:start + 32], quiet=quiet)

    def strobe(self, width=1, modelled=True):
        drain = self.model.strobe() if modelled else None
        self.op(STROBE, EXPECT_DRAIN if drain is not None else 0, width)
        return drain

    def wait_drain(self, extra=48):
        """Waits for the output of the running drain, then for the core to free its entries."""
        self.op(WAIT_IQ, a=extra)
        self.model.drain_end()

    def wait_rsp(self, extra=16):
        self.op(WAIT_RSP, a=len(self.model.responses) + len(self.model.rsp_queue), b=extra)

    def reset(self, core=0, bf=0, core_rise_ps=0, bf_rise_ps=0, modelled=True, background=False):
        """Holds core_rst_n for core cycles and bf_rst_n for bf cycles, both falling now. Responses that are
        already due are collected first, since the reset would drop them."""
        code, flags = self.program[-1][:2]
        if self.model.responses and not (code == SEND and flags & BACKGROUND):
            self.wait_rsp(extra=0)
        flags = (CORE if core else 0) | (BF if bf else 0) | (HELD if background else 0)
        self.op(RESET, flags, (core << 12) | bf, (bf_rise_ps << 12) | core_rise_ps)
        if modelled:
            if core:
                self.model.reset_core()
            elif bf:
                self.model.reset_bf()

    def dummy(self):
        """A packet that the parser may discard after a core reset: configuration with no command."""
        self.send([config_packet([])], modelled=False)

    # FILES
    def write_files(self):
        self.op(END)
        os.makedirs(OUT, exist_ok=True)
        stamp = f"// Generated by {COMMAND}, case {self.name}. Do not edit.\n"
        iq, bw, drains = [], [], []
        for drain in self.model.drains:
            iq_start, bw_start = len(iq), len(bw)
            for transfer in drain.transfers:
                tuser = (int(transfer.opens) << 2) | transfer.layer
                flags = int(transfer.loose) | (int(transfer.first) << 1)
                iq.append(f"{flags:02x}{transfer.index:04x}{tuser:02x}{transfer.data:096x}")
            optional = drain.mode != "strict"
            for layer, vector, loose, _, racing in drain.vectors:
                flags = int(loose or optional) | (2 if racing is not None else 0)
                bw.append(f"{flags:02x}{layer:02x}{vector:064x}{racing or 0:064x}")
            drains.append(f"{DRAIN_MODES[drain.mode]:08x}{iq_start:08x}{len(iq):08x}{bw_start:08x}{len(bw):08x}")
        rsp = []
        for beat, data, mask, timed, counted in self.model.responses:
            flags = int(timed) | (2 if counted else 0)
            rsp.append(f"{flags:02x}{beat:06x}{mask:016x}{data:016x}")
        fh = [f"{idle:02x}{int(tlast):02x}{tkeep:04x}{tdata:032x}" for idle, tlast, tkeep, tdata in self.beats]
        head = [(INFO, 0, 0, len(drains)), (INFO, 0, 1, len(bw)), (INFO, 0, 2, len(rsp)), (INFO, 0, 3, len(fh))]
        program = [f"{code:02x}{flags:02x}{a & 0xFFFFFF:06x}{b & 0xFFFFFF:06x}" for code, flags, a, b in head + self.program]
        for suffix, lines in (("prog", program), ("fh", fh), ("iq", iq), ("bw", bw), ("rsp", rsp), ("drain", drains)):
            with open(os.path.join(OUT, f"{self.name}.{suffix}.hex"), "w") as file:
                file.write(stamp + "\n".join(lines) + ("\n" if lines else ""))


def masked_read(case, address, value, mask, quiet=64):
    """A read whose response is compared only under mask (bits 63:32 carry the data)."""
    case.idle(quiet)
    tag = case.next_tag()
    first = case.send([config_packet([("read", tag, address)])], modelled=False)
    case.model.respond(first + 1, 0x82 | (tag << 8) | (address << 16) | (value << 32), 0xFFFFFFFF | (mask << 32))


def dynamic_read(case, address):
    """A read of a counter whose value the bench counts itself (sections that missed in a loose stretch)."""
    case.idle(64)
    tag = case.next_tag()
    first = case.send([config_packet([("read", tag, address)])], modelled=False)
    base = 0x82 | (tag << 8) | (address << 16)
    case.model.responses.append((first + 1, base, (1 << 64) - 1, case.model.rsp_timed, True))


# SECTION PLANS

class Plan:
    """C-plane records and the U-plane sections that deliver them, for one position."""

    def __init__(self, case, pos):
        self.case, self.pos = case, pos
        self.records = {layer: [] for layer in range(4)}     # (start symbol, dict)
        self.sections = {layer: [] for layer in range(4)}
        self.next_id = 1 + case.rng.randrange(2000)

    def record(self, layer, start, count, beam, pieces=None, symbols=1, start_symbol=None, count_field=None,
               section_id=None, deliver=True, exponent=None):
        """pieces are the U-plane sections as (start, count, count field) or None for the whole record."""
        section_id = self.next_id if section_id is None else section_id
        self.next_id += 1
        symbol = self.pos % 14 if start_symbol is None else start_symbol
        self.records[layer].append((symbol, {"section_id": section_id, "start_prb": start,
                                             "prb_count": count if count_field is None else count_field,
                                             "symbol_count": symbols, "beam": beam}))
        if deliver:
            self.deliver(layer, section_id, start, count, pieces, exponent)
        return section_id

    def deliver(self, layer, section_id, start, count, pieces=None, exponent=None):
        for piece_start, piece_count, field in pieces or [(start, count, count)]:
            prbs = [random_prb(self.case.rng, exponent) for _ in range(piece_count)]
            self.sections[layer].append({"section_id": section_id, "start_prb": piece_start, "prb_count": field,
                                         "prbs": prbs})

    def cplane(self):
        packets = []
        for layer in range(4):
            by_symbol = {}
            for symbol, record in self.records[layer]:
                by_symbol.setdefault(symbol, []).append(record)
            for symbol, records in by_symbol.items():
                for start in range(0, len(records), 64):
                    packets.append(cplane_packet(layer, self.pos, records[start:start + 64], start_symbol=symbol))
        return packets

    def uplane(self):
        return [uplane_packet(layer, self.pos, self.sections[layer]) for layer in range(4) if self.sections[layer]]


def ones(start, count):
    return [(prb, 1, 1) for prb in range(start, start + count)]


def setup(case, pos, beams=range(64)):
    case.ready()
    case.dummy()
    case.idle(8)
    case.weights(beams)
    case.write(SYMBOL, symbol_register(pos))
    case.idle(16)


# WORKLOAD

def workload():
    """Six symbols of four full layers at line rate, across a slot boundary, and four over the whole of a larger
    table."""
    case = Case("workload", 11)
    start = position(3, 1, 12)
    setup(case, start, range(96))
    beams = iter(range(96))
    plans = [Plan(case, start + step) for step in range(6)]

    # SYMBOL 0: whole carrier (count 0) and sections filling one record in order
    plan = plans[0]
    for layer in range(4):
        if layer < 2:
            plan.record(layer, 0, PRBS, next(beams), count_field=0, pieces=[(0, PRBS, 0)])
        else:
            plan.record(layer, 0, PRBS, next(beams), count_field=0, pieces=[(0, 70, 70), (70, 70, 70), (70 + 70, 77, 0)])

    # SYMBOL 1: one-PRB records on every layer, then one-PRB sections of a wide record on layer 0
    plan = plans[1]
    for layer in range(4):
        for prb in range(8):
            plan.record(layer, prb, 1, next(beams))
        plan.record(layer, 8, PRBS - 8, next(beams), pieces=ones(8, PRBS - 8) if layer == 0 else None)

    # SYMBOLS 2 TO 4: records over three symbols beside records of one symbol
    first_symbol = (start + 2) % 14
    multi = {}
    for layer in range(2):
        multi[layer] = plans[2].record(layer, 0, PRBS, next(beams), symbols=3, start_symbol=first_symbol, deliver=False)
    for step in (2, 3, 4):
        plan = plans[step]
        for layer in range(2):
            split = 60 + 20 * step + layer
            plan.deliver(layer, multi[layer], 0, PRBS, pieces=[(0, split, split), (split, PRBS - split, PRBS - split)])
        for layer in (2, 3):
            edges = [0, 54, 108, 163, PRBS] if layer == 2 else [0, 100 + step, PRBS]
            for left, right in zip(edges, edges[1:]):
                plan.record(layer, left, right - left, next(beams))

    # SYMBOL 5: as symbol 1 with the wide record on layer 3
    plan = plans[5]
    beams = iter(range(48, 96))
    for layer in range(4):
        for prb in range(100, 108):
            plan.record(layer, prb, 1, next(beams))
        plan.record(layer, 0, 100, next(beams))
        plan.record(layer, 108, PRBS - 108, next(beams), pieces=ones(108, PRBS - 108) if layer == 3 else None)

    cplane = [plan.cplane() for plan in plans]
    case.send(cplane[0] + cplane[1], burst=True)
    case.idle(VISIBLE + 40)
    case.send(plans[0].uplane(), burst=True)
    for step in range(1, 6):
        case.idle(8)
        case.strobe()
        case.idle(4)
        case.send(plans[step].uplane(), burst=True)
        case.wait_drain()
        if step + 1 < 6:
            case.send(cplane[step + 1], burst=True)
        case.idle(VISIBLE + 40)
    case.strobe()
    case.wait_drain()

    # SYMBOLS 6 TO 9: the whole table, records over all four symbols
    # Each layer holds a quarter of the entries, so every symbol has SECTIONS sections. Symbols 6 and 9 send each PRB
    # as a section of its own, a section header every second beat. Layer 3's records arrive last and in falling PRB
    # order, so the top entry opens the layer in every drain, where the reader's previous entry starts at NO_ENTRY.
    if SECTIONS > 48:
        first = start + 6
        table = Plan(case, first)
        records = []
        per_layer = SECTIONS // 4
        width = PRBS // per_layer
        for layer in range(4):
            indexes = range(per_layer) if layer < 3 else reversed(range(per_layer))
            for index in indexes:
                left = index * width
                count = PRBS - left if index == per_layer - 1 else width
                key = table.record(layer, left, count, layer * per_layer + index, symbols=4, start_symbol=first % 14,
                                   deliver=False)
                records.append((layer, key, left, count))
        plans = [Plan(case, first + step) for step in range(4)]
        for step, plan in enumerate(plans):
            for layer, key, left, count in records:
                if step in (0, 3):
                    pieces = ones(left, count)
                elif step == 1:
                    pieces = None
                else:
                    split = left + 1 + (count - 2) * layer // 3
                    pieces = [(left, split - left, split - left), (split, left + count - split, left + count - split)]
                plan.deliver(layer, key, left, count, pieces=pieces)
        case.send(table.cplane(), burst=True)
        case.idle(VISIBLE + 40)
        case.send(plans[0].uplane(), burst=True)
        for step in range(1, 4):
            case.idle(8)
            case.strobe()
            case.idle(4)
            case.send(plans[step].uplane(), burst=True)
            case.wait_drain()
        case.idle(8)
        case.strobe()
        case.wait_drain()

    case.clean()
    case.read_counters()
    case.read(SYMBOL, STATUS)
    case.wait_rsp()
    return case



# HELPERS

def quick_plan(case, pos, layout, exponent=None):
    """layout: (layer, start, count, beam) records, each delivered by one U-plane section."""
    plan = Plan(case, pos)
    for layer, start, count, beam in layout:
        plan.record(layer, start, count, beam, exponent=exponent)
    return plan


def deliver(case, plan, **options):
    case.send(plan.cplane(), jitter=options.get("jitter", 0))
    case.idle(VISIBLE + 8)
    case.send(plan.uplane(), **options)
    case.idle(16)


def drain(case):
    case.strobe()
    case.wait_drain()


def dense_layout(rng, beams):
    """One-PRB records at PRBs 0 to 7 of every layer, so a drain opens with 32 vectors, then a longer one."""
    layout = []
    for layer in range(4):
        layout += [(layer, prb, 1, rng.choice(beams)) for prb in range(8)]
        layout.append((layer, 8, 24, rng.choice(beams)))
    return layout


def packed_layout(rng, beams):
    """Twelve short records a layer packed from PRB 0, for many openings close together."""
    layout = []
    for layer in range(4):
        start = rng.randrange(3)
        for _ in range(12):
            count = rng.randrange(1, 4)
            layout.append((layer, start, count, rng.choice(beams)))
            start += count + rng.randrange(2)
    return layout


def mixed_layout(rng, beams, records=3, span=PRBS):
    """A few records on every layer with gaps between them, inside the first span PRBs."""
    layout = []
    for layer in range(4):
        edges = sorted(rng.sample(range(1, span), 2 * records))
        for index in range(records):
            layout.append((layer, edges[2 * index], edges[2 * index + 1] - edges[2 * index], rng.choice(beams)))
    return layout


# CONFIGURATION AND RESPONSES

def config():
    case = Case("config", 21)
    case.ready()
    case.dummy()
    case.idle(8)

    # registers before alignment
    masked_read(case, SYMBOL, 0, 0x80000000)
    case.read(ID, STATUS, 0x000C, 0x0034, 0x0040, 0x0100, 0xFFFC, 0x0005)
    case.config([("write", ID, 0x12345678), ("write", STATUS, 3), ("write", 0x0038, 0xFFFFFFFF)])
    case.read(ID, STATUS, 0x0038)

    # position writes, valid and out of range
    pos = position(6, 1, 5)
    case.write(SYMBOL, symbol_register(pos))
    case.read(SYMBOL)
    for bad in (0xE | (((6 << 2) | 1) << 4), 3 | (((6 << 2) | 2) << 4), 3 | (((10 << 2) | 0) << 4), 15):
        case.write(SYMBOL, bad)
    case.read(SYMBOL)
    case.write(SYMBOL, symbol_register(pos) | 0x7FFFFC00)
    case.read(SYMBOL)

    # unknown opcodes are answered with 8'hFF
    tag = case.next_tag()
    raw = [("raw", bytes([opcode, (tag + number) & 0xFF]) + bytes(14)) for number, opcode in enumerate((0x00, 0x04, 0x7F, 0x81, 0xFF))]
    case.config(raw + [("read", ID)])

    # counters clear on a write of any value
    case.send([uplane_packet(0, pos, [{"section_id": 7, "start_prb": 0, "prb_count": 1, "prbs": [random_prb(case.rng)]}])] * 3)
    case.read(UPLANE_NO_MATCH)
    case.write(UPLANE_NO_MATCH, 0xFFFFFFFF)
    case.read(UPLANE_NO_MATCH)

    # weights, then a drain that reads them
    case.weights(range(256))
    plan = quick_plan(case, pos, mixed_layout(case.rng, range(0, 128)))
    deliver(case, plan)
    drain(case)

    # weight writes during a drain go to beams that this drain does not read
    plan = quick_plan(case, pos + 1, mixed_layout(case.rng, range(0, 64)))
    deliver(case, plan)
    case.strobe()
    case.idle(40)
    case.weights(range(128, 160))
    case.read(STATUS)
    case.weights(range(160, 192))
    case.wait_drain()
    case.read(STATUS)
    plan = quick_plan(case, pos + 2, mixed_layout(case.rng, range(128, 192)))
    deliver(case, plan)
    drain(case)

    # weight writes racing a drain that reads the same beams: either vector may go out
    plan = quick_plan(case, pos + 4, dense_layout(case.rng, range(192, 200)))
    case.write(SYMBOL, symbol_register(pos + 4))
    deliver(case, plan)
    case.strobe()
    case.idle(30)
    case.weights(range(192, 200))
    case.wait_drain()
    plan = quick_plan(case, pos + 5, dense_layout(case.rng, range(192, 200)))
    deliver(case, plan)
    drain(case)

    # a SYMBOL write empties the table and the buffers
    plan = quick_plan(case, pos + 6, [(0, 0, 10, 1), (2, 30, 10, 2)])
    deliver(case, plan)
    case.write(SYMBOL, symbol_register(pos + 6))
    case.idle(16)
    case.send(plan.uplane())
    case.read(UPLANE_NO_MATCH, SYMBOL)
    drain(case)

    # a SYMBOL write during a drain empties the buffers, and the drain goes on with zeros
    plan = quick_plan(case, pos + 7, [(layer, 0, 100, 200 + layer) for layer in range(4)])
    deliver(case, plan)
    case.strobe()
    case.idle(300)
    case.write(SYMBOL, symbol_register(pos + 20))
    case.wait_drain()
    case.read(SYMBOL, STATUS)
    plan = quick_plan(case, pos + 20, mixed_layout(case.rng, range(200, 256)))
    deliver(case, plan)
    drain(case)

    # response queue of eight
    case.idle(16)
    case.ready(rsp=LOW)
    case.read(ID, SYMBOL, STATUS, UPLANE_RANGE, MALFORMED, 0x0004, 0x0000, 0x0008)
    case.idle(32)
    case.read(ID, ID, ID)
    case.idle(32)
    case.ready(rsp=HIGH)
    case.wait_rsp()
    case.read(RSP_DROPPED)
    case.write(RSP_DROPPED, 1)
    case.ready(rsp=LOW)
    case.read(*[ID] * 8)
    case.idle(32)
    case.ready(rsp=HIGH)
    case.read(RSP_DROPPED)

    # responses under back-pressure patterns, spaced so the queue never fills
    for pattern, seed in ((RANDOM, 5), (ALTERNATE, 6), (SPARSE, 7)):
        case.ready(rsp=pattern, seed=seed)
        for address in (ID, SYMBOL, STATUS, 0x0010, 0x0014, 0x0018, 0x001C, 0x0020, 0x0024):
            case.config([("read", address)], quiet=0)
            case.idle(12)
        case.config([("write", 0x0040, 1), ("read", ID)], quiet=0)
        case.idle(40)
    case.ready()
    case.wait_rsp()

    # malformed configuration: the incomplete last command is dropped
    tag = case.next_tag()
    vector = random_vector(case.rng)
    case.send([config_packet([("read", tag, ID), ("weight", tag + 1, 17, vector)], cut=16 + 16 + 16 + 16)])
    case.send([config_packet([("write", tag + 2, SYMBOL, symbol_register(pos + 30)), ("read", tag + 3, ID)], cut=16 + 16 + 8)])
    case.idle(16)
    case.read(MALFORMED, SYMBOL)
    plan = quick_plan(case, pos + 30, [(0, 0, 10, 17), (1, 5, 10, 18)])
    deliver(case, plan)
    drain(case)
    case.read_counters()
    case.wait_rsp()
    if CLEAR_ON_READ:
        counter_reads(case)
    return case


# COUNTERS CLEARED BY READS

# Cycles of core_clk from the beat that carries a command or an event to the cycle in which the registers see it. The
# interface leaves free which of two reads returns an event counted close to them, so the races below are placed by
# the RTL's pipeline depths (PRBX plan, U-plane pipeline, and the parser's and the table's registers). A change of
# these depths changes the constants.
COMMAND_DELAY = 2                            # register command
UPLANE_DELAY = 6                             # beat that completes a U-plane section header
CPLANE_DELAY = 4                             # beat that completes a C-plane record
MALFORMED_DELAY = 3                          # faulty beat

# In the table's phase SYMBOL holds the position, and the table is full, with section 5 of layer 0 over PRBs 0 to 7.
TABLE_PHASE = (UPLANE_NO_MATCH, UPLANE_RANGE, UPLANE_WINDOW, CPLANE_FULL)


def counter_event(case, address, pos, count=1):
    """A packet that counts count events in the counter at address, and the cycle of its last count from its first
    beat. Strobes and dropped responses have no packet."""
    rng = case.rng
    sections = lambda section_id, start: [{"section_id": section_id, "start_prb": start + number, "prb_count": 1,
                                           "prbs": [random_prb(rng)]} for number in range(count)]
    records = [{"section_id": 300 + number, "start_prb": number, "prb_count": 1, "symbol_count": 1, "beam": number}
               for number in range(count)]
    last_header = 2 * (count - 1)
    if address == UPLANE_UNALIGNED:
        return uplane_packet(2, pos, sections(3, 50)), last_header + UPLANE_DELAY
    if address == UPLANE_NO_MATCH:
        return uplane_packet(0, pos, sections(77, 20)), last_header + UPLANE_DELAY
    if address == UPLANE_RANGE:
        return uplane_packet(0, pos, sections(5, 100)), last_header + UPLANE_DELAY
    if address == UPLANE_WINDOW:
        return uplane_packet(1, pos + 3, sections(9, 0)), last_header + UPLANE_DELAY
    if address == CPLANE_FULL:
        return cplane_packet(3, pos, records), (count + 1) // 2 + CPLANE_DELAY
    if address == CPLANE_LATE:
        return cplane_packet(1, pos + 40, records), (count + 1) // 2 + CPLANE_DELAY
    assert address == MALFORMED and count == 1
    return uplane_packet(0, pos, sections(1, 0), revision=2)[:16], MALFORMED_DELAY


def counter_events(case, address, pos, count):
    if address == STROBE_DROPPED:
        for _ in range(count):
            case.strobe()
    elif address == RSP_DROPPED:
        held = case.model.rsp_hold
        if not held:
            case.ready(rsp=LOW)
            case.read(*[ID] * 8)
        case.read(*[ID] * count)
        if not held:
            case.idle(16)
            case.ready()
    elif address == MALFORMED:
        case.send([counter_event(case, address, pos)[0] for _ in range(count)])
    else:
        case.send([counter_event(case, address, pos, count)[0]])


def race(case, address, pos, gap, command="read", event_first=True, count=1):
    """An event packet and a command to its counter, gap idle cycles apart. The model takes them in the order of
    the cycles in which the registers see them, and takes the command first when both fall in one cycle: a read
    then returns the value before the increment, and the increment stays for the next read."""
    event, counted = counter_event(case, address, pos, count)
    tag = case.next_tag()
    access = config_packet([("read", tag, address)] if command == "read" else [("write", tag, address, 0)])
    packets = [event, access] if event_first else [access, event]
    case.idle(32)
    first = case.send(packets, modelled=False, gap=gap)
    length = len(beats_of(packets[0]))
    beats, cycles = [first, first + length], [0, length + gap]
    count_cycle = cycles[packets.index(event)] + counted
    access_cycle = cycles[packets.index(access)] + 1 + COMMAND_DELAY
    for packet in ([access, event] if access_cycle <= count_cycle else [event, access]):
        case.model.packet(packet, beats[packets.index(packet)])


def response_race(case):
    """A read of RSP_DROPPED in the cycle in which a dropped response counts. The queue holds eight responses, the
    read follows at once a command whose response it drops, and rsp_tready rises as that response is dropped, so
    the read is answered and clears the counter, which keeps the drop. The model sees the queue only as held or
    not, so the responses are set here by hand."""
    case.ready(rsp=LOW)
    case.read(*[ID] * 8)
    case.idle(16)
    dropped, tag = case.next_tag(), case.next_tag()
    first = case.send([config_packet([("read", dropped, ID)]), config_packet([("read", tag, RSP_DROPPED)])],
                      modelled=False, background=True)
    case.idle(4)
    case.op(READY, a=HIGH | (HIGH << 4) | (HIGH << 8), b=1)
    model = case.model
    value = model.counters[RSP_DROPPED]
    model.rsp_timed = True
    model.hold_responses(False)
    model.responses.append((first + 3, 0x82 | (tag << 8) | (RSP_DROPPED << 16) | (value << 32), (1 << 64) - 1,
                            False, False))
    model.counters[RSP_DROPPED] = 0
    model.count(RSP_DROPPED)
    case.read(RSP_DROPPED)


def counter_checks(case, address, pos):
    # read, then read again in the next cycle
    counter_events(case, address, pos, 3)
    case.read(address)
    counter_events(case, address, pos, 2)
    case.config([("read", address), ("read", address)])

    # a read and a write in successive cycles, either way round
    counter_events(case, address, pos, 1)
    case.config([("read", address), ("write", address, 0xFFFFFFFF)])
    counter_events(case, address, pos, 2)
    case.config([("write", address, 0), ("read", address)])

    # a read whose response finds the queue full leaves the counter
    case.ready(rsp=LOW)
    case.read(*[ID] * 8)
    counter_events(case, address, pos, 2)
    case.read(address)
    counter_events(case, address, pos, 1)
    case.idle(16)
    case.ready()
    case.read(address, RSP_DROPPED)

    # an event in the cycle of a read or a write, and a cycle or two away
    # A malformed packet counts a cycle before the earliest read that can follow it, so it never meets one. A strobe
    # crosses from bf_clk in a cycle that the case cannot place, and response_race() covers RSP_DROPPED.
    if address in (STROBE_DROPPED, RSP_DROPPED):
        return
    for gap in (0, 1, 2):
        race(case, address, pos, gap)
    race(case, address, pos, 0, event_first=False)
    race(case, address, pos, 0, command="write")
    if address in (CPLANE_FULL, CPLANE_LATE):
        race(case, address, pos, 0, count=2)
    case.read(address)


def counter_reads(case):
    """Every counter read and cleared, read with its response dropped, and read or written as it counts. A core
    reset leaves SYMBOL invalid for the first five counters. The rest need SYMBOL and a full table."""
    pos = position(2, 1, 3)
    case.reset(core=4)
    settle(case)
    case.dummy()
    for address in (UPLANE_UNALIGNED, CPLANE_LATE, MALFORMED, STROBE_DROPPED, RSP_DROPPED):
        counter_checks(case, address, pos)
    response_race(case)

    case.write(SYMBOL, symbol_register(pos))
    table = Plan(case, pos)
    table.record(0, 0, 8, 1, section_id=5, deliver=False)
    for number in range(SECTIONS - 1):
        table.record(3, number, 1, number, deliver=False)
    case.send(table.cplane())
    case.idle(VISIBLE + 8)
    for address in TABLE_PHASE:
        counter_checks(case, address, pos)
    case.read_counters()
    case.wait_rsp()


# ERROR CASES

def errors():
    case = Case("errors", 31)
    case.ready()
    case.dummy()
    case.idle(8)
    case.weights(range(64))
    pos = position(2, 0, 3)
    rng = case.rng

    # counters saturate: 258 packets of 255 records before alignment
    records = [{"section_id": number, "start_prb": number % 200, "prb_count": 1, "symbol_count": 1, "beam": 0}
               for number in range(255)]
    case.repeat(cplane_packet(2, pos, records), 258)
    case.read(CPLANE_LATE)
    case.write(CPLANE_LATE, 0)

    # before alignment
    plan = quick_plan(case, pos, [(0, 0, 20, 1), (1, 20, 20, 2)])
    deliver(case, plan)
    case.strobe()
    case.idle(64)
    case.read(UPLANE_UNALIGNED, CPLANE_LATE, STROBE_DROPPED, UPLANE_NO_MATCH)
    case.write(SYMBOL, symbol_register(pos))

    # no match, range, fill offset
    plan = Plan(case, pos)
    first = plan.record(0, 10, 50, 3, deliver=False)
    second = plan.record(1, 100, 20, 4, deliver=False)
    plan.record(2, 0, PRBS, 5, pieces=[(0, 100, 100), (150, 67, 0)])
    plan.record(3, 30, 30, 6)
    case.send(plan.cplane())
    case.idle(VISIBLE + 8)
    sections = lambda sid, start, count: {"section_id": sid, "start_prb": start, "prb_count": count,
                                          "prbs": [random_prb(rng) for _ in range(count)]}
    case.send([uplane_packet(0, pos, [sections(first, 10, 5), sections(first, 12, 4), sections(first, 15, 5),
                                      sections(first, 5, 10), sections(first, 55, 6), sections(first, 40, 10),
                                      sections(first, 20, 2), sections(first + 999, 20, 2)])])
    case.send([uplane_packet(1, pos, [sections(second, 110, 10), sections(second, 100, 10), sections(second, 119, 2)])])
    case.send(plan.uplane())
    case.send([uplane_packet(3, pos, [sections(plan.records[3][0][1]["section_id"], 30, 1)])])
    case.idle(16)
    case.read(UPLANE_NO_MATCH, UPLANE_RANGE)

    # window: early and late positions
    case.send([uplane_packet(0, pos + 2, [sections(first, 10, 2)]), uplane_packet(0, pos - 1, [sections(first, 10, 2)]),
               uplane_packet(0, pos + 100, [sections(first, 10, 2)])])
    case.read(UPLANE_WINDOW)
    drain(case)

    # a strobe during a drain is dropped and SYMBOL keeps its value
    plan = quick_plan(case, pos + 1, [(0, 0, 30, 7), (3, 200, 17, 8)])
    deliver(case, plan)
    case.strobe()
    case.idle(200)
    case.strobe()
    case.idle(200)
    case.strobe(width=3)
    case.read(STROBE_DROPPED, SYMBOL)
    case.wait_drain()
    case.read(STROBE_DROPPED, SYMBOL)

    # table full
    pos = pos + 2
    plan = Plan(case, pos)
    for number in range(SECTIONS + 3):
        plan.record(number % 4, number % 60 * 3, 3, number % 64)
    packets = plan.cplane()
    for packet in packets:
        case.send([packet])
        case.idle(VISIBLE)
    case.idle(VISIBLE)
    case.send(plan.uplane())
    case.read(CPLANE_FULL, UPLANE_NO_MATCH)
    drain(case)

    # malformed packets
    pos = pos + 1
    case.clear_counters()
    plan = Plan(case, pos)
    ids = [plan.record(layer, 20 * layer, 20, 10 + layer, deliver=False) for layer in range(4)]
    wide = plan.record(0, 100, 117, 20, deliver=False)
    case.send(plan.cplane())
    case.idle(VISIBLE + 8)
    good = lambda layer, start, count: {"section_id": ids[layer], "start_prb": start, "prb_count": count,
                                        "prbs": [random_prb(rng) for _ in range(count)]}
    bad_records = [
        cplane_packet(0, pos, [{"section_id": 901, "start_prb": 0, "prb_count": 5, "symbol_count": 1, "beam": 1}], revision=2),
        cplane_packet(0, pos, [{"section_id": 902, "start_prb": 0, "prb_count": 5, "symbol_count": 1, "beam": 1}], c_bit=1),
        cplane_packet(0, pos, [{"section_id": 903, "start_prb": 0, "prb_count": 5, "symbol_count": 1, "beam": 1}], message_type=5),
        cplane_packet(0, pos, [{"section_id": 904, "start_prb": 0, "prb_count": 5, "symbol_count": 1, "beam": 1}], direction=0),
        cplane_packet(0, pos, [{"section_id": 905, "start_prb": 0, "prb_count": 5, "symbol_count": 1, "beam": 1}], version=2),
        cplane_packet(0, pos, [{"section_id": 906, "start_prb": 0, "prb_count": 5, "symbol_count": 1, "beam": 1}], section_type=3),
        cplane_packet(0, pos, [{"section_id": 907, "start_prb": 0, "prb_count": 5, "symbol_count": 1, "beam": 1}], subframe=10),
        cplane_packet(0, pos, [{"section_id": 908, "start_prb": 0, "prb_count": 5, "symbol_count": 1, "beam": 1}], slot_id=2),
        cplane_packet(0, pos, [{"section_id": 909, "start_prb": 0, "prb_count": 5, "symbol_count": 1, "beam": 1}], start_symbol=14),
        cplane_packet(1, pos, [{"section_id": 910, "start_prb": 150, "prb_count": 5, "symbol_count": 1, "beam": 30},
                               {"section_id": 911, "start_prb": 0, "prb_count": 5, "symbol_count": 1, "beam": 1, "rb": 1}]),
        cplane_packet(1, pos, [{"section_id": 912, "start_prb": 160, "prb_count": 5, "symbol_count": 1, "beam": 31},
                               {"section_id": 913, "start_prb": 217, "prb_count": 1, "symbol_count": 1, "beam": 1}]),
        cplane_packet(1, pos, [{"section_id": 914, "start_prb": 170, "prb_count": 5, "symbol_count": 1, "beam": 32},
                               {"section_id": 915, "start_prb": 200, "prb_count": 18, "symbol_count": 1, "beam": 1}]),
        cplane_packet(1, pos, [{"section_id": 916, "start_prb": 180, "prb_count": 5, "symbol_count": 1, "beam": 33},
                               {"section_id": 917, "start_prb": 0, "prb_count": 5, "symbol_count": 0, "beam": 1}]),
        cplane_packet(2, pos, [{"section_id": 918, "start_prb": 150, "prb_count": 5, "symbol_count": 14, "beam": 34}]),
        cplane_packet(2, pos, [{"section_id": 919, "start_prb": 160, "prb_count": 5, "symbol_count": 1, "beam": 35},
                               {"section_id": 920, "start_prb": 0, "prb_count": 5, "symbol_count": 1, "beam": 1, "ef": 1}]),
        cplane_packet(2, pos, [{"section_id": 921, "start_prb": 170, "prb_count": 5, "symbol_count": 1, "beam": 36},
                               {"section_id": 922, "start_prb": 0, "prb_count": 5, "symbol_count": 1, "beam": 1, "sym_inc": 1}]),
        cplane_packet(3, pos, [{"section_id": 923, "start_prb": 150, "prb_count": 5, "symbol_count": 1, "beam": 37},
                               {"section_id": 924, "start_prb": 160, "prb_count": 5, "symbol_count": 1, "beam": 38}], sections=3),
    ]
    for packet in bad_records:
        case.send([packet])
        case.idle(8)
    case.idle(VISIBLE + 8)
    case.read(MALFORMED, CPLANE_LATE, CPLANE_FULL)
    later = lambda sid, start: {"section_id": sid, "start_prb": start, "prb_count": 5, "prbs": [random_prb(rng) for _ in range(5)]}
    case.send([uplane_packet(1, pos, [later(910, 150), later(912, 160), later(914, 170), later(916, 180)]),
               uplane_packet(2, pos, [later(919, 160), later(921, 170)]),
               uplane_packet(3, pos, [later(923, 150), later(924, 160)])])
    bad_sections = [
        uplane_packet(0, pos, [good(0, 0, 3)], revision=3),
        uplane_packet(0, pos, [good(0, 0, 3)], c_bit=1),
        uplane_packet(0, pos, [good(0, 0, 3)], direction=0),
        uplane_packet(0, pos, [good(0, 0, 3)], version=0),
        uplane_packet(0, pos, [good(0, 0, 3)], symbol=14),
        uplane_packet(0, pos, [good(0, 0, 2), dict(good(0, 2, 2), rb=1), good(0, 4, 2)]),
        uplane_packet(1, pos, [good(1, 20, 2), dict(good(1, 22, 2), start_prb=230), good(1, 24, 2)]),
        uplane_packet(2, pos, [good(2, 40, 2), {"section_id": ids[2], "start_prb": 210, "prb_count": 9, "prbs": []}]),
        uplane_packet(3, pos, [good(3, 60, 2), dict(good(3, 62, 2), sym_inc=1)]),
        uplane_packet(0, pos, [good(0, 6, 3), good(0, 9, 3)], cut=12 + 4 + 28 * 3 + 4 + 28 + 13),
        uplane_packet(1, pos, [good(1, 26, 3)], size=200),
        uplane_packet(0, pos, [{"section_id": wide, "start_prb": 100, "prb_count": 0,
                                "prbs": [random_prb(rng) for _ in range(117)]}], cut=12 + 4 + 28 * 60 + 7),
    ]
    for packet in bad_sections:
        case.send([packet])
        case.idle(8)
    case.send([uplane_packet(2, pos, [good(2, 42, 4)])], empty_last=True)
    case.idle(8)
    tag = case.next_tag()
    short = [uplane_packet(3, pos, []), uplane_packet(3, pos, [good(3, 62, 1)])[:10],
             config_packet([("read", tag, ID)])[:8] + bytes(4),
             config_packet([("write", tag, UPLANE_RANGE, 0), ("read", tag + 1, ID)]),
             uplane_packet(3, pos, [good(3, 62, 1)])]
    short[3] = bytes([0x21]) + short[3][1:]
    short[4] = short[4][:4] + bytes([0xFF, 0xFF]) + short[4][6:]
    for packet in short + [bytes([0x11]) + config_packet([("read", tag + 2, ID)])[1:]]:
        case.send([packet])
        case.idle(8)
    case.read(MALFORMED, UPLANE_RANGE, UPLANE_NO_MATCH, UPLANE_WINDOW)
    drain(case)

    # late C-plane records are dropped and hold no entry
    pos = pos + 1
    case.clear_counters()
    plan = Plan(case, pos - 1)
    plan.record(0, 0, 10, 1, deliver=False)
    case.send(plan.cplane())
    plan = Plan(case, pos + 28)
    plan.record(0, 0, 10, 1, deliver=False)
    case.send(plan.cplane())
    plan = Plan(case, pos + 27)
    kept = plan.record(0, 0, 10, 2, deliver=False)
    case.send(plan.cplane())
    case.idle(VISIBLE + 8)
    case.read(CPLANE_LATE, CPLANE_FULL)
    plan = Plan(case, pos)
    width = min(10, PRBS // -(-SECTIONS // 4))
    for number in range(SECTIONS - 1):
        plan.record(number % 4, (number // 4) * width, width, number % 64)
    for packet in plan.cplane():
        case.send([packet])
        case.idle(VISIBLE)
    case.send(plan.uplane())
    case.read(CPLANE_LATE, CPLANE_FULL, UPLANE_NO_MATCH)
    drain(case)

    # keys: the top section ID, beam ID bits 14:8 ignored, another layer, a symbol outside the record
    pos = pos + 1
    case.clear_counters()
    plan = Plan(case, pos)
    plan.record(0, 0, 10, 0x7F21)
    plan.record(1, 5, 10, 6, section_id=4095)
    other = plan.record(2, 20, 10, 7)
    deliver(case, plan)
    case.send([uplane_packet(3, pos, [{"section_id": other, "start_prb": 20, "prb_count": 2,
                                       "prbs": [random_prb(rng) for _ in range(2)]}]),
               uplane_packet(2, pos + 1, [{"section_id": other, "start_prb": 20, "prb_count": 2,
                                           "prbs": [random_prb(rng) for _ in range(2)]}])])
    case.read(UPLANE_NO_MATCH, UPLANE_WINDOW)

    # strobes two bf_clk cycles apart: the second finds the drain running
    case.strobe()
    case.strobe()
    case.wait_drain()
    case.read(STROBE_DROPPED, SYMBOL)

    # PRB ranges through every slot of the insert queue
    # After a SYMBOL write the queue's SECTIONS / 2 + 2 slots (PRBX plan, What grows) take one record each in
    # arrival order. Each record gets a section one PRB below it, one a PRB past its end, and then its own PRB.
    # The end PRBs lie below 128 in the first pass, and the second pass inverts their low seven bits, so every bit
    # of every slot's range is seen at 0 and at 1.
    if EXTENDED:
        slots = SECTIONS // 2 + 2
        for flip in (False, True):
            pos = pos + 3
            case.write(SYMBOL, symbol_register(pos))
            case.idle(16)
            plan = Plan(case, pos)
            for arrival in range(slots):
                end = 39 + arrival * 37 % 89
                if flip:
                    end = (end ^ 0x7F) | 0x80
                pieces = [(end - 2, 1, 1), (end - 1, 2, 2), (end - 1, 1, 1)]
                plan.record(arrival * 4 // slots, end - 1, 1, arrival % 64, pieces=pieces)
            deliver(case, plan)
            drain(case)
            case.read(UPLANE_RANGE)
            case.clear_counters()

    # packets of many beats whose first beat is short
    if EXTENDED:
        pos = pos + 3
        case.write(SYMBOL, symbol_register(pos))
        case.idle(16)
        short_first_beats(case, pos)

    case.read_counters()
    case.wait_rsp()
    return case


# REVIEW FINDINGS

def review():
    case = Case("review", 41)
    case.ready()
    case.dummy()
    case.idle(8)
    case.weights(range(max(128, 64 + SECTIONS)))
    rng = case.rng

    # R3: nothing before alignment, then an arbitrary position near the wrap
    pos = position(9, 1, 12)
    early = quick_plan(case, pos, [(0, 0, 10, 1)])
    deliver(case, early)
    case.strobe()
    case.idle(32)
    case.read(UPLANE_UNALIGNED, CPLANE_LATE, STROBE_DROPPED, SYMBOL)
    case.write(SYMBOL, symbol_register(pos))
    case.read(SYMBOL)
    plan = quick_plan(case, pos, [(0, 0, 10, 1), (2, 100, 117, 2)])
    deliver(case, plan)
    ahead = Plan(case, 0)
    ahead.record(1, 50, 20, 3, start_symbol=0)
    case.send(ahead.cplane())
    drain(case)
    plan = quick_plan(case, pos + 1, [(3, 0, PRBS, 4)])
    deliver(case, plan)
    drain(case)
    case.read(SYMBOL, CPLANE_LATE)
    case.idle(VISIBLE)
    case.send(ahead.uplane())
    case.idle(16)
    drain(case)
    case.read(SYMBOL)

    # R1: late data for the drained symbol and early data two ahead are refused during a drain
    pos = position(4, 0, 6)
    case.clear_counters()
    case.write(SYMBOL, symbol_register(pos))
    plans = [quick_plan(case, pos + step, [(layer, 10 * layer, 40, 10 + 4 * step + layer) for layer in range(4)])
             for step in range(3)]
    case.send(plans[0].cplane() + plans[1].cplane() + plans[2].cplane())
    case.idle(VISIBLE + 40)
    case.send(plans[0].uplane())
    case.idle(16)
    case.strobe()
    case.idle(100)
    late = [uplane_packet(layer, pos, [{"section_id": plans[0].records[layer][0][1]["section_id"],
                                         "start_prb": 10 * layer + 20, "prb_count": 5,
                                         "prbs": [random_prb(rng) for _ in range(5)]}]) for layer in range(4)]
    early = Plan(case, pos + 2)
    for layer in range(4):
        early.deliver(layer, plans[2].records[layer][0][1]["section_id"], 10 * layer, 40)
    case.send(late)
    case.send(early.uplane())
    case.send(plans[1].uplane())
    case.read(UPLANE_WINDOW, STATUS)
    case.wait_drain()
    drain(case)
    case.send(plans[2].uplane())
    case.idle(16)
    drain(case)
    case.read(UPLANE_WINDOW, UPLANE_RANGE)

    # R2: an entry reused by the next symbol with another beam, after a full table
    pos = position(1, 1, 0)
    case.write(SYMBOL, symbol_register(pos))
    full = Plan(case, pos)
    for number in range(SECTIONS):
        full.record(number % 4, 3 * (number // 4), 3, number + 40)
    case.send(full.cplane())
    case.idle(VISIBLE + 40)
    case.send(full.uplane())
    case.idle(16)
    drain(case)
    plan = quick_plan(case, pos + 1, [(0, 0, 3, 110), (1, 0, 3, 111), (0, 3, 3, 112), (2, 200, 17, 113)])
    deliver(case, plan)
    drain(case)
    case.read(CPLANE_FULL)

    # R7: a full-size C-plane message at line rate followed at once by its U-plane, last record first
    pos = pos + 2
    prior = Plan(case, pos)
    for number in range(SECTIONS):
        prior.record(number % 4, 100 + number // 4, 1, 64 + number)
    case.send(prior.cplane())
    case.idle(VISIBLE + 40)
    case.send(prior.uplane())
    case.idle(16)
    drain(case)
    case.clear_counters()
    plan = Plan(case, pos + 1)
    width = min(3, PRBS // SECTIONS)
    for number in range(SECTIONS):
        plan.record(0, width * number, width, number)
    plan.sections[0].reverse()
    case.send(plan.cplane() + plan.uplane(), loose=True, burst=True)
    case.idle(16)
    drain(case)
    dynamic_read(case, UPLANE_NO_MATCH)
    case.write(UPLANE_NO_MATCH, 0)

    # R8: one record over several symbols, back-to-back headers and another symbol of the same entry
    pos = position(5, 0, 2)
    case.write(SYMBOL, symbol_register(pos))
    plan = Plan(case, pos)
    multi = plan.record(0, 20, 100, 5, symbols=4, deliver=False)
    case.send(plan.cplane())
    case.idle(VISIBLE + 8)
    piece = lambda start, count: {"section_id": multi, "start_prb": start, "prb_count": count,
                                  "prbs": [random_prb(rng) for _ in range(count)]}
    for step in range(4):
        case.send([uplane_packet(0, pos + step, [piece(20 + 3 * step, 1), piece(21 + 3 * step, 1), piece(21 + 3 * step, 1),
                                                 piece(40, 1), piece(39, 1), piece(41, 10)]),
                   uplane_packet(0, pos + step + 1, [piece(20, 2)]) if step < 3 else
                   uplane_packet(0, pos + step, [piece(50, 1)])])
        case.idle(16)
        case.read(UPLANE_RANGE)
        drain(case)

    # R9: PRB count 0 in C-plane and U-plane
    pos = pos + 4
    plan = Plan(case, pos)
    plan.record(1, 100, 117, 6, count_field=0, pieces=[(100, 50, 50), (150, 67, 0)])
    plan.record(2, 0, PRBS, 7, count_field=0, pieces=[(0, PRBS, 0)])
    plan.record(3, 216, 1, 8, count_field=0, pieces=[(216, 1, 0)])
    deliver(case, plan)
    drain(case)

    # a PRB stored by another record is replaced, with that record's beam and opening
    pos = pos + 1
    plan = Plan(case, pos)
    plan.record(0, 0, 20, 12)
    plan.record(0, 10, 20, 13)
    plan.record(1, 100, 10, 14)
    plan.record(1, 95, 30, 15)
    plan.record(1, 100, 10, 16)
    deliver(case, plan)
    drain(case)

    # duplicate keys take the lowest entry
    pos = pos + 1
    plan = Plan(case, pos)
    plan.record(1, 0, 50, 9, deliver=False)
    later = Plan(case, pos + 1)
    key = later.record(0, 0, 40, 10, deliver=False)
    case.send(plan.cplane() + later.cplane())
    case.idle(VISIBLE)
    drain(case)
    again = Plan(case, pos + 1)
    again.record(0, 10, 20, 11, section_id=key, deliver=False)
    case.send(again.cplane())
    case.idle(VISIBLE + 8)
    case.send([uplane_packet(0, pos + 1, [{"section_id": key, "start_prb": 10, "prb_count": 20,
                                           "prbs": [random_prb(rng) for _ in range(20)]},
                                          {"section_id": key, "start_prb": 0, "prb_count": 5,
                                           "prbs": [random_prb(rng) for _ in range(5)]}])])
    case.idle(16)
    drain(case)

    # every transfer opens a section: each odd PRB of a whole-carrier record is replaced by a second record
    pos = pos + 2
    plan = Plan(case, pos)
    for layer in range(4):
        plan.record(layer, 0, PRBS, 20 + layer)
        plan.record(layer, 0, PRBS, 30 + layer, pieces=[(prb, 1, 1) for prb in range(1, PRBS, 2)])
    deliver(case, plan)
    drain(case)
    case.read_counters()
    case.wait_rsp()
    return case


# BACK-PRESSURE ON THE BEAMFORMER PORTS

def backpressure():
    case = Case("backpressure", 51)
    setup(case, position(0, 0, 0), range(200))
    pos = position(0, 0, 0)
    rng = case.rng
    schedule = [
        ("random", lambda: (case.ready(iq=RANDOM, bw=RANDOM, seed=3),)),
        ("sparse", lambda: (case.ready(iq=SPARSE, bw=ALTERNATE, seed=4),)),
        ("iq low at openings", None),
        ("bw low at openings", None),
        ("iq alternate", lambda: (case.ready(iq=ALTERNATE, bw=SPARSE, seed=8),)),
        ("packed, bw sparse", lambda: (case.ready(iq=HIGH, bw=SPARSE, seed=13),)),
        ("packed, bw alternate", lambda: (case.ready(iq=RANDOM, bw=ALTERNATE, seed=14),)),
        ("packed, bw low at openings", None),
    ]
    for step, (name, start) in enumerate(schedule):
        if name.startswith("packed"):
            plan = quick_plan(case, pos + step, packed_layout(rng, range(200)))
            deliver(case, plan, jitter=2)
            if start:
                start()
                drain(case)
                case.ready()
                continue
            case.strobe()
            for pause in (2, 5, 11, 19, 23, 31):
                case.idle_bf(pause)
                case.ready(bw=LOW)
                case.idle_bf(9 + pause % 5)
                case.ready()
            case.wait_drain()
            continue
        plan = Plan(case, pos + step)
        for layer in range(4):
            for prb in range(10):
                plan.record(layer, 4 * prb + layer % 2, 1 + layer % 3, (step * 40 + 4 * prb + layer) % 200)
            plan.record(layer, 60, 40, 190 + layer, pieces=ones(60, 4) + [(64, 36, 36)])
        deliver(case, plan, jitter=3)
        if start:
            start()
            drain(case)
            case.ready()
            continue
        case.strobe()
        for pause in (3, 9, 17, 40, 41, 60, 75):
            case.idle_bf(pause)
            if name.startswith("iq"):
                case.ready(iq=LOW)
            else:
                case.ready(bw=LOW)
            case.idle_bf(20 + pause % 7)
            case.ready()
        case.wait_drain()
    case.clean()
    case.read_counters()
    case.wait_rsp()
    return case


# RESETS

def settle(case, cycles=120):
    """Waits until the crossing has left reset, then closes the drain that the reset abandoned."""
    case.ready()
    case.idle(cycles)
    case.mode(CLOSE)


def reset_core():
    case = Case("reset_core", 61)
    setup(case, position(3, 0, 0), range(64))
    pos = position(3, 0, 0)
    rng = case.rng

    # mid-drain, with a pending IQ transfer held by iq_tready
    plan = quick_plan(case, pos, mixed_layout(rng, range(64), 4))
    deliver(case, plan)
    case.send([uplane_packet(0, pos + 5, [{"section_id": 5, "start_prb": 0, "prb_count": 1, "prbs": [random_prb(rng)]}])])
    case.idle(64)
    case.strobe()
    case.idle_bf(200)
    case.ready(iq=LOW)
    case.idle_bf(4)
    case.reset(core=4)

    # first cycle after the reset: a packet that would be malformed is discarded through its last beat
    case.send([uplane_packet(0, pos, [{"section_id": 1, "start_prb": 0, "prb_count": 1, "prbs": [random_prb(rng)]}] * 2,
                             revision=2)], modelled=False)
    settle(case)
    case.read(MALFORMED, UPLANE_UNALIGNED, CPLANE_LATE, STROBE_DROPPED)
    masked_read(case, SYMBOL, 0, 0x80000000)
    case.read(STATUS)

    # the next drain opens on layer 1 after a zero-filled transfer
    # The bf side holds a drain's first transfer until its vector can follow, and does so only when the reset has
    # closed the abandoned drain. Otherwise the zero-filled transfer leaves at once and a gap follows.
    if EXTENDED:
        case.write(SYMBOL, symbol_register(pos + 8))
        plan = quick_plan(case, pos + 8, [(1, 0, 20, 3), (2, 30, 10, 4)])
        deliver(case, plan)
        drain(case)

    # the weight table keeps its contents
    case.write(SYMBOL, symbol_register(pos + 10))
    plan = quick_plan(case, pos + 10, dense_layout(rng, range(64)))
    deliver(case, plan)
    drain(case)

    # a weight write cut by the reset is lost
    case.idle(16)
    tag = case.next_tag()
    case.send([config_packet([("weight", tag, 7, random_vector(rng))])], modelled=False, background=True, inner={3: 12})
    case.idle(3)
    case.reset(core=4)
    case.wait_fh()
    case.idle(32)
    case.dummy()
    case.write(SYMBOL, symbol_register(pos + 12))
    plan = quick_plan(case, pos + 12, [(0, 0, 5, 7), (1, 10, 5, 7)])
    deliver(case, plan)
    drain(case)

    # R5: a core reset after an odd and an even number of drains starts no drain
    for count in (1, 2):
        for _ in range(count):
            drain(case)
        case.reset(core=4)
        case.idle(120)
        case.dummy()
        case.write(SYMBOL, symbol_register(pos + 30))
        case.idle(200)
        case.read(SYMBOL, STATUS, STROBE_DROPPED)

    # strobes are taken again 24 bf_clk plus 24 core_clk cycles after the reset
    case.reset(core=4)
    case.idle_bf(24)
    case.idle(24)
    case.strobe()
    case.idle(8)
    case.dummy()
    case.read(STROBE_DROPPED)

    # the parser discards through the first tlast after the reset, released inside a packet and at its first beat
    for length, gap in ((4, 0), (5, 0), (6, 0), (6, 6), (7, 6), (8, 6), (9, 6)):
        filler = uplane_packet(1, pos, [{"section_id": 9, "start_prb": 0, "prb_count": 1, "prbs": [random_prb(rng)]}])
        victim = config_packet([("write", 0, UPLANE_RANGE, 0), ("read", 0x33, ID)] * 3)
        case.wait_rsp(extra=0)
        case.send([filler, victim], modelled=False, background=True, gap=gap)
        case.idle(1)
        case.reset(core=length)
        tag = case.next_tag()
        case.send([config_packet([("read", tag, UPLANE_RANGE)])], background=False)
        case.idle(40)
    case.wait_rsp()

    # rsp_tready toggling across a reset
    case.ready(rsp=ALTERNATE, seed=9)
    case.read(ID, SYMBOL)
    case.idle(40)
    case.reset(core=4)
    case.ready(rsp=ALTERNATE, seed=9)
    case.idle(8)
    case.dummy()
    case.read(ID)
    case.idle(40)
    case.ready()
    case.wait_rsp()
    return case


def reset_bf():
    case = Case("reset_bf", 71)
    setup(case, position(7, 1, 2), range(64))
    pos = position(7, 1, 2)
    rng = case.rng

    # mid-drain, with counters that survive the reset
    case.send([uplane_packet(0, pos, [{"section_id": 3000, "start_prb": 0, "prb_count": 1, "prbs": [random_prb(rng)]}])])
    plan = quick_plan(case, pos, mixed_layout(rng, range(64), 4))
    deliver(case, plan)
    nextplan = quick_plan(case, pos + 1, mixed_layout(rng, range(64), 2))
    deliver(case, nextplan)
    case.strobe()
    case.idle_bf(300)
    case.ready(bw=RANDOM, iq=RANDOM, seed=12)
    case.reset(bf=4)
    case.strobe(modelled=False)
    case.idle(8)
    settle(case)
    case.read(UPLANE_NO_MATCH, UPLANE_RANGE, MALFORMED)
    masked_read(case, SYMBOL, 0, 0x80000000)
    case.read(STATUS)

    # strobes lost in the reset, refused until SYMBOL is written, and the buffered symbol is gone
    case.write(STROBE_DROPPED, 0)
    case.strobe()
    case.idle(64)
    case.read(STROBE_DROPPED)
    case.write(SYMBOL, symbol_register(pos + 1))
    drain(case)
    plan = quick_plan(case, pos + 2, dense_layout(rng, range(64)))
    deliver(case, plan)
    drain(case)

    # strobes during a long reset and in the first cycle after back-to-back resets
    case.reset(bf=120, background=True)
    for _ in range(5):
        case.idle_bf(4)
        case.strobe(modelled=False)
    masked_read(case, STATUS, 2, 3, quiet=1)
    case.config([("write", SYMBOL, symbol_register(pos + 7))], quiet=0, modelled=False)
    tag = case.tag
    case.model.respond(len(case.beats) - 1, 0x81 | (tag << 8) | (SYMBOL << 16))
    case.op(WAIT_RESET)
    case.idle(120)
    masked_read(case, SYMBOL, 0, 0x80000000)
    case.reset(bf=4)
    case.idle(2)
    case.reset(bf=8)
    case.strobe(modelled=False)
    settle(case)
    case.write(STROBE_DROPPED, 0)
    case.write(SYMBOL, symbol_register(pos + 5))
    plan = quick_plan(case, pos + 5, mixed_layout(rng, range(64), 2))
    deliver(case, plan)
    drain(case)

    # R5: a bf reset after an odd and an even number of drains starts no drain
    for count in (1, 2):
        for _ in range(count):
            drain(case)
        case.reset(bf=4)
        settle(case)
        case.write(SYMBOL, symbol_register(pos + 40))
        case.idle(200)
        case.read(SYMBOL, STATUS, STROBE_DROPPED)

    # strobes are taken again 24 bf_clk cycles after the reset
    case.write(STROBE_DROPPED, 0)
    case.reset(bf=4)
    case.idle_bf(23)
    case.strobe()
    case.idle(64)
    case.read(STROBE_DROPPED)
    case.write(SYMBOL, symbol_register(pos + 50))
    plan = quick_plan(case, pos + 50, mixed_layout(rng, range(64), 3))
    deliver(case, plan)
    drain(case)
    case.read_counters()
    case.wait_rsp()
    return case


def random_traffic(case, pos, cycles):
    """Packets of every kind in random order, with strobes and ready patterns, none of it checked."""
    rng = case.rng
    packets = []
    while sum(len(packet) // 16 + 1 for packet in packets) < cycles:
        kind = rng.randrange(6)
        here = pos + rng.randrange(-2, 4)
        layer = rng.randrange(4)
        if kind == 0:
            records = [{"section_id": rng.randrange(8), "start_prb": rng.randrange(200), "prb_count": rng.randrange(1, 17),
                        "symbol_count": 1, "beam": rng.randrange(256)} for _ in range(rng.randrange(1, 9))]
            packets.append(cplane_packet(layer, here, records))
        elif kind in (1, 2):
            sections = [{"section_id": rng.randrange(8), "start_prb": rng.randrange(200), "prb_count": 1 + rng.randrange(4),
                         "prbs": [random_prb(rng) for _ in range(4)]} for _ in range(rng.randrange(1, 4))]
            for section in sections:
                section["prbs"] = section["prbs"][:section["prb_count"]]
            packets.append(uplane_packet(layer, here, sections))
        elif kind == 3:
            commands = [("write", rng.randrange(256), SYMBOL, symbol_register(pos)), ("read", rng.randrange(256), ID),
                        ("weight", rng.randrange(256), rng.randrange(256), random_vector(rng))]
            packets.append(config_packet(rng.sample(commands, rng.randrange(1, 4))))
        elif kind == 4:
            packets.append(bytes(rng.getrandbits(8) for _ in range(rng.randrange(1, 90))))
        else:
            packets.append(uplane_packet(layer, here, [{"section_id": 1, "start_prb": 0, "prb_count": 3,
                                                        "prbs": [random_prb(rng)] * 3}], cut=rng.randrange(8, 80)))
    case.wait_rsp(extra=0)
    case.mode(IGNORE)
    case.ready(iq=RANDOM, bw=RANDOM, rsp=RANDOM, seed=rng.randrange(1, 1 << 20))
    case.send(packets, modelled=False, background=True, gap=rng.randrange(3))


def reset_random():
    """Random traffic, then both resets, each alone, at their minimum length at a random cycle."""
    case = Case("reset_random", 81)
    setup(case, position(0, 1, 9), range(64))
    pos = position(0, 1, 9)
    rng = case.rng
    for round_number, (core, bf) in enumerate(((4, 4), (4, 0), (0, 4), (4, 4), (5, 4), (4, 9))):
        random_traffic(case, pos, 600)
        for _ in range(3):
            case.idle(rng.randrange(20, 120))
            case.strobe(modelled=False)
        case.idle(rng.randrange(1, 200))
        case.delay_ps(rng.randrange(0, 2000))
        case.reset(core=core, bf=bf, core_rise_ps=rng.randrange(0, 900), bf_rise_ps=rng.randrange(0, 2000))
        case.wait_fh()
        case.ready()
        case.idle(200)
        case.mode(CLOSE)
        case.mode(COMPARE)
        case.dummy()
        case.clear_counters()
        case.weights(range(64))
        pos = position(round_number, 0, 3)
        case.write(SYMBOL, symbol_register(pos))
        case.read(SYMBOL, STATUS)
        plan = quick_plan(case, pos, mixed_layout(rng, range(64), 3, 120))
        deliver(case, plan)
        drain(case)
        case.read_counters()
    case.wait_rsp()
    return case


def sweep(name, seed, which):
    """Sweeps one reset edge across the first transfers of a drain and across every phase of a core cycle."""
    case = Case(name, seed)
    sweep_steps(case, which)
    return case


def sweep_steps(case, which):
    setup(case, position(2, 1, 0), range(64))
    rng = case.rng
    offsets = [(step * 353, None) for step in range(28)]
    offsets += [(250000 + step * 118, None) for step in range(8)]
    offsets += [(step * 509, "bw") for step in range(6)]
    offsets += [(60000 + step * 277, "iq") for step in range(4)]
    for number, (offset, hold) in enumerate(offsets):
        pos = position(number % 10, (number // 10) % 2, number % 14)
        case.write(SYMBOL, symbol_register(pos))
        layout = [(layer, layer, 2, 4 * (number % 16) + layer) for layer in range(4)]
        layout += [(layer, 40 + 8 * layer, 6, (7 * number + layer) % 64) for layer in range(4)]
        plan = quick_plan(case, pos, layout)
        deliver(case, plan)
        if hold == "bw":
            case.ready(bw=LOW)
        elif hold == "iq":
            case.ready(iq=ALTERNATE, seed=number)
        case.strobe()
        case.delay_ps(offset)
        if which == "core":
            case.reset(core=4, core_rise_ps=rng.randrange(0, 900))
        elif which == "bf":
            case.reset(bf=4, bf_rise_ps=rng.randrange(0, 2000))
        settle(case, 160)
        case.dummy()
        case.read(STATUS)
    case.write(SYMBOL, symbol_register(position(9, 1, 13)))
    plan = quick_plan(case, position(9, 1, 13), dense_layout(rng, range(64)))
    deliver(case, plan)
    drain(case)
    case.read_counters()
    case.wait_rsp()


def reset_sweep_core():
    return sweep("reset_sweep_core", 91, "core")


def reset_sweep_bf():
    return sweep("reset_sweep_bf", 101, "bf")


def reset_sweeps():
    """Both sweeps in one run, the core reset's first."""
    case = Case("reset_sweeps", 91)
    sweep_steps(case, "core")
    sweep_steps(case, "bf")
    return case


# SECTION TABLE

# Free entries that the table case leaves before each refill: entry lead, then pairs from entry first on, one
# pair every period entries. Taken two records a beat, the two lowest free entries and the next one fall on either
# side of another merge of the allocator's prefix in every pattern. model/table_holes.py counts the merges reached.
HOLE_PATTERNS = [(0, 2, 1), (1, 2, 3), (0, 3, 3), (0, 4, 3), (0, 5, 5), (0, 6, 5), (0, 7, 5), (1, 4, 5), (0, 8, 5),
                 (0, 9, 9), (0, 10, 9), (0, 11, 9), (1, 8, 9), (0, 12, 9), (0, 13, 9), (0, 14, 9), (0, 15, 9),
                 (0, 16, 9)] + [(0, first, 18) for first in range(17, 25)]


def holes(lead, first, period, sections=48):
    return [lead] + [entry for entry in range(first, sections) if (entry - first) % period < 2]


# Free entries for the merges of spans 16 and 32 that the patterns above miss. Such a merge is reached only when the
# two lowest free entries lie one in each of its blocks and the next free entry sits just above it, so each takes a
# drain of its own, and two merges of span 16 share one when they lie at least 17 entries apart. The last set
# repeats the merge at entry 44 of span 32 with the pair on either side of its block boundary.
FAR_HOLES = ([[entry - 32, entry, entry + 1] for entry in range(32, 47)]
             + [[entry - 25, entry, entry + 1, entry + 18, entry + 19] for entry in range(25, 29)]
             + [[entry - 16, entry, entry + 1] for entry in range(29, 34)]
             + [[8, 16, 17, 34, 35], [12, 13, 45]])

# A larger table takes patterns of periods 5, 9 and 17 from every first entry, which reach every merge of spans up
# to 16. A merge of span 32 or 64 takes a drain for one or two merges, so those are reached only at entries spread
# over the table, the top entry among them.
WIDE_PATTERNS = [(0, 2, 1), (0, 1, 3), (0, 3, 3), (1, 2, 3)] + [(0, first, period) for period in (5, 9, 17)
                                                                for first in range(1, period + 1)]


def hole_rounds(sections):
    if sections == 48:
        return [holes(*pattern) for pattern in HOLE_PATTERNS] + FAR_HOLES
    far = []
    if sections > 64:
        far += [[entry - 64, entry, entry + 1] for entry in list(range(64, sections - 1, 16)) + [sections - 1]]
    if sections > 66:
        far += [[entry - 32, entry, entry + 1, entry + 34, entry + 35]
                for entry in list(range(32, sections - 35, 16)) + [sections - 35]]
    else:
        far += [[entry - 32, entry, entry + 1] for entry in range(32, sections, 8)]
    return ([holes(*pattern, sections) for pattern in WIDE_PATTERNS]
            + [[entry for entry in free if entry < sections] for free in far])


# Entries freed two at a time from a full table. A larger table keeps to pairs with an entry in its upper part,
# since each pair costs two drains.
def freed_pairs(sections):
    if sections == 48:
        return [(0, 1), (0, 47), (15, 16), (5, 40), (23, 24), (31, 32), (46, 47), (7, 39)]
    top = sections - 1
    pairs = [(0, top), (7, 71), (63, 64), (top - 1, top)]
    return [pair for pair in pairs if pair[1] < sections]


HOLE_ROUNDS = hole_rounds(SECTIONS)
FREED_PAIRS = freed_pairs(SECTIONS)


def table():
    """Whole-carrier counts in every record slot, records over two symbols in every entry, and a table with
    every second entry free that is filled again at two records a beat."""
    case = Case("table", 111)
    pos = position(8, 0, 1)
    setup(case, pos, range(max(128, 64 + SECTIONS)))
    rng = case.rng

    # PRB count 0 from every record slot of a packet
    plan = Plan(case, pos)
    starts = [200, 204, 205, 208, 209, 212, 213, 216]
    for layer in range(4):
        order = starts[layer:] + starts[:layer]
        for start in order:
            plan.record(layer, start, PRBS - start, rng.randrange(128), count_field=0, pieces=[(start, PRBS - start, 0)])
    deliver(case, plan)
    drain(case)
    case.read(UPLANE_RANGE, MALFORMED)

    # records over two symbols in every entry outlive the drain of their first symbol
    pos = pos + 1
    first = Plan(case, pos)
    keys = []
    for number in range(SECTIONS):
        keys.append(first.record(number % 4, number // 4, 1, rng.randrange(128), symbols=2, deliver=False))
    case.send(first.cplane())
    case.idle(VISIBLE + 40)
    for step in range(2):
        plan = Plan(case, pos + step)
        for number in range(SECTIONS):
            plan.deliver(number % 4, keys[number], number // 4, 1)
        case.send(plan.uplane())
        case.idle(16)
        drain(case)
    case.read(UPLANE_NO_MATCH, CPLANE_FULL)

    # every second entry freed, then refilled at two records a beat
    pos = pos + 2
    plans = [Plan(case, pos), Plan(case, pos + 1), Plan(case, pos + 2)]
    for number in range(SECTIONS):
        half = number % 2
        plans[half].record(number % 4, 20 + number // 4 * 4 + half * 2, 2, number, section_id=100 + number)
        case.send([cplane_packet(number % 4, pos + half, [plans[half].records[number % 4][-1][1]])])
    case.idle(VISIBLE + 8)
    case.send(plans[0].uplane())
    case.idle(16)
    drain(case)
    for number in range(SECTIONS // 2):
        plans[2].record(number % 4, 120 + number // 4 * 3, 3, 64 + number)
    case.send(plans[2].cplane())
    case.idle(VISIBLE + 40)
    case.send(plans[1].uplane() + plans[2].uplane())
    case.idle(16)
    drain(case)
    drain(case)
    case.read(CPLANE_FULL, UPLANE_NO_MATCH, UPLANE_RANGE)

    # records at line rate right behind U-plane headers that hold the payload port
    pos = pos + 3
    plan = Plan(case, pos)
    plan.record(0, 0, 200, 1, pieces=ones(0, 40))
    case.send(plan.cplane())
    case.idle(VISIBLE + 8)
    burst = Plan(case, pos)
    for number in range(SECTIONS - 1):
        burst.record(1, number, 1, number)
    case.send(plan.uplane() + burst.cplane(), burst=True)
    case.idle(VISIBLE + 8)
    case.send(burst.uplane())
    case.read(CPLANE_FULL, UPLANE_NO_MATCH)
    drain(case)

    # a larger table filled from empty at line rate, two records a beat
    # The last two records find every entry taken and count in CPLANE_FULL, and the sections of the records in
    # entries 64 and up must come back with their PRBs. Each layer in turn comes last, in falling PRB order, so the
    # top entry holds its first delivered PRB and must open it although the drain starts from NO_ENTRY.
    if SECTIONS > 48:
        per_layer = SECTIONS // 4
        for last in range(4):
            pos = pos + 1
            plan = Plan(case, pos)
            order = [layer for layer in range(4) if layer != last] + [last]
            for layer in order:
                if layer == last:
                    prbs = reversed(range(100, 100 + SECTIONS + 2 - 3 * per_layer))
                else:
                    prbs = range(100, 100 + per_layer)
                for prb in prbs:
                    plan.record(layer, prb, 1, len(plan.records[layer]) + 24 * layer)
            case.send([cplane_packet(layer, pos, [record for _, record in plan.records[layer]]) for layer in order],
                      burst=True)
            case.idle(VISIBLE + 8)
            case.send(plan.uplane())
            case.idle(16)
            drain(case)
            case.read(CPLANE_FULL, UPLANE_NO_MATCH)
        case.clear_counters()

    # random entries freed, then refilled at two records a beat
    pos = pos + 1
    for _ in range(3):
        plans = [Plan(case, pos), Plan(case, pos + 1), Plan(case, pos + 2)]
        for number in range(SECTIONS):
            half = rng.randrange(2)
            plans[half].record(number % 4, number, 1, number)
            case.send([cplane_packet(number % 4, pos + half, [plans[half].records[number % 4][-1][1]])])
        case.idle(VISIBLE + 8)
        case.send(plans[0].uplane())
        case.idle(16)
        drain(case)
        freed = sum(len(records) for records in plans[0].records.values())
        for number in range(freed):
            plans[2].record(number % 4, 100 + number, 1, 64 + number)
        case.send(plans[2].cplane())
        case.idle(VISIBLE + 8)
        case.send(plans[1].uplane() + plans[2].uplane())
        case.idle(16)
        drain(case)
        drain(case)
        case.read(CPLANE_FULL, UPLANE_NO_MATCH)
        pos = pos + 3

    # a full table with two entries freed takes two records in one beat
    for pair in FREED_PAIRS:
        plans = [Plan(case, pos), Plan(case, pos + 1), Plan(case, pos + 2)]
        for number in range(SECTIONS):
            half = 0 if number in pair else 1
            plans[half].record(number % 4, number, 1, number)
            case.send([cplane_packet(number % 4, pos + half, [plans[half].records[number % 4][-1][1]])])
        case.idle(VISIBLE + 8)
        case.send(plans[0].uplane())
        case.idle(16)
        drain(case)
        for number in range(2):
            plans[2].record(3, 100 + number, 1, 64 + number)
        case.send(plans[2].cplane())
        case.idle(VISIBLE + 8)
        case.send(plans[1].uplane() + plans[2].uplane())
        case.idle(16)
        drain(case)
        drain(case)
        case.read(CPLANE_FULL, UPLANE_NO_MATCH)
        pos = pos + 3

    # hole patterns across the allocator's prefix
    # The table stays full through 13 drains of a slot. Each drain frees the entries of one pattern, and one packet
    # fills them again at two records a beat, each with the last symbol of its entry's next pattern.
    pos = position(5, 0, 0)
    case.write(SYMBOL, symbol_register(pos))
    case.idle(16)
    section_ids = iter(range(1000, 4096))

    def record(entry, last_symbol):
        return {"section_id": next(section_ids), "start_prb": entry, "prb_count": 1, "symbol_count": last_symbol + 1,
                "beam": entry}

    for first_round in range(0, len(HOLE_ROUNDS), 13):
        rounds = HOLE_ROUNDS[first_round:first_round + 13]

        def next_round(entry, after):
            return next((later for later in range(after + 1, len(rounds)) if entry in rounds[later]), 13)

        case.send([cplane_packet(0, pos, [record(entry, next_round(entry, -1)) for entry in range(SECTIONS)],
                                 start_symbol=0)])
        for number, free in enumerate(rounds):
            case.idle(VISIBLE)
            drain(case)
            case.send([cplane_packet(0, pos, [record(entry, next_round(entry, number)) for entry in free],
                                     start_symbol=0)])
        case.idle(VISIBLE)
        drain(case)
        pos = pos + 14
    case.send([cplane_packet(0, pos, [record(entry, 13) for entry in range(SECTIONS)], start_symbol=0)])
    case.read(CPLANE_FULL, CPLANE_LATE)
    case.clean()
    case.wait_rsp()
    return case


# TEST MODES

def capture():
    """Responses and IQ transfers held by their readies, then two captures of two pulses in each domain."""
    case = Case("capture", 131)
    pos = position(2, 0, 5)
    held = HELD_RESPONSE | HELD_TRANSFER
    readies_high = HIGH | (HIGH << 4) | (HIGH << 8)
    readies_low = LOW | (HIGH << 4) | (LOW << 8)

    # the chain probe leaves the flops in a pattern, so both domains are reset as at power-up
    case.op(TEST_MODE, a=1)
    case.op(SCAN_PROBE)
    case.op(TEST_MODE, a=0)
    case.reset(core=16, bf=8)
    settle(case)
    case.dummy()
    case.idle(8)
    case.write(SYMBOL, symbol_register(pos))
    case.idle(64)

    # a drain of zero-filled PRBs and six responses, all held
    case.ready(iq=LOW, rsp=LOW)
    case.strobe()
    case.read(ID, SYMBOL, STATUS, UPLANE_NO_MATCH, CPLANE_LATE, MALFORMED)
    case.idle(16)
    case.op(EXPECT, held)

    # no functional pulse reaches the flops while scan_en is high, even with the readies high
    case.op(TEST_MODE, a=1)
    case.op(READY, a=readies_high)
    case.idle(64)
    case.op(EXPECT, held)

    # each shift edge clocks both domains
    # Without chains the flops take it as a functional edge, so one response and one transfer leave.
    case.op(SCAN_CLOCK, UNCHAINED, a=1)
    case.op(EXPECT, held | UNCHAINED, 1, 1)

    # each capture moves exactly two transfers on each side
    for number in range(2):
        if number:
            case.op(SCAN_ENABLE, a=1)
        case.op(READY, a=readies_low)
        case.op(SCAN_PREPARE, a=4)
        case.op(EXPECT, held)
        case.op(READY, a=readies_high)
        case.op(SCAN_ENABLE, a=0)
        case.idle(32)
        case.op(EXPECT, held, 2, 2)
        case.idle(32)
        case.op(EXPECT, held)

    # the rest leaves in functional mode
    # Outside test mode scan_en must not change either clock. It stays high here only where it selects no scan input.
    case.op(TEST_MODE, a=0)
    case.op(SCAN_ENABLE, UNCHAINED, a=1)
    case.ready()
    case.wait_drain()
    case.wait_rsp()
    case.op(SCAN_ENABLE, UNCHAINED, a=0)

    # a reset of both domains, then ordinary traffic
    # In the routed netlist the shifts clock the macros with whatever the chains hold, so the weights are
    # written again.
    case.reset(core=16, bf=8)
    settle(case)
    case.dummy()
    case.idle(8)
    beams = list(range(8))
    case.weights(beams)
    pos = position(2, 1, 3)
    case.write(SYMBOL, symbol_register(pos))
    case.idle(16)
    deliver(case, quick_plan(case, pos, mixed_layout(case.rng, beams, 2)))
    drain(case)
    case.clean()
    case.read_counters()
    case.wait_rsp()
    return case


# ACCEPT WINDOW AT A STROBE

# The bench's clocks in its 1 ps steps, with design.json's periods: core_clk rises at 471 ps and every 942 ps, bf_clk
# at 1394 ps and every 2034 ps. The program acts 10 ps after a falling edge.
CORE_PS = 942
BF_PS = 2034
CORE_RISE_PS = 471
BF_RISE_PS = 1394
CORE_FALL_PS = CORE_RISE_PS + CORE_PS // 2
BF_FALL_PS = BF_RISE_PS + BF_PS // 2
STEP_PS = 10

# Edges from the first section header to the second, and bf_clk cycles from the background send to the strobe, enough
# for the first header's earliest edge.
PAIR_EDGES = 26
STROBE_LEAD = 18

# A drain's last transfer leaves about 881 bf_clk cycles after its strobe. The program waits a fixed time instead of
# waiting for the transfers, so that its timing does not depend on the design, and the wait leaves 80 cycles spare.
DRAIN_BF = 960


def edge_after(time, first, period, count=1):
    """The count-th edge after time of a clock whose edges come at first + k * period."""
    if count == 0:
        return time
    passed = (time - first) // period + 1 if time >= first else 0
    return first + (passed + count - 1) * period


def program_time(case):
    """Time in ps that the bench's program reaches at the end of the case so far. Every operation before it must
    take a time that does not depend on the design."""
    # clock measurement and power-on reset
    time = edge_after(0, CORE_RISE_PS, CORE_PS, 2)
    time = edge_after(time, BF_RISE_PS, BF_PS, 2)
    time = edge_after(time, BF_FALL_PS, BF_PS, 56)
    time = edge_after(time, CORE_FALL_PS, CORE_PS) + STEP_PS
    last_beat = 0
    for code, flags, a, b in case.program:
        if code in (SEND, WAIT_FH):
            time = max(time, last_beat + STEP_PS)
        if code == SEND:
            fall = edge_after(time, CORE_FALL_PS, CORE_PS) - CORE_PS
            for idle, *_ in case.beats[a:a + b]:
                fall += (1 + idle) * CORE_PS
            last_beat = fall
            if not flags & BACKGROUND:
                time = fall + STEP_PS
        elif code == IDLE:
            time = edge_after(time, CORE_FALL_PS, CORE_PS, a) + STEP_PS
        elif code == IDLE_BF:
            time = edge_after(time, BF_FALL_PS, BF_PS, a) + STEP_PS
        elif code == STROBE:
            time = edge_after(edge_after(time, BF_FALL_PS, BF_PS, max(a, 1) + 2), CORE_FALL_PS, CORE_PS) + STEP_PS
        else:
            assert code in (READY, MODE, INFO, WAIT_FH), f"{case.name}: operation {code} waits on the design"
    return time


def strobe_window():
    """U-plane for the position after the drained one, its header on every core_clk edge around the strobe that
    starts the drain. The strobe that drains a position is the next offset's strobe, so each offset takes one drain."""
    case = Case("strobe_window", 141)
    pos = position(4, 1, 9)
    setup(case, pos, range(64))

    # a section of 12 PRBs with its header on edges -38 to 4, then one of a single PRB on edges -12 to 30
    # Edge k is the k-th core_clk rise after the bf_clk rise that samples the strobe, and edge 0 the last rise before
    # it. The two sections share a drain to keep the run short. They go to two layers of their own records, the
    # second 26 edges after the first, so its header follows the first packet's last beat by 4 idle cycles.
    for number, edge in enumerate(range(-12, 31)):
        layer = number % 4
        plan = Plan(case, pos + 1)
        plan.record((layer + 2) % 4, 20, 40, (number + 32) % 64, pieces=[(20 + number % 29, 12, 12)])
        plan.record(layer, 20, 40, number % 64, pieces=[(20 + 7 * number % 40, 1, 1)])
        case.send(plan.cplane())
        case.idle(VISIBLE + 8)
        case.idle_bf(1)

        # first header beat on its edge
        now = program_time(case)
        sample = edge_after(now, BF_RISE_PS, BF_PS, STROBE_LEAD + 2)
        header = edge_after(sample, CORE_RISE_PS, CORE_PS) + (edge - PAIR_EDGES - 1) * CORE_PS
        gap, rest = divmod(header - CORE_PS // 2 - edge_after(now, CORE_FALL_PS, CORE_PS), CORE_PS)
        assert rest == 0 and 0 <= gap < 256, f"edge {edge}: {gap} idle cycles"
        packets = [uplane_packet((layer + 2) % 4, pos + 1, plan.sections[(layer + 2) % 4]),
                   uplane_packet(layer, pos + 1, plan.sections[layer])]
        case.send(packets, background=True, first_gap=gap, gap=PAIR_EDGES - len(beats_of(packets[0])))
        case.idle_bf(STROBE_LEAD)
        case.strobe()
        case.idle_bf(DRAIN_BF)
        case.model.drain_end()
        pos += 1

    # the last offset's position
    case.strobe()
    case.wait_drain()
    case.clean()
    case.read_counters()
    case.read(SYMBOL)
    case.wait_rsp()
    return case


# FIRST BEAT NOT FULL

def short_first_beats(case, pos):
    """Packets whose first beat lacks byte enables, with the bytes of a good packet: none of them takes effect.
    SYMBOL holds pos and the weights are written."""
    rng = case.rng
    section = lambda layer, start, count: {"section_id": ids[layer], "start_prb": start, "prb_count": count,
                                           "prbs": [random_prb(rng) for _ in range(count)]}

    # records of 50 PRBs on every layer
    plan = Plan(case, pos)
    ids = [plan.record(layer, 50 * layer, 50, 10 + layer, deliver=False) for layer in range(4)]
    case.send(plan.cplane())
    case.idle(VISIBLE + 8)

    # configuration: a read of ID and a write of SYMBOL, then a weight write to layer 0's beam
    read_tag, write_tag = case.next_tag(), case.next_tag()
    case.send([config_packet([("read", read_tag, ID), ("write", write_tag, SYMBOL, symbol_register(pos + 5))])],
              first_keep=0x00FF)
    case.idle(8)
    case.send([config_packet([("weight", case.next_tag(), 10, random_vector(rng))])], first_keep=0x0FFF)
    case.idle(8)

    # U-plane of two sections, one packet a layer
    # Each is followed at once by a good packet of the layer below the bad one's PRBs, which a fill offset moved
    # by the bad packet would refuse.
    for layer, keep in enumerate((0x0001, 0x00FF, 0x0FFF, 0x7FFF)):
        base = 50 * layer
        case.send([uplane_packet(layer, pos, [section(layer, base + 10, 5), section(layer, base + 20, 3)])],
                  first_keep=keep)
        case.send([uplane_packet(layer, pos, [section(layer, base, 4)])])
        case.idle(8)
    case.send([uplane_packet(layer, pos, [section(layer, 50 * layer + 30, 2)]) for layer in range(4)])
    case.read(ID, SYMBOL)
    drain(case)
    case.read_counters()
    case.read(SYMBOL)
    case.wait_rsp()


# The specification's twelve cases keep release 1.2's counters, which reads do not clear. At 48 entries they are
# written as they are, and the four that fail under the present rule are written again under it as NAME_clear.
# NEW_CASES are written under the present rule at every table size. The bench takes twelve runs, so the two reset
# sweeps run as one to make room for the strobe window (NEW_CASES), and at 96 entries only the joined run is written.
CASES = [workload, config, errors, review, backpressure, table, reset_core, reset_bf, reset_random, reset_sweep_core,
         reset_sweep_bf, capture]
CLEAR_VARIANTS = [config, errors, review, reset_bf]
NEW_CASES = [reset_sweeps, strobe_window]


def configure(sections=48, out=None):
    global SECTIONS, VISIBLE, COMMAND, OUT, HOLE_ROUNDS, FREED_PAIRS
    SECTIONS = sections
    VISIBLE = sections // 2 + 8
    HOLE_ROUNDS = hole_rounds(sections)
    FREED_PAIRS = freed_pairs(sections)
    COMMAND = "model/gen_cases.py" + (f" --sections {sections}" if sections != 48 else "")
    if out is not None:
        OUT = out


def counter_rule(clear_on_read):
    global CLEAR_ON_READ, EXTENDED
    CLEAR_ON_READ = clear_on_read
    EXTENDED = SECTIONS != 48 or clear_on_read


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    parser.add_argument("--sections", type=int, default=48, help="section-table entries, 48 to 96")
    parser.add_argument("--out", help="folder for the case files, tests/cases by default")
    arguments = parser.parse_args()
    if not 48 <= arguments.sections <= 96:
        parser.error("the table holds 48 to 96 entries")
    configure(arguments.sections, arguments.out)
    if SECTIONS == 48:
        jobs = [(make, False, "") for make in CASES] + [(make, True, "_clear") for make in CLEAR_VARIANTS]
    else:
        jobs = [(make, True, "") for make in CASES if make not in (reset_sweep_core, reset_sweep_bf)]
    jobs += [(make, True, "") for make in NEW_CASES]
    names = arguments.names
    for make, clear_on_read, suffix in jobs:
        if names and make.__name__ + suffix not in names:
            continue
        counter_rule(clear_on_read)
        case = make()
        case.name += suffix
        case.write_files()
        print(f"{case.name}: {len(case.beats)} beats, {len(case.model.drains)} drains, "
              f"{len(case.model.responses)} responses")


if __name__ == "__main__":
    main()
