#!/usr/bin/env python3
"""Transaction-level reference model of the write placement engine, and the case-file writer of the testbench."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

CHUNK_BYTES = 4096
BEAT_BYTES = 32
GRANULE_BYTES = 256
PLANES = 4

CAUSE_ADMIT = 0
CAUSE_NO_CONTEXT = 1
CAUSE_EPOCH = 2
CAUSE_CHUNK_INDEX = 3
CAUSE_OFFSET = 4
CAUSE_FINAL_FLAGS = 5
CAUSE_FULL = 6

# Case file operations, bits 255:248 of every word
OP_CTX = 0x01
OP_CHUNK = 0x02
OP_FENCE = 0x03
OP_WAIT = 0x04
OP_DRAIN = 0x05
OP_BHOLD = 0x06
OP_CHOLD = 0x07
OP_ERRRANGE = 0x08
OP_EXP_RECORD = 0x10
OP_EXP_SPAN = 0x11
OP_EXP_RELEASE = 0x12
OP_EXP_COUNTER = 0x13

REG_RECORDS = 0x00C
REG_FENCE_RELEASES = 0x010
REG_CTX_REJECTS = 0x014


def reg_beats_in(plane):
    return 0x100 + 0x40 * plane


def reg_beat_errors(plane):
    return 0x104 + 0x40 * plane


def reg_drops(plane, cause):
    return 0x120 + 0x40 * plane + 4 * cause


def chunk_count(length):
    return (length + CHUNK_BYTES - 1) // CHUNK_BYTES


def chunk_beats(length, index):
    size = min(CHUNK_BYTES, length - CHUNK_BYTES * index)
    return (size + BEAT_BYTES - 1) // BEAT_BYTES


def make_tuser(msg_id, epoch, index, offset, last, imm_flag, imm):
    return ((msg_id & 0xFF) | (index & 0x3F) << 8 | (offset & 0x3FFFF) << 14 | int(last) << 32
            | int(imm_flag) << 33 | (imm & 0xFFFFFFFF) << 34 | int(epoch) << 66)


def make_ctx(msg_id, epoch, base, length, count, qp, pred_id, pred_valid):
    return ((msg_id & 0xFF) | int(epoch) << 8 | (base & (2**64 - 1)) << 9 | (length & 0x7FFFF) << 73
            | (count & 0x7F) << 92 | (qp & 0xFFFFF) << 99 | (pred_id & 0xFF) << 119 | int(pred_valid) << 127)


def make_record(msg_id, epoch, qp, length, imm, imm_flag, error):
    return ((msg_id & 0xFF) | int(epoch) << 8 | (qp & 0xFFFFF) << 9 | (length & 0x7FFFF) << 29
            | ((imm if imm_flag else 0) & 0xFFFFFFFF) << 48 | int(imm_flag) << 80 | int(error) << 81)


@dataclass
class Message:
    gen: int
    msg_id: int
    epoch: int
    base: int
    length: int
    qp: int
    tag: int
    imm: int
    pred: "Message | None"
    bitmap: int = 0
    inflight: int = 0
    full: bool = False
    outstanding: bool = True
    error: bool = False
    imm_flag: bool = False
    imm_seen: int = 0
    record_ready: bool = False

    @property
    def count(self):
        return chunk_count(self.length)


@dataclass
class Fence:
    tag: int
    qp: int
    target: "Message | None"
    released: bool = False


@dataclass
class Update:
    message: Message
    index: int
    set_bit: bool
    error: bool


@dataclass
class Engine:
    """Message, coverage, completion and fence state as seen at the ports.

    Lookups take effect in the order they are given. Coverage updates of admitted chunks wait until
    the next drain or the release of held B responses, and records are accepted at a drain unless
    they are held, in queue-pair order. Anything whose outcome would depend on timing inside one
    phase is the case writer's job to avoid."""

    contexts: dict = field(default_factory=dict)
    messages: list = field(default_factory=list)
    fences: list = field(default_factory=list)
    updates: list = field(default_factory=list)
    error_ranges: list = field(default_factory=list)
    records: list = field(default_factory=list)
    releases: list = field(default_factory=list)
    spans: list = field(default_factory=list)
    b_held: bool = False
    records_held: bool = False
    drops: list = field(default_factory=lambda: [[0] * 7 for _ in range(PLANES)])
    beats_in: list = field(default_factory=lambda: [0] * PLANES)
    beat_errors: list = field(default_factory=lambda: [0] * PLANES)
    ctx_rejects: int = 0

    # Context port

    def write_context(self, msg_id, epoch, base, length, count, qp, pred_id, pred_valid, tag, imm):
        current = self.contexts.get(msg_id)
        malformed = length == 0 or count != chunk_count(length) or base % BEAT_BYTES != 0
        if malformed or (current is not None and current.outstanding):
            self.ctx_rejects += 1
            return None
        pred = None
        if pred_valid:
            candidate = self.contexts.get(pred_id)
            if candidate is not None and candidate.outstanding:
                pred = candidate
        message = Message(len(self.messages), msg_id, epoch, base, length, qp, tag & 0xFFF, imm, pred)
        self.messages.append(message)
        self.contexts[msg_id] = message
        return message

    def last_outstanding(self, qp):
        for message in reversed(self.messages):
            if message.qp == qp and message.outstanding:
                return message
        return None

    # Plane ports

    def lookup(self, plane, tuser, beats):
        """Returns the drop cause (0 when admitted) and the message the chunk was admitted to."""
        msg_id = tuser & 0xFF
        index = (tuser >> 8) & 0x3F
        offset = (tuser >> 14) & 0x3FFFF
        last = (tuser >> 32) & 1
        imm_flag = (tuser >> 33) & 1
        imm = (tuser >> 34) & 0xFFFFFFFF
        epoch = (tuser >> 66) & 1
        self.beats_in[plane] += beats
        message = self.contexts.get(msg_id)
        cause = CAUSE_ADMIT
        if message is None or not message.outstanding:
            cause = CAUSE_NO_CONTEXT
        elif epoch != message.epoch:
            cause = CAUSE_EPOCH
        elif index >= message.count:
            cause = CAUSE_CHUNK_INDEX
        elif offset != CHUNK_BYTES * index:
            cause = CAUSE_OFFSET
        elif last != (index == message.count - 1) or (imm_flag and index != message.count - 1):
            cause = CAUSE_FINAL_FLAGS
        elif message.full:
            cause = CAUSE_FULL
        if cause != CAUSE_ADMIT:
            self.drops[plane][cause] += 1
            return cause, None

        expected = chunk_beats(message.length, index)
        written = min(beats, expected)
        good = beats == expected
        if not good:
            self.beat_errors[plane] += 1
        start = message.base + offset
        self.spans.append((start, written, message))
        error = any(self.in_error_range(start + BEAT_BYTES * b) for b in range(written))
        message.inflight += 1
        if imm_flag:
            message.imm_flag = True
            message.imm_seen = imm
        self.updates.append(Update(message, index, good, error))
        return cause, message

    def in_error_range(self, address):
        return any(low <= address < high for low, high, _ in self.error_ranges)

    # Coverage, completion and fences

    def apply_updates(self):
        for update in self.updates:
            message = update.message
            message.inflight -= 1
            message.error |= update.error
            if update.set_bit and not message.full:
                message.bitmap |= 1 << update.index
                if message.bitmap == (1 << message.count) - 1:
                    message.full = True
                    message.bitmap = 0
        self.updates.clear()
        for message in self.messages:
            if message.outstanding and message.full and message.inflight == 0:
                message.record_ready = True

    def accept_records(self):
        progress = True
        while progress:
            progress = False
            for message in self.messages:
                if not (message.outstanding and message.record_ready):
                    continue
                if message.pred is not None and message.pred.outstanding:
                    continue
                self.records.append((message, make_record(message.msg_id, message.epoch, message.qp, message.length,
                                                          message.imm_seen, message.imm_flag, message.error)))
                message.outstanding = False
                for fence in self.fences:
                    if not fence.released and fence.target is message:
                        self.release(fence)
                progress = True

    def fence_request(self, tag, qp, msg_id, epoch):
        message = self.contexts.get(msg_id)
        target = message if message is not None and message.outstanding and message.epoch == epoch else None
        fence = Fence(tag, qp, target)
        self.fences.append(fence)
        if target is None:
            self.release(fence)
        return fence

    def release(self, fence):
        fence.released = True
        self.releases.append(fence)

    def settle(self):
        if not self.b_held:
            self.apply_updates()
        if not self.records_held:
            self.accept_records()


def word(op, value):
    return (op << 248) | value


class CaseWriter:
    """Reads a case description and writes the stimulus and the model's expected results."""

    def __init__(self, name):
        self.name = name
        self.engine = Engine()
        self.words = []
        self.named = {}
        self.last_epoch = {}
        self.next_region = 0x20_0000_0000
        self.after_context = False

    def alloc(self, length, slack):
        base = self.next_region + BEAT_BYTES * slack
        self.next_region += ((BEAT_BYTES * slack + length + CHUNK_BYTES - 1) // CHUNK_BYTES + 1) * CHUNK_BYTES
        return base

    def emit(self, op, value):
        # Chunks of messages other than their own do not wait for a context write, so give every
        # context write time to land before anything that follows it.
        if self.after_context and op != OP_CTX:
            self.words.append(word(OP_WAIT, 20))
            self.after_context = False
        self.words.append(word(op, value))
        if op == OP_CTX:
            self.after_context = True

    def message(self, name, msg_id, length, qp, options):
        epoch = options.get("epoch")
        if epoch is None or epoch == "auto":
            epoch = 1 - self.last_epoch.get(msg_id, 1)
        else:
            epoch = int(epoch)
        base = int(options["base"], 0) if "base" in options else self.alloc(length, int(options.get("slack", "3"), 0))
        count = int(options.get("count", str(chunk_count(length))), 0)
        pred_name = options.get("pred", "auto")
        if pred_name == "auto":
            pred = self.engine.last_outstanding(qp)
            pred_valid, pred_id = (pred is not None), (pred.msg_id if pred is not None else 0)
        elif pred_name == "none":
            pred_valid, pred_id = False, 0
        else:
            pred_valid, pred_id = True, self.named[pred_name].msg_id
        imm = int(options.get("imm", "0"), 0)
        tag = len(self.engine.messages) + 1
        message = self.engine.write_context(msg_id, epoch, base, length, count, qp, pred_id, pred_valid, tag, imm)
        gen = message.gen if message is not None else -1
        value = make_ctx(msg_id, epoch, base, length, count, qp, pred_id, pred_valid)
        value |= (gen & 0xFFFFFFFF) << 128 | int(message is not None) << 160 | (tag & 0xFFF) << 161
        self.emit(OP_CTX, value)
        if message is not None:
            self.named[name] = message
            self.last_epoch[msg_id] = epoch
        return message

    def chunk(self, name, index, plane, kind, beats_override, msg_id_override):
        message = self.named[name]
        count = message.count
        last = index == count - 1
        offset = CHUNK_BYTES * index
        imm_flag = last and "imm" in self.named_options.get(name, {})
        epoch = message.epoch
        msg_id = message.msg_id
        expected = chunk_beats(message.length, index) if index < count else 128
        beats = expected
        if kind == "short":
            beats = max(1, expected - 3)
        elif kind == "long":
            beats = expected + 3
        elif kind == "epoch":
            epoch = 1 - epoch
        elif kind == "index":
            index = min(count, 63)
            offset = CHUNK_BYTES * index
            last = False
        elif kind == "offset":
            offset += 64
        elif kind == "last":
            last = not last
        elif kind == "imm":
            imm_flag = True
        elif kind == "noid":
            msg_id = msg_id_override
        if beats_override is not None:
            beats = beats_override
        tuser = make_tuser(msg_id, epoch, index, offset, last, imm_flag, message.imm)
        cause, admitted = self.engine.lookup(plane, tuser, beats)
        good = expected if admitted is message else 0
        poison = admitted is None or admitted is not message
        value = tuser | (beats & 0xFF) << 67 | (good & 0xFF) << 75 | int(poison) << 83 | message.tag << 84
        value |= (plane & 3) << 104 | (message.gen & 0xFFFFFFFF) << 106
        self.emit(OP_CHUNK, value)
        return cause

    def fence(self, tag, qp, msg_id, epoch, after):
        self.engine.fence_request(tag, qp, msg_id, epoch)
        gen = after.gen if after is not None else -1
        self.emit(OP_FENCE, (tag & 0xFFFFFF) | (qp & 0xFFFFF) << 24 | (msg_id & 0xFF) << 44 | (epoch & 1) << 52
                  | (gen & 0xFFFFFFFF) << 53)

    def error(self, name, index, master, resp):
        message = self.named[name]
        start = message.base + CHUNK_BYTES * index
        stop = min(start + CHUNK_BYTES, message.base + message.length)
        for address in range(start - start % GRANULE_BYTES, stop, GRANULE_BYTES):
            if master < 0 or (address >> 8) & 3 == master:
                self.engine.error_ranges.append((address, address + GRANULE_BYTES, resp))
                self.emit(OP_ERRRANGE, address | (address + GRANULE_BYTES) << 64 | (resp & 3) << 128)
                return
        raise ValueError(f"{self.name}: chunk {index} of {name} has no granule on master {master}")

    def run(self, lines):
        self.named_options = {}
        for number, raw in enumerate(lines, 1):
            text = raw.split("#", 1)[0].strip()
            if not text:
                continue
            parts = text.split()
            keyword, positional, options = parts[0], [], {}
            for part in parts[1:]:
                if "=" in part:
                    key, value = part.split("=", 1)
                    options[key] = value
                else:
                    positional.append(part)
            try:
                self.step(keyword, positional, options)
            except (KeyError, ValueError, IndexError) as problem:
                raise SystemExit(f"{self.name}:{number}: cannot read '{text}' ({problem})")
        self.settle()
        self.finish()

    def step(self, keyword, positional, options):
        if keyword == "message":
            name = positional[0]
            self.named_options[name] = options
            self.message(name, int(options["id"], 0), int(options["length"], 0), int(options.get("qp", "0"), 0),
                         options)
        elif keyword == "chunk":
            name, index = positional[0], int(positional[1], 0)
            kind = options.get("kind", "good")
            beats = int(options["beats"], 0) if "beats" in options else None
            self.chunk(name, index, int(options.get("plane", "0"), 0), kind, beats, int(options.get("id", "255"), 0))
        elif keyword == "chunks":
            name = positional[0]
            first_plane = int(options.get("plane", "0"), 0)
            order = list(range(self.named[name].count))
            if options.get("order") == "reverse":
                order.reverse()
            for k, index in enumerate(order):
                self.chunk(name, index, (first_plane + k) % PLANES, "good", None, 0)
        elif keyword == "fence":
            tag = int(positional[0], 0)
            target = self.named[options["wait"]]
            epoch = target.epoch if options.get("epoch", "same") == "same" else 1 - target.epoch
            self.fence(tag, int(options["qp"], 0), target.msg_id, epoch, target)
        elif keyword == "fence-free":
            self.fence(int(positional[0], 0), int(options["qp"], 0), int(options["id"], 0), int(options["epoch"], 0),
                       None)
        elif keyword == "error":
            master = -1 if options["master"] == "any" else int(options["master"], 0)
            self.error(positional[0], int(positional[1], 0), master, int(options.get("resp", "2"), 0))
        elif keyword == "noerrors":
            self.engine.error_ranges.clear()
            self.emit(OP_ERRRANGE, 0)
        elif keyword == "drain":
            self.emit(OP_DRAIN, 0)
            self.engine.settle()
        elif keyword == "wait":
            self.emit(OP_WAIT, int(positional[0], 0))
        elif keyword == "bhold":
            held = positional[0] == "on"
            self.emit(OP_BHOLD, int(held))
            self.engine.b_held = held
        elif keyword == "chold":
            held = positional[0] == "on"
            self.emit(OP_CHOLD, int(held))
            self.engine.records_held = held
        else:
            raise ValueError(f"unknown step {keyword}")

    def settle(self):
        self.emit(OP_BHOLD, 0)
        self.emit(OP_CHOLD, 0)
        self.emit(OP_DRAIN, 0)
        self.engine.b_held = False
        self.engine.records_held = False
        self.engine.settle()

    def finish(self):
        engine = self.engine
        for message, record in engine.records:
            self.words.append(word(OP_EXP_RECORD, record | (message.gen & 0xFFFFFFFF) << 128))
        for start, beats, _ in engine.spans:
            if beats > 0:
                self.words.append(word(OP_EXP_SPAN, start | beats << 64))
        for fence in engine.releases:
            self.words.append(word(OP_EXP_RELEASE, fence.tag | fence.qp << 24))
        counters = [(REG_RECORDS, len(engine.records)), (REG_FENCE_RELEASES, len(engine.releases)),
                    (REG_CTX_REJECTS, engine.ctx_rejects)]
        for plane in range(PLANES):
            counters.append((reg_beats_in(plane), engine.beats_in[plane]))
            counters.append((reg_beat_errors(plane), engine.beat_errors[plane]))
            for cause in range(1, 7):
                counters.append((reg_drops(plane, cause), engine.drops[plane][cause]))
        for address, value in counters:
            self.words.append(word(OP_EXP_COUNTER, address | value << 16))

    def text(self, source):
        lines = [f"// generated by model/wpe_model.py from {source}"]
        lines += [f"{value:064x}" for value in self.words]
        return "\n".join(lines) + "\n"

    def summary(self):
        engine = self.engine
        drops = sum(sum(row) for row in engine.drops)
        return (f"{self.name}: {len(engine.messages)} messages, {len(engine.records)} records, "
                f"{len(engine.releases)} releases, {drops} drops, {sum(engine.beat_errors)} beat-count errors, "
                f"{engine.ctx_rejects} context rejects, {len(self.words)} words")


def build(case_path, out_path):
    writer = CaseWriter(case_path.stem)
    writer.run(case_path.read_text().splitlines())
    if len(writer.words) > 4096:
        raise SystemExit(f"{case_path}: {len(writer.words)} words, the bench reads at most 4096")
    out_path.write_text(writer.text(case_path.as_posix()))
    return writer.summary()


def main():
    parser = argparse.ArgumentParser(description="Turn case descriptions into the testbench's case files.")
    parser.add_argument("cases", nargs="+", type=Path, help="case descriptions (.case)")
    parser.add_argument("--check", action="store_true", help="fail if a committed case file differs")
    args = parser.parse_args()
    stale = []
    for case_path in args.cases:
        out_path = case_path.with_suffix(".hex")
        if args.check:
            before = out_path.read_text() if out_path.exists() else ""
            writer = CaseWriter(case_path.stem)
            writer.run(case_path.read_text().splitlines())
            if writer.text(case_path.as_posix()) != before:
                stale.append(out_path)
            continue
        print(build(case_path, out_path))
    if stale:
        print("out of date: " + " ".join(str(path) for path in stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
