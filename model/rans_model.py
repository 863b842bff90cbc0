#!/usr/bin/env python3
# rANS encoder reference model

import argparse
import random
import sys
from collections import namedtuple

PROBABILITY_BITS = 10
TOTAL = 1 << PROBABILITY_BITS
STATE_LOW = 1 << 16
STATE_COUNT = 6
RENORM_SHIFT = 22
UPDATE_SHIFT = 4
WARMUP_SHIFTS = (2, 3, 4)
UPDATE_COUNT_MAX = 2
REVISIONS = (1, 2)
CHUNK_RECORDS = 256
BANK_WORDS = 512
BANK_COUNT = 4
UNIFORM_WORD = 256 | (512 << 10) | (768 << 20)
PAD_RECORD = 0x0040_0000
FREQUENCY_MIN = 1
FREQUENCY_MAX = 1006
TARGET_RATE = 0.7

SymbolBeat = namedtuple("SymbolBeat", "data keep user last")
RecordBeat = namedtuple("RecordBeat", "data last")
CodeBeat = namedtuple("CodeBeat", "data keep last")


class ModelError(Exception):
    """A check of the model failed (mismatch, bad format or bad quotient)."""


# Symbol stream


def pack_symbol_beats(tag, symbols, rng=None):
    """Pack one block onto s_sym beats.

    With rng, the bits that the encoder must ignore (invalid symbols, bytes
    outside tkeep, the tag of later beats, tuser[2:1] of non-last beats) are
    filled with random values.
    """
    if not symbols:
        raise ModelError("a block has at least one symbol")
    beats = []
    for start in range(0, len(symbols), 32):
        chunk = symbols[start:start + 32]
        last = start + 32 >= len(symbols)
        data = rng.getrandbits(64) if rng else 0
        for i, symbol in enumerate(chunk):
            data &= ~(3 << (2 * i))
            data |= symbol << (2 * i)
        if last:
            byte_count = (len(chunk) + 3) // 4
            keep = (1 << byte_count) - 1
            in_last_byte = len(chunk) - 4 * (byte_count - 1)
            user = (in_last_byte & 3) << 1
        else:
            keep = 0xFF
            user = (rng.getrandbits(2) << 1) if rng else 0
        if start == 0:
            user |= tag
        elif rng:
            user |= rng.getrandbits(1)
        else:
            user |= tag
        beats.append(SymbolBeat(data, keep, user, int(last)))
    return beats


def unpack_symbol_beats(beats):
    """Return the blocks [(tag, symbols)] carried by s_sym beats."""
    blocks = []
    symbols = []
    tag = None
    for beat in beats:
        if tag is None:
            tag = beat.user & 1
        if beat.last:
            byte_count = bin(beat.keep).count("1")
            if byte_count == 0 or beat.keep != (1 << byte_count) - 1:
                raise ModelError(f"last beat tkeep {beat.keep:#04x} is not a run from bit 0")
            in_last_byte = (beat.user >> 1) & 3 or 4
            count = 4 * (byte_count - 1) + in_last_byte
        else:
            if beat.keep != 0xFF:
                raise ModelError(f"non-last beat with tkeep {beat.keep:#04x}")
            count = 32
        symbols.extend((beat.data >> (2 * i)) & 3 for i in range(count))
        if beat.last:
            blocks.append((tag, symbols))
            symbols = []
            tag = None
    if symbols or tag is not None:
        raise ModelError("stream ends inside a block")
    return blocks


# Context model


def context_of(tag, history):
    """Return (bank, address) for history = (s[n-1], ..., s[n-5])."""
    s1, s2, s3, s4, s5 = history
    bank = s1 ^ s2 ^ s3 ^ s4 ^ s5
    address = (tag << 8) | (s1 << 6) | (s2 << 4) | (s3 << 2) | s4
    return bank, address


def block_contexts(tag, symbols):
    """Return the (bank, address) of every symbol of a block."""
    history = [0, 0, 0, 0, 0]
    contexts = []
    for symbol in symbols:
        contexts.append(context_of(tag, history))
        history = [symbol] + history[:4]
    return contexts


def split_word(word):
    return [0, word & 1023, (word >> 10) & 1023, (word >> 20) & 1023, TOTAL], word >> 30


def join_word(counts, spare):
    return counts[1] | (counts[2] << 10) | (counts[3] << 20) | (spare << 30)


def check_revision(revision):
    if revision not in REVISIONS:
        raise ModelError(f"format revision {revision} is not one of {REVISIONS}")
    return revision


def update_word(word, symbol, revision=1):
    """Move the counts toward symbol.

    Revision 1 shifts by 4 and keeps the spare bits. Revision 2 shifts by
    2, 3 or 4 as the spare bits count 0, 1 or 2 earlier updates, and counts
    this one, saturating at 2.
    """
    counts, spare = split_word(word)
    shift = UPDATE_SHIFT
    if revision == 2:
        if spare > UPDATE_COUNT_MAX:
            raise ModelError(f"update count {spare} in word {word:#010x}")
        shift = WARMUP_SHIFTS[spare]
        spare = min(spare + 1, UPDATE_COUNT_MAX)
    for k in (1, 2, 3):
        count = counts[k]
        if k <= symbol:
            counts[k] = count - ((count - k) >> shift)
        else:
            counts[k] = count + ((TOTAL - 4 + k - count) >> shift)
    return join_word(counts, spare)


def cum_freq(word, symbol):
    counts, _ = split_word(word)
    return counts[symbol], counts[symbol + 1] - counts[symbol]


def make_record(cum, freq, first, last):
    return cum | (freq << 10) | (first << 20) | (last << 21)


def split_record(record):
    """Return (cum, freq, first, last, pad)."""
    return (record & 1023, (record >> 10) & 1023, (record >> 20) & 1,
            (record >> 21) & 1, (record >> 22) & 1)


class ContextModel:
    """The four banks, cleared to the uniform word as after the clear sweep."""

    def __init__(self, revision=1):
        self.revision = check_revision(revision)
        self.banks = [[UNIFORM_WORD] * BANK_WORDS for _ in range(BANK_COUNT)]

    def forward_block(self, tag, symbols):
        """Run one block through the model and return its records."""
        records = []
        last_index = len(symbols) - 1
        for n, (symbol, (bank, address)) in enumerate(zip(symbols, block_contexts(tag, symbols))):
            word = self.banks[bank][address]
            cum, freq = cum_freq(word, symbol)
            if not FREQUENCY_MIN <= freq <= FREQUENCY_MAX:
                raise ModelError(f"frequency {freq} outside {FREQUENCY_MIN}..{FREQUENCY_MAX}")
            records.append(make_record(cum, freq, int(n == 0), int(n == last_index)))
            self.banks[bank][address] = update_word(word, symbol, self.revision)
        return records


# Record streams


def pack_record_beats(records):
    """Pack one block's records onto m_rec beats, padding an odd block."""
    padded = records + [PAD_RECORD] * (len(records) & 1)
    beats = []
    for k in range(0, len(padded), 2):
        beats.append(RecordBeat(padded[k] | (padded[k + 1] << 32), int(k + 2 == len(padded))))
    return beats


def return_beats(record_beats):
    """Reorder one block's m_rec beats into s_ret order: 256-record chunks, highest first."""
    beats_per_chunk = CHUNK_RECORDS // 2
    chunk_count = (len(record_beats) + beats_per_chunk - 1) // beats_per_chunk
    returned = []
    for chunk in reversed(range(chunk_count)):
        part = record_beats[chunk * beats_per_chunk:(chunk + 1) * beats_per_chunk]
        for i, beat in enumerate(part):
            returned.append(RecordBeat(beat.data, int(i == len(part) - 1)))
    return returned


class ReverseBuffers:
    """Return unpacker and reverse buffers: regions of 256/LANES records per lane.

    feed() takes s_ret beats and returns, for every block completed, the
    records each lane reads, in read order, as (region, entry, record).
    """

    def __init__(self, lanes):
        if lanes not in (1, 2):
            raise ModelError("LANES is 1 or 2")
        self.lanes = lanes
        self.region_size = CHUNK_RECORDS // lanes
        self.region_count = 512 // self.region_size
        self.next_region = 0
        self.chunk = [[] for _ in range(lanes)]
        self.block = [[] for _ in range(lanes)]
        self.chunk_first = False

    def feed(self, beats):
        blocks = []
        for beat in beats:
            low = beat.data & 0xFFFF_FFFF
            high = beat.data >> 32
            if low & PAD_RECORD:
                raise ModelError("pad record in the low half of a beat")
            if self.lanes == 2:
                self.chunk[0].append(low)
                self.chunk[1].append(high)
            else:
                self.chunk[0].append(low)
                if not high & PAD_RECORD:
                    self.chunk[0].append(high)
            if low & (1 << 20):
                self.chunk_first = True
            if beat.last:
                self._read_region()
                if self.chunk_first:
                    blocks.append(self.block)
                    self.block = [[] for _ in range(self.lanes)]
                    self.chunk_first = False
        return blocks

    def _read_region(self):
        region = self.next_region
        self.next_region = (region + 1) % self.region_count
        for lane in range(self.lanes):
            entries = self.chunk[lane]
            if len(entries) > self.region_size:
                raise ModelError(f"chunk of {len(entries)} records overflows a region")
            base = region * self.region_size
            for entry in reversed(range(len(entries))):
                self.block[lane].append((region, base + entry, entries[entry]))
            self.chunk[lane] = []


# Reciprocal table


def quotient_shift(freq):
    return (freq - 1).bit_length()


def reciprocal(freq):
    """Return the 33-bit r = ceil(2^(32+s) / freq)."""
    shift = quotient_shift(freq)
    return -(-(1 << (32 + shift)) // freq)


def reciprocal_table():
    """Return the 1024 table entries r_low(f) = r mod 2^32 (entry 0 holds 0)."""
    return [0] + [reciprocal(f) & 0xFFFF_FFFF for f in range(1, 1024)]


def filler_reciprocal(freq):
    """Divide 2^(32+s) by freq two quotient bits a step; return (r, steps).

    The remainder starts at 2^s, which lies in [freq, 2*freq), so the first
    step yields the implied quotient bit 32 and 16 radix-4 steps follow.
    """
    shift = quotient_shift(freq)
    remainder = (1 << shift) - freq
    quotient = 1
    steps = 1
    for _ in range(16):
        remainder <<= 2
        digit = 3
        while digit * freq > remainder:
            digit -= 1
        remainder -= digit * freq
        quotient = (quotient << 2) | digit
        steps += 1
    return quotient + (remainder != 0), steps


def hardware_quotient(x, freq, r_low):
    return (x * r_low + (x << 32)) >> (32 + quotient_shift(freq))


# Reverse pass


class Coder:
    """Six interleaved states coded by one or two lanes in lockstep."""

    def __init__(self, lanes=2, table=None):
        self.lanes = lanes
        self.table = table or reciprocal_table()
        self.buffers = ReverseBuffers(lanes)
        self.renormalizations = 0
        self.quotients = 0

    def _step(self, x, record):
        cum, freq, _, _, pad = split_record(record)
        if pad:
            return x, None
        word = None
        if x >= freq << RENORM_SHIFT:
            word = x & 0xFFFF
            x >>= 16
            self.renormalizations += 1
        q = hardware_quotient(x, freq, self.table[freq])
        self.quotients += 1
        if q != x // freq:
            raise ModelError(f"quotient {q} != {x // freq} for x={x} freq={freq}")
        x = x + cum + q * (TOTAL - freq)
        if x >> 32:
            raise ModelError(f"state overflow {x:#x}")
        return x, word

    def code_block(self, lane_reads):
        """Code one block from the lanes' read sequences; return its words."""
        states = [STATE_LOW] * STATE_COUNT
        words = []
        if self.lanes == 2:
            if len(lane_reads[0]) != len(lane_reads[1]):
                raise ModelError("lanes out of step")
            count = len(lane_reads[0])
            for i in range(count):
                k = count - 1 - i
                for lane in (1, 0):
                    n = 2 * k + lane
                    states[n % 6], word = self._step(states[n % 6], lane_reads[lane][i][2])
                    if word is not None:
                        words.append(word)
        else:
            reads = lane_reads[0]
            for i, (_, _, record) in enumerate(reads):
                n = len(reads) - 1 - i
                states[n % 6], word = self._step(states[n % 6], record)
                if word is not None:
                    words.append(word)
        for state in reversed(range(STATE_COUNT)):
            words.append(states[state] & 0xFFFF)
            words.append(states[state] >> 16)
        return words


def pack_code_beats(words):
    """Pack one block's words onto m_code beats, earlier word in [31:16]."""
    beats = []
    for j in range(0, len(words), 2):
        last = int(j + 2 >= len(words))
        if j + 1 < len(words):
            beats.append(CodeBeat((words[j] << 16) | words[j + 1], 0b1111, last))
        else:
            beats.append(CodeBeat(words[j] << 16, 0b1100, last))
    return beats


# Decoder


def dma_store(beats, top_address):
    """Store m_code beats at descending 32-bit addresses from top_address.

    Return the stored 16-bit words read upward from the lowest one written,
    which is the order the decoder consumes them.
    """
    memory = {}
    for j, beat in enumerate(beats):
        address = 2 * (top_address - j)
        if beat.keep & 0b0011:
            memory[address] = beat.data & 0xFFFF
        if beat.keep & 0b1100:
            memory[address + 1] = beat.data >> 16
    low = min(memory)
    high = max(memory)
    if len(memory) != high - low + 1:
        raise ModelError("stored code stream has a hole")
    return [memory[a] for a in range(low, high + 1)]


class Decoder:
    """Reference decoder, with its own copy of the adaptive model."""

    def __init__(self, revision=1):
        self.model = ContextModel(revision)

    def decode_block(self, tag, count, words):
        if len(words) < 2 * STATE_COUNT:
            raise ModelError("fewer than 12 words")
        states = [(words[2 * i] << 16) | words[2 * i + 1] for i in range(STATE_COUNT)]
        position = 2 * STATE_COUNT
        history = [0, 0, 0, 0, 0]
        symbols = []
        for n in range(count):
            bank, address = context_of(tag, history)
            word = self.model.banks[bank][address]
            counts, _ = split_word(word)
            x = states[n % 6]
            slot = x & (TOTAL - 1)
            symbol = sum(1 for k in (1, 2, 3) if counts[k] <= slot)
            cum, freq = counts[symbol], counts[symbol + 1] - counts[symbol]
            x = freq * (x >> PROBABILITY_BITS) + slot - cum
            if x < STATE_LOW:
                if position >= len(words):
                    raise ModelError(f"code stream exhausted at symbol {n}")
                x = (x << 16) | words[position]
                position += 1
            states[n % 6] = x
            self.model.banks[bank][address] = update_word(word, symbol, self.model.revision)
            symbols.append(symbol)
            history = [symbol] + history[:4]
        if position != len(words):
            raise ModelError(f"{len(words) - position} words left over")
        if any(x != STATE_LOW for x in states):
            raise ModelError("final states differ from 2^16")
        return symbols


# Library entry


def encode_blocks(blocks, lanes=2, rng=None, revision=1):
    """Encode [(tag, symbols)] from a cleared model of the given format revision.

    Returns a dict of per-block lists: symbol_beats, records, record_beats,
    return_beats, reads (per lane, as the lanes read them), words and
    code_beats.
    """
    model = ContextModel(revision)
    coder = Coder(lanes)
    result = {key: [] for key in
              ("symbol_beats", "records", "record_beats", "return_beats", "reads", "words", "code_beats")}
    stream = []
    for tag, symbols in blocks:
        beats = pack_symbol_beats(tag, symbols, rng)
        result["symbol_beats"].append(beats)
        stream.extend(beats)
    for tag, symbols in unpack_symbol_beats(stream):
        records = model.forward_block(tag, symbols)
        record_beats = pack_record_beats(records)
        returned = return_beats(record_beats)
        done = coder.buffers.feed(returned)
        if len(done) != 1:
            raise ModelError("return stream did not close the block")
        words = coder.code_block(done[0])
        result["records"].append(records)
        result["record_beats"].append(record_beats)
        result["return_beats"].append(returned)
        result["reads"].append(done[0])
        result["words"].append(words)
        result["code_beats"].append(pack_code_beats(words))
    result["coder"] = coder
    result["model"] = model
    return result


# Forward pass timing


def issue_schedule(banks, lasts, straddle=False):
    """Issue cycle of every symbol under the pair rule, with a full window.

    banks and lasts describe the symbol stream; straddle=True lifts the
    block-end rule to measure its cost. Returns (cycles, issue, conflicts).
    """
    total = len(banks)
    issue = [0] * total
    cycle = 0
    conflicts = 0
    n = 0
    while n < total:
        issue[n] = cycle
        if n + 1 < total and (straddle or not lasts[n]):
            if banks[n] != banks[n + 1]:
                issue[n + 1] = cycle
                n += 2
                cycle += 1
                continue
            conflicts += 1
        n += 1
        cycle += 1
    return cycle, issue, conflicts


def check_bank_pipeline(blocks, sources=2, revision=1, bypass_mask=0xFFFF_FFFF):
    """Replay the bank pipeline cycle by cycle and compare with sequential order.

    A symbol issued in cycle i reads in i+1, its update is registered at the
    end of i+1 and written to the bank during i+3. sources=1 drops the t-2
    bypass and bypass_mask clears bits of the bypassed words, both to show
    the hazard. Returns (cycles, hits1, hits2, errors).
    """
    banks = []
    lasts = []
    contexts = []
    symbols = []
    for tag, block in blocks:
        found = block_contexts(tag, block)
        contexts.extend(found)
        banks.extend(bank for bank, _ in found)
        lasts.extend([0] * (len(block) - 1) + [1])
        symbols.extend(block)
    cycles, issue, _ = issue_schedule(banks, lasts)
    by_cycle = [[] for _ in range(cycles)]
    for n, cycle in enumerate(issue):
        by_cycle[cycle].append(n)

    reference = ContextModel(revision)
    expected = []
    for n, (bank, address) in enumerate(contexts):
        word = reference.banks[bank][address]
        expected.append(word)
        reference.banks[bank][address] = update_word(word, symbols[n], revision)

    memory = ContextModel(revision).banks
    update1 = {}
    update2 = {}
    hits1 = hits2 = errors = 0
    for t in range(cycles + 3):
        writes = update2
        updates = {}
        for n in (by_cycle[t - 1] if 1 <= t <= cycles else []):
            context = contexts[n]
            if context in update1:
                word = update1[context] & bypass_mask
                hits1 += 1
            elif context in update2 and sources == 2:
                word = update2[context] & bypass_mask
                hits2 += 1
            else:
                if context in writes:
                    errors += 1
                word = memory[context[0]][context[1]]
            if word != expected[n]:
                errors += 1
            updates[context] = update_word(word, symbols[n], revision)
        for (bank, address), word in writes.items():
            memory[bank][address] = word
        update2 = update1
        update1 = updates
    if memory != reference.banks:
        errors += 1
    return cycles, hits1, hits2, errors


# Workload


QUALITY_WEIGHTS = (0.05, 0.10, 0.15, 0.70)


def draw_quality(rng):
    u = rng.random()
    for level, weight in enumerate(QUALITY_WEIGHTS):
        if u < weight:
            return level
        u -= weight
    return 3


def workload(seed, pairs):
    """Alternate base and quality blocks of equal length (1,024 to 8,192).

    Each block starts afresh; a base repeats the previous one with
    probability 0.35 and is otherwise uniform over all four, a quality level
    repeats with probability 0.75 and is otherwise drawn with the weights.
    """
    rng = random.Random(seed)
    blocks = []
    for _ in range(pairs):
        length = rng.randint(1024, 8192)
        base = [rng.randrange(4)]
        while len(base) < length:
            base.append(base[-1] if rng.random() < 0.35 else rng.randrange(4))
        quality = [draw_quality(rng)]
        while len(quality) < length:
            quality.append(quality[-1] if rng.random() < 0.75 else draw_quality(rng))
        blocks.append((0, base))
        blocks.append((1, quality))
    return blocks


def forward_rates(blocks):
    """Measure the issue rule on blocks; return a dict of rates and costs."""
    banks = []
    lasts = []
    tags = []
    for tag, symbols in blocks:
        banks.extend(bank for bank, _ in block_contexts(tag, symbols))
        lasts.extend([0] * (len(symbols) - 1) + [1])
        tags.extend([tag] * len(symbols))
    cycles, issue, conflicts = issue_schedule(banks, lasts)
    straddle_cycles, _, _ = issue_schedule(banks, lasts, straddle=True)
    double_beats, backlog = packer_backlog(issue, lasts)

    tag_cycles = [0, 0]
    tag_symbols = [0, 0]
    previous = -1
    for n, cycle in enumerate(issue):
        tag_symbols[tags[n]] += 1
        if cycle != previous:
            tag_cycles[tags[n]] += 1
            previous = cycle
    symbols = len(banks)
    tag_cycles = [max(1, c) for c in tag_cycles]
    return {
        "symbols": symbols,
        "cycles": cycles,
        "base": tag_symbols[0] / tag_cycles[0],
        "quality": tag_symbols[1] / tag_cycles[1],
        "mixed": symbols / cycles,
        "conflicts": conflicts,
        "block_end_cost": cycles - straddle_cycles,
        "double_beats": double_beats,
        "backlog": backlog,
    }


def packer_backlog(issue, lasts):
    """Count cycles whose records complete two m_rec beats, and the worst backlog.

    An odd block's last record completes a beat with the pad, so a pair
    ending such a block can complete two beats in one cycle; the backlog is
    measured against one beat sent a cycle.
    """
    held = 0
    backlog = 0
    worst = 0
    doubles = 0
    n = 0
    total = len(issue)
    while n < total:
        cycle = issue[n]
        beats = 0
        while n < total and issue[n] == cycle:
            held += 1
            if held == 2 or lasts[n]:
                beats += 1
                held = 0
            n += 1
        doubles += beats == 2
        backlog = max(0, backlog + beats - 1)
        worst = max(worst, backlog)
    return doubles, worst


def reverse_rate(lengths, lanes, turnaround, flush):
    """Records coded per lane per cycle with a waiting block always present.

    Each lane takes one slot a cycle (the pad slot included), plus
    turnaround cycles for every chunk and flush cycles for every block.
    """
    records = 0
    cycles = 0
    for length in lengths:
        padded = length + (length & 1)
        chunks = (padded + CHUNK_RECORDS - 1) // CHUNK_RECORDS
        cycles += padded // lanes + chunks * turnaround + flush
        records += length
    return records / lanes / cycles


# Commands


def selftest_blocks(rng):
    """Blocks for the round trip, in the order they are sent."""
    blocks = []
    lengths = list(range(1, 10)) + [255, 256, 257, 511, 512, 513, 1028]
    for length in lengths:
        for tag in (0, 1):
            blocks.append((tag, [rng.randrange(4) for _ in range(length)]))
            run = rng.randrange(4)
            blocks.append((tag, [run if rng.random() < 0.9 else rng.randrange(4) for _ in range(length)]))
    for period in (3, 4):
        pattern = [rng.randrange(4) for _ in range(period)]
        blocks.append((0, (pattern * 700)[:2048]))
    blocks.append((0, [0, 0, 1, 1, 0, 0, 0, 2]))
    blocks.append((0, [1, 2, 3]))
    for symbol in range(4):
        blocks.append((1, [symbol] * 3000 + [(symbol + 1) % 4] * 40 + [symbol] * 200))
    for _ in range(40):
        length = rng.randint(1, 3000)
        tag = rng.randrange(2)
        if rng.random() < 0.5:
            symbols = [rng.randrange(4) for _ in range(length)]
        else:
            symbols = [draw_quality(rng)]
            while len(symbols) < length:
                symbols.append(symbols[-1] if rng.random() < 0.75 else draw_quality(rng))
        blocks.append((tag, symbols))
    return blocks


def check_block_streams(index, length, records, record_beats, returned, words, code_beats):
    """Check the framing of one block's streams against the format rules."""
    padded = length + (length & 1)
    if len(record_beats) != padded // 2 or [b.last for b in record_beats].count(1) != 1 \
            or not record_beats[-1].last:
        raise ModelError(f"block {index}: m_rec framing")
    if (record_beats[-1].data >> 32 == PAD_RECORD) != bool(length & 1):
        raise ModelError(f"block {index}: pad record")
    flags = [split_record(r)[2:4] for r in records]
    if flags[0][0] != 1 or flags[-1][1] != 1 or sum(f + l for f, l in flags) != 2:
        raise ModelError(f"block {index}: first/last flags")
    chunks = (padded + CHUNK_RECORDS - 1) // CHUNK_RECORDS
    sent = records + [PAD_RECORD] * (length & 1)
    expected = []
    chunk_ends = []
    for chunk in reversed(range(chunks)):
        expected += sent[chunk * CHUNK_RECORDS:(chunk + 1) * CHUNK_RECORDS]
        chunk_ends.append(len(expected) // 2 - 1)
    back = [r for b in returned for r in (b.data & 0xFFFF_FFFF, b.data >> 32)]
    if back != expected:
        raise ModelError(f"block {index}: s_ret record order")
    if [j for j, b in enumerate(returned) if b.last] != chunk_ends:
        raise ModelError(f"block {index}: s_ret tlast positions")
    if len(words) < 12 or len(code_beats) != (len(words) + 1) // 2:
        raise ModelError(f"block {index}: m_code framing")
    if (code_beats[-1].keep == 0b1100) != bool(len(words) & 1) or not code_beats[-1].last:
        raise ModelError(f"block {index}: m_code last beat")


def check_warmup(blocks, result):
    """Check revision 2's words against the worked example, the update counts and revision 1."""
    failures = 0

    # Follow the all-zero context through three updates
    word = UNIFORM_WORD
    seen = []
    for _ in range(3):
        word = update_word(word, 0, 2)
        counts, count = split_word(word)
        seen.append((counts[1], counts[2], counts[3], count))
    example = [(447, 639, 831, 1), (518, 686, 855, 2), (549, 707, 865, 2)]
    print(f"  symbol 0 three times from the cleared word: (C1, C2, C3, count) = {seen}")
    if seen != example:
        print(f"FAIL: the worked example gives {example}")
        failures += 1

    # Count every context's updates at every block end
    model = ContextModel(2)
    uses = {}
    histogram = [0] * (UPDATE_COUNT_MAX + 1)
    wrong = 0
    for tag, symbols in blocks:
        model.forward_block(tag, symbols)
        for context in block_contexts(tag, symbols):
            uses[context] = uses.get(context, 0) + 1
        for bank in range(BANK_COUNT):
            for address in range(BANK_WORDS):
                count = split_word(model.banks[bank][address])[1]
                if count == min(uses.get((bank, address), 0), UPDATE_COUNT_MAX):
                    histogram[count] += 1
                else:
                    wrong += 1
    if model.banks != result["model"].banks:
        wrong += 1
    print(f"  update counts at {len(blocks)} block ends: {histogram[0]} words at 0, {histogram[1]} at 1, "
          f"{histogram[2]} at 2, {wrong} differ from min(updates, 2)")
    if wrong or not all(histogram):
        print("FAIL: update counts")
        failures += 1

    # Compare the records with revision 1
    base = ContextModel(1)
    differ = 0
    for index, (tag, symbols) in enumerate(blocks):
        records = base.forward_block(tag, symbols)
        differ += sum(a != b for a, b in zip(records, result["records"][index]))
    print(f"  {differ} of {sum(len(s) for _, s in blocks)} records differ from revision 1")
    if differ == 0:
        print("FAIL: revision 2 gives the records of revision 1")
        failures += 1

    # Prove the frequency range
    print("  frequency range of revision 2:")
    failures += check_frequency_bounds(2)
    return failures


def command_selftest(arguments):
    rng = random.Random(arguments.seed)
    blocks = selftest_blocks(rng)
    total = sum(len(s) for _, s in blocks)
    revision = arguments.revision
    named = f", revision {revision}" if revision != 1 else ""
    print(f"selftest: {len(blocks)} blocks, {total} symbols, seed {arguments.seed}{named}")
    failures = 0

    # Unpack the symbol stream
    stream_rng = random.Random(arguments.seed + 1)
    stream = [beat for tag, s in blocks for beat in pack_symbol_beats(tag, s, stream_rng)]
    if unpack_symbol_beats(stream) != blocks:
        print("FAIL: s_sym unpacking does not return the blocks")
        failures += 1
    else:
        print(f"  s_sym: {len(stream)} beats unpack to the blocks (ignored bits random)")

    # Encode with both lane counts
    results = {}
    for lanes in (2, 1):
        try:
            results[lanes] = encode_blocks(blocks, lanes, random.Random(arguments.seed + 2), revision)
        except ModelError as error:
            print(f"FAIL: encode with LANES={lanes}: {error}")
            return 1
        coder = results[lanes]["coder"]
        print(f"  LANES={lanes}: encoded, {coder.quotients} quotients equal true division, "
              f"{coder.renormalizations} renormalizations")
    if results[1]["code_beats"] != results[2]["code_beats"]:
        print("FAIL: LANES=1 and LANES=2 code beats differ")
        failures += 1
    else:
        print("  LANES=1 and LANES=2 give identical m_code beats")
    result = results[2]

    # Check framing and read order
    for index, (tag, symbols) in enumerate(blocks):
        try:
            check_block_streams(index, len(symbols), result["records"][index], result["record_beats"][index],
                                result["return_beats"][index], result["words"][index],
                                result["code_beats"][index])
            for lane, reads in enumerate(result["reads"][index]):
                order = [r for _, _, r in reads]
                padded = result["records"][index] + [PAD_RECORD] * (len(symbols) & 1)
                if order != padded[lane::2][::-1]:
                    raise ModelError(f"block {index}: lane {lane} read order")
            single = [r for _, _, r in results[1]["reads"][index][0]]
            if single != result["records"][index][::-1]:
                raise ModelError(f"block {index}: LANES=1 read order")
        except ModelError as error:
            print(f"FAIL: {error}")
            failures += 1
    print(f"  framing and reverse-buffer read order checked for {len(blocks)} blocks")

    # Cover frequency extremes
    frequencies = [split_record(r)[1] for records in result["records"] for r in records]
    print(f"  frequencies seen {min(frequencies)}..{max(frequencies)}, "
          f"{frequencies.count(1)} records at 1, {frequencies.count(FREQUENCY_MAX)} at {FREQUENCY_MAX}")
    if min(frequencies) != FREQUENCY_MIN or max(frequencies) != FREQUENCY_MAX:
        print("FAIL: frequency extremes not covered")
        failures += 1

    # Check the warm-up of revision 2
    if revision == 2:
        failures += check_warmup(blocks, result)

    # Decode every block from the stored stream
    decoder = Decoder(revision)
    tracker = ContextModel(revision)
    top_address = 0x4000_0000
    for index, (tag, symbols) in enumerate(blocks):
        stored = dma_store(result["code_beats"][index], top_address)
        top_address -= len(result["code_beats"][index]) + 16
        if index == arguments.corrupt_word:
            position = len(stored) // 2
            stored[position] ^= 1
            print(f"  corrupting block {index}: bit 0 of stored word {position} of {len(stored)}")
        try:
            decoded = decoder.decode_block(tag, len(symbols), stored)
            if decoded != symbols:
                wrong = next(n for n, (a, b) in enumerate(zip(decoded, symbols)) if a != b)
                raise ModelError(f"symbol {wrong} decodes as {decoded[wrong]}, sent {symbols[wrong]}")
        except ModelError as error:
            print(f"FAIL: block {index} ({len(symbols)} symbols, tag {tag}): {error}")
            failures += 1

        # Resynchronize after a failure so that later blocks are checked alone
        tracker.forward_block(tag, symbols)
        if decoder.model.banks != tracker.banks:
            decoder.model.banks = [bank[:] for bank in tracker.banks]
        if (index + 1) % 25 == 0 or index + 1 == len(blocks):
            print(f"  decoded {index + 1}/{len(blocks)} blocks")
    if decoder.model.banks != result["model"].banks:
        print("FAIL: decoder model differs from encoder model after the last block")
        failures += 1

    # Flip one bit in every block and expect the decoder to object
    flip_rng = random.Random(arguments.seed + 3)
    decoder = Decoder(revision)
    tracker = ContextModel(revision)
    own_checks = by_comparison = missed = 0
    for index, (tag, symbols) in enumerate(blocks):
        stored = dma_store(result["code_beats"][index], 0x1000_0000)
        stored[flip_rng.randrange(len(stored))] ^= 1 << flip_rng.randrange(16)
        try:
            if decoder.decode_block(tag, len(symbols), stored) != symbols:
                by_comparison += 1
            else:
                missed += 1
        except ModelError:
            own_checks += 1
        tracker.forward_block(tag, symbols)
        decoder.model.banks = [bank[:] for bank in tracker.banks]
    print(f"  one flipped bit a block: {own_checks} caught by the decoder's own checks, "
          f"{by_comparison} only by comparing symbols, {missed} missed")
    if missed:
        print("FAIL: a corrupted stream decoded as sent")
        failures += 1

    # Replay the bank pipeline
    cycles, hits1, hits2, errors = check_bank_pipeline(blocks, revision=revision)
    print(f"  bank pipeline: {cycles} cycles, {hits1} t-1 bypass hits, {hits2} t-2 hits, {errors} errors")
    if errors or hits2 == 0:
        print("FAIL: bank pipeline with two bypass sources")
        failures += 1
    _, _, _, errors = check_bank_pipeline(blocks, sources=1, revision=revision)
    print(f"  bank pipeline without the t-2 source: {errors} errors (must be nonzero)")
    if errors == 0:
        print("FAIL: the one-source pipeline was not caught")
        failures += 1
    if revision == 2:
        _, _, _, errors = check_bank_pipeline(blocks, revision=revision, bypass_mask=0x3FFF_FFFF)
        print(f"  bank pipeline with the update count cleared in the bypass: {errors} errors (must be nonzero)")
        if errors == 0:
            print("FAIL: a bypass that drops the update count was not caught")
            failures += 1

    print("selftest " + ("FAILED, %d failures" % failures if failures else "passed"))
    return 1 if failures else 0


def command_rate(arguments):
    seeds = list(range(arguments.seed, arguments.seed + arguments.seeds))
    named = f", revision {arguments.revision}" if arguments.revision != 1 else ""
    print(f"rate: mixed workload, {arguments.pairs} base/quality block pairs per seed, seeds {seeds}{named}")
    rows = []
    lengths = []
    for seed in seeds:
        blocks = workload(seed, arguments.pairs)
        rates = forward_rates(blocks)
        lengths.extend(len(s) for _, s in blocks)
        rows.append((seed, rates))
        print(f"  seed {seed}: {rates['symbols']} symbols, {rates['cycles']} cycles, "
              f"base {rates['base']:.4f} quality {rates['quality']:.4f} mixed {rates['mixed']:.4f}")
    rng = random.Random(seeds[0])
    uniform = [(0, [rng.randrange(4) for _ in range(4608)]) for _ in range(100)]
    print(f"  independent uniform symbols (seed {seeds[0]}): {forward_rates(uniform)['mixed']:.4f} symbols a cycle")
    if arguments.bypass:
        blocks = workload(seeds[0], min(arguments.pairs, 40))
        cycles, hits1, hits2, errors = check_bank_pipeline(blocks, revision=arguments.revision)
        print(f"  bank pipeline (seed {seeds[0]}, {len(blocks)} blocks): {cycles} cycles, "
              f"t-1 hits {1000 * hits1 / cycles:.2f} and t-2 hits {1000 * hits2 / cycles:.2f} "
              f"per 1000 cycles, {errors} errors")

    print()
    print("  seed  blocks   symbols  base/cyc  qual/cyc  mixed/cyc  per lane L=2  conflict cyc  block-end cyc")
    for seed, r in rows:
        print(f"  {seed:4d}  {2 * arguments.pairs:6d}  {r['symbols']:8d}  {r['base']:8.4f}  {r['quality']:8.4f}"
              f"  {r['mixed']:9.4f}  {r['mixed'] / 2:12.4f}  {r['conflicts'] / r['cycles']:12.2%}"
              f"  {r['block_end_cost'] / r['cycles']:13.3%}")
    symbols = sum(r["symbols"] for _, r in rows)
    cycles = sum(r["cycles"] for _, r in rows)
    mixed = symbols / cycles
    worst = min(r["mixed"] for _, r in rows)
    cost = sum(r["block_end_cost"] for _, r in rows)
    print(f"  all seeds: mixed {mixed:.4f} symbols/cycle, worst seed {worst:.4f}")
    doubles = sum(r["double_beats"] for _, r in rows)
    backlog = max(r["backlog"] for _, r in rows)
    print(f"  record packer: {doubles} cycles complete two beats, worst backlog {backlog} beat "
          f"at one beat a cycle")
    print(f"  block-end rule: {cost} cycles over {len(lengths)} blocks "
          f"({cost / len(lengths):.2f} a block, {cost / cycles:.3%} of cycles)")
    spare = symbols / (2 * TARGET_RATE) - cycles
    print(f"  stall allowance at LANES=2: {spare / len(lengths):.0f} cycles a block on average "
          f"({spare / cycles:.1%} of the forward cycles) before the figure falls to {TARGET_RATE}")

    print()
    print(f"  reverse pass: turnaround {arguments.turnaround} cycles a chunk, flush {arguments.flush} cycles a block")
    figures = {}
    for lanes in (2, 1):
        forward = mixed / lanes
        reverse = reverse_rate(lengths, lanes, arguments.turnaround, arguments.flush)
        pessimistic = reverse_rate(lengths, lanes, 4 * arguments.turnaround, 4 * arguments.flush)
        figures[lanes] = min(forward, reverse)
        print(f"  LANES={lanes}: forward {forward:.4f}, reverse {reverse:.4f} "
              f"(x4 costs {pessimistic:.4f}), symbols_per_lane_cycle {figures[lanes]:.4f}, "
              f"margin {figures[lanes] / TARGET_RATE - 1:+.1%} against {TARGET_RATE}")
    return 0 if figures[2] >= TARGET_RATE else 1


def command_reciprocal(arguments):
    failures = 0
    table = reciprocal_table()
    print("reciprocal: r = ceil(2^(32+s)/f), s = ceil(log2 f), q = (x*r_low + x*2^32) >> (32+s)")

    # Prove the quotient for every frequency
    worst_margin = 0.0
    worst_frequency = 0
    for f in range(1, 1024):
        shift = quotient_shift(f)
        r = reciprocal(f)
        if not (1 << 32) <= r < (1 << 33) or table[f] != r - (1 << 32):
            print(f"FAIL: f={f} reciprocal {r:#x} outside [2^32, 2^33)")
            failures += 1
        excess = r * f - (1 << (32 + shift))
        x = f * (1 << RENORM_SHIFT) - 1
        bound_holds = x * excess < (1 << (32 + shift))
        exact = hardware_quotient(x, f, table[f]) == x // f
        largest = x + (TOTAL - f) + (x // f) * (TOTAL - f)
        if not bound_holds or not exact or largest >> 32:
            print(f"FAIL: f={f} bound {bound_holds} exact {exact} largest state {largest:#x}")
            failures += 1
        margin = x * excess / (1 << (32 + shift))
        if margin > worst_margin:
            worst_margin, worst_frequency = margin, f
        if f == FREQUENCY_MAX:
            reachable_margin, reachable_frequency = worst_margin, worst_frequency
        if f % 256 == 0:
            print(f"  proved f = 1..{f}")
    print(f"  proved f = 1..1023: x*d < 2^(32+s) at x = f*2^22-1, d = r*f - 2^(32+s), for every f; "
          f"largest x*d/2^(32+s) is {worst_margin:.4f} at f={worst_frequency}, "
          f"{reachable_margin:.4f} at f={reachable_frequency} within 1..{FREQUENCY_MAX}")
    print(f"  freq 1: r = 2^32 exactly (r_low = {table[1]}), so the 33rd bit is needed")
    print(f"  largest next state at x = f*2^22-1, cum = 1024-f is below 2^32 for every f")

    # Sample boundary and random states
    rng = random.Random(1)
    samples = 0
    mismatches = 0
    for f in range(1, 1022):
        top = f << RENORM_SHIFT
        states = [0, 1, f - 1, f, f + 1, top - 1, top - 2, top - f, top - f - 1, STATE_LOW, STATE_LOW - 1]
        for _ in range(4):
            k = rng.randrange(1, 1 << RENORM_SHIFT)
            states += [k * f - 1, k * f]
        states += [rng.randrange(top) for _ in range(980 - len(states))]
        for x in states:
            if 0 <= x < top:
                samples += 1
                if hardware_quotient(x, f, table[f]) != x // f:
                    mismatches += 1
        if f % 256 == 0:
            print(f"  sampled f = 1..{f}, {samples} states")
    print(f"  sample check: {samples} states over f = 1..1021, {mismatches} mismatches")
    if mismatches or samples < 1_000_000:
        failures += 1

    # Show the 32-bit reciprocal failing
    failing = []
    for f in range(1, 1022):
        shift = quotient_shift(f)
        r32 = -(-(1 << (31 + shift)) // f)
        x = f * (1 << RENORM_SHIFT) - 1
        if (x * r32) >> (31 + shift) != x // f:
            failing.append(f)
    reachable = [f for f in failing if f <= FREQUENCY_MAX]
    print(f"  32-bit r = ceil(2^(31+s)/f): {len(failing)} frequencies of 1..1021 fail at x = f*2^22-1, "
          f"the lowest {failing[0]}; {len(reachable)} of them are reachable (<= {FREQUENCY_MAX})")
    f = 1005
    x = f * (1 << RENORM_SHIFT) - 1
    q32 = (x * -(-(1 << 41) // f)) >> 41
    print(f"  f=1005, x={x}, cum=3: 32-bit q = {q32} (true {x // f}), next state {x + 3 + q32 * 19:#x}")
    if len(failing) != 98 or failing[0] != 741 or x + 3 + q32 * 19 < (1 << 32):
        print("FAIL: the 32-bit reciprocal does not fail as expected")
        failures += 1

    # Check the filler's digit-serial division
    steps = 0
    for f in range(1, 1024):
        r, entry_steps = filler_reciprocal(f)
        steps += entry_steps
        if r != reciprocal(f):
            print(f"FAIL: filler division f={f} gives {r:#x}")
            failures += 1
    print(f"  radix-4 division in {entry_steps} steps an entry matches r for f = 1..1023, "
          f"{steps} steps for the fill")

    # Prove the frequency bounds under the update
    failures += check_frequency_bounds(arguments.revision)

    print("reciprocal " + ("FAILED, %d failures" % failures if failures else "passed"))
    return 1 if failures else 0


def warmup_words():
    """Return every word that revision 2 can hold before a context's third update."""
    words = {UNIFORM_WORD}
    level = {UNIFORM_WORD}
    for _ in range(UPDATE_COUNT_MAX):
        level = {update_word(word, symbol, 2) for word in level for symbol in range(4)}
        words |= level
    return sorted(words)


def end_blocks(revision, longest=200):
    """Find the shortest blocks, sent after a reset, whose last record has freq 1006 or 1.

    Each block is a run of 0 or 3, alone or followed by one 2 or 1. Returns
    [(symbols, freq)], with symbols None where no run up to longest works.
    """
    found = []
    for run, probe in ((0, 2), (3, 1)):
        for tail, expected in (([], FREQUENCY_MAX), ([probe], FREQUENCY_MIN)):
            symbols = None
            for length in range(1, longest + 1):
                block = [run] * length + tail
                if split_record(ContextModel(revision).forward_block(0, block)[-1])[1] == expected:
                    symbols = block
                    break
            found.append((symbols, expected))
    return found


def check_frequency_bounds(revision=1):
    """Show that the count box is closed under the update, and reach both ends."""
    failures = 0
    lows = {k: k + 15 for k in (1, 2, 3)}
    highs = {k: TOTAL - 19 + k for k in (1, 2, 3)}
    print(f"  invariant: C_k in [k+15, k+1005] and C_k < C_k+1; cleared word "
          f"(256, 512, 768) lies inside")

    # Close each count under both directions
    for k in (1, 2, 3):
        for count in range(lows[k], highs[k] + 1):
            fall = count - ((count - k) >> UPDATE_SHIFT)
            rise = count + ((TOTAL - 4 + k - count) >> UPDATE_SHIFT)
            if not (lows[k] <= fall <= count <= rise <= highs[k]):
                print(f"FAIL: C{k}={count} leaves the box")
                failures += 1

    # Keep neighbours ordered under every direction pair
    pairs = 0
    for k in (1, 2):
        fall = {c: c - ((c - k) >> UPDATE_SHIFT) for c in range(lows[k], highs[k] + 1)}
        rise = {c: c + ((TOTAL - 4 + k - c) >> UPDATE_SHIFT) for c in range(lows[k], highs[k] + 1)}
        fall_next = {c: c - ((c - k - 1) >> UPDATE_SHIFT) for c in range(lows[k + 1], highs[k + 1] + 1)}
        rise_next = {c: c + ((TOTAL - 3 + k - c) >> UPDATE_SHIFT) for c in range(lows[k + 1], highs[k + 1] + 1)}
        for low in range(lows[k], highs[k] + 1):
            for high in range(max(low + 1, lows[k + 1]), highs[k + 1] + 1):
                pairs += 1
                if not (fall[low] < fall_next[high] and rise[low] < rise_next[high]
                        and fall[low] < rise_next[high]):
                    print(f"FAIL: C{k}={low}, C{k + 1}={high} lose their order")
                    failures += 1
    print(f"  checked {pairs} ordered neighbour pairs under fall/fall, rise/rise and fall/rise: "
          f"{'order kept' if not failures else 'ORDER LOST'}")

    # Enumerate the warm-up words of revision 2
    if revision == 2:
        words = warmup_words()
        outside = []
        for word in words:
            counts, _ = split_word(word)
            if not (all(lows[k] <= counts[k] <= highs[k] for k in (1, 2, 3))
                    and counts[1] < counts[2] < counts[3]):
                outside.append(word)
        leaving = sum(split_word(word)[1] == UPDATE_COUNT_MAX for word in words)
        print(f"  revision 2: {len(words)} words before a context's third update, {leaving} of them "
              f"with count 2, {len(outside)} outside the box; from count 2 on the shift is 4")
        if outside:
            print(f"FAIL: warm-up words {', '.join(f'{word:#010x}' for word in outside[:4])} leave the box")
            failures += 1

    bound_high = max(highs[1], TOTAL - lows[3], highs[2] - lows[1], highs[3] - lows[2])
    print(f"  so every frequency lies in 1..{bound_high}")
    if bound_high != FREQUENCY_MAX:
        failures += 1

    # Drive a word to both ends
    for symbol in (0, 3):
        word = UNIFORM_WORD
        updates = 0
        while update_word(word, symbol, revision) != word:
            word = update_word(word, symbol, revision)
            updates += 1
        counts, _ = split_word(word)
        frequencies = [counts[i + 1] - counts[i] for i in range(4)]
        print(f"  symbol {symbol} repeated: fixed after {updates} updates, counts {counts[1:4]}, "
              f"frequencies {frequencies}")
        if max(frequencies) != FREQUENCY_MAX or min(frequencies) != FREQUENCY_MIN:
            failures += 1

    # Reach both ends with short blocks
    if revision == 2:
        try:
            ends = end_blocks(revision)
        except ModelError as error:
            print(f"FAIL: a run of one symbol: {error}")
            return failures + 1
        for symbols, expected in ends:
            if symbols is None:
                print(f"FAIL: no short run reaches freq {expected}")
                failures += 1
                continue
            run = symbols.count(symbols[0])
            tail = f" and one {symbols[-1]}" if run < len(symbols) else ""
            print(f"  block of {run} symbols {symbols[0]}{tail} after a reset: last record has freq {expected}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="rANS encoder reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    selftest = commands.add_parser("selftest", help="round trip over generated blocks")
    selftest.add_argument("--seed", type=int, default=1)
    selftest.add_argument("--corrupt-word", type=int, default=-1, metavar="BLOCK",
                          help="flip one stored word of this block; the decoder must report it")
    selftest.add_argument("--revision", type=int, choices=REVISIONS, default=1, help="format revision")
    rate = commands.add_parser("rate", help="forward and reverse pass rates on the mixed workload")
    rate.add_argument("--seed", type=int, default=1, help="first seed")
    rate.add_argument("--seeds", type=int, default=5)
    rate.add_argument("--pairs", type=int, default=200, help="base/quality block pairs per seed")
    rate.add_argument("--turnaround", type=int, default=2, help="reverse pass cycles lost per chunk")
    rate.add_argument("--flush", type=int, default=9, help="reverse pass cycles lost per block")
    rate.add_argument("--no-bypass", dest="bypass", action="store_false",
                      help="skip the bank pipeline replay")
    rate.add_argument("--revision", type=int, choices=REVISIONS, default=1, help="format revision")
    reciprocal = commands.add_parser("reciprocal", help="prove the reciprocal quotient and the frequency bounds")
    reciprocal.add_argument("--revision", type=int, choices=REVISIONS, default=1, help="format revision")
    arguments = parser.parse_args()
    handlers = {"selftest": command_selftest, "rate": command_rate, "reciprocal": command_reciprocal}
    sys.exit(handlers[arguments.command](arguments))


if __name__ == "__main__":
    main()
