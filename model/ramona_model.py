"""Bit-exact reference model of Ramona-MAC as seen at its ports."""

MASK8 = 0xFF
MASK32 = 0xFFFF_FFFF
MASK64 = 0xFFFF_FFFF_FFFF_FFFF
LANES = 8
COLUMNS = 7
PHYSICAL = 8
WORDS = 256

TARGET_PAIR0 = 0
TARGET_PAIR1 = 1
TARGET_PATTERN = 2
TARGET_NONE = 3

KIND_LOAD = 0
KIND_OP = 1
KIND_PRELOAD = 2
KIND_NONE = 3


class ModelError(Exception):
    """Raised when a case asks for something whose outcome the interface leaves open."""


def sext8(value):
    value &= MASK8
    return value - 256 if value & 0x80 else value


def byte(word, index):
    return (word >> (8 * index)) & MASK8


def pack_lanes(lanes):
    word = 0
    for i, value in enumerate(lanes):
        word |= (value & MASK32) << (32 * i)
    return word


def unpack_lanes(word):
    return [(word >> (32 * i)) & MASK32 for i in range(LANES)]


def fold(word):
    result = 0
    for quarter in range(4):
        result ^= (word >> (64 * quarter)) & MASK64
    return result


def rotl64(value, amount):
    amount %= 64
    return ((value << amount) | (value >> (64 - amount))) & MASK64


def misr_update(misr, c_word, d_word):
    feedback = 0x1B if misr >> 63 else 0
    return ((misr << 1) & MASK64) ^ feedback ^ c_word ^ d_word


def physical_column(logical, tag):
    return logical if logical < tag else logical + 1


# Descriptor encoding

def load_desc(target, start, count):
    if not 1 <= count <= WORDS:
        raise ValueError("load word count out of range")
    return (KIND_LOAD << 62) | ((target & 3) << 16) | (((count - 1) & MASK8) << 8) | (start & MASK8)


def op_desc(context, act_bank, act_base, wgt_bank, wgt_base, steps,
            first=False, preload=False, drain=False, slot=False):
    if not 1 <= steps <= WORDS:
        raise ValueError("op length out of range")
    return ((KIND_OP << 62)
            | (int(slot) << 32) | (int(drain) << 31) | (int(preload) << 30) | (int(first) << 29)
            | (((steps - 1) & MASK8) << 21) | ((wgt_base & MASK8) << 13) | ((wgt_bank & 1) << 12)
            | ((act_base & MASK8) << 4) | ((act_bank & 1) << 3) | (context & 7))


def preload_desc(context, column, value):
    return (KIND_PRELOAD << 62) | ((value & MASK32) << 16) | ((column & 7) << 4) | (context & 7)


def none_desc():
    return KIND_NONE << 62


def decode(desc):
    kind = (desc >> 62) & 3
    if kind == KIND_LOAD:
        return dict(kind=kind, start=desc & MASK8, count=((desc >> 8) & MASK8) + 1,
                    target=(desc >> 16) & 3)
    if kind == KIND_OP:
        return dict(kind=kind, context=desc & 7, act_bank=(desc >> 3) & 1,
                    act_base=(desc >> 4) & MASK8, wgt_bank=(desc >> 12) & 1,
                    wgt_base=(desc >> 13) & MASK8, steps=((desc >> 21) & MASK8) + 1,
                    first=bool((desc >> 29) & 1), preload=bool((desc >> 30) & 1),
                    drain=bool((desc >> 31) & 1), slot=bool((desc >> 32) & 1))
    if kind == KIND_PRELOAD:
        return dict(kind=kind, context=desc & 7, column=(desc >> 4) & 7,
                    value=(desc >> 16) & MASK32)
    return dict(kind=kind)


# Pattern words and the online test signature

def pattern_word(act, weight, context, step=False, first=False, compact=False, drain=False, unused=0):
    return ((act & MASK64) | ((weight & MASK8) << 64) | ((context & 7) << 72)
            | (int(step) << 75) | (int(first) << 76) | (int(compact) << 77) | (int(drain) << 78)
            | ((unused & ((1 << 49) - 1)) << 79))


def pattern_fields(word):
    return dict(act=word & MASK64, weight=(word >> 64) & MASK8, context=(word >> 72) & 7,
                step=bool((word >> 75) & 1), first=bool((word >> 76) & 1),
                compact=bool((word >> 77) & 1), drain=bool((word >> 78) & 1))


def pattern_contexts(patterns):
    return {pattern_fields(word)["context"] for word in patterns
            if any(pattern_fields(word)[flag] for flag in ("step", "compact", "drain"))}


def signature(patterns, trace=None, fault=None):
    """MISR of one column after the full pattern set, folding exactly as the test does.

    fault, if given, maps ("compact" or "drain", 256-bit read) to the value that a
    faulty column would fold instead."""
    def read(site, lanes):
        word = pack_lanes(lanes)
        return fault(site, word) if fault else word

    if len(patterns) != WORDS:
        raise ModelError("a pattern set has 256 words")
    contexts = [None] * 8
    drain_register = None
    drain_pending = False
    misr = 0
    for v, word in enumerate(patterns):
        if word is None:
            raise ModelError("pattern word %d was never loaded" % v)
        f = pattern_fields(word)
        ctx = f["context"]

        if f["step"]:
            weight = sext8(f["weight"])
            if f["first"]:
                base = [0] * LANES
            elif contexts[ctx] is None:
                raise ModelError("pattern vector %d steps context %d before a first step" % (v, ctx))
            else:
                base = contexts[ctx]
            contexts[ctx] = [(base[i] + sext8(byte(f["act"], i)) * weight) & MASK32
                             for i in range(LANES)]

        if (f["compact"] or f["drain"]) and contexts[ctx] is None:
            raise ModelError("pattern vector %d reads context %d before a first step" % (v, ctx))

        c_word = fold(read("compact", contexts[ctx])) if f["compact"] else 0
        d_word = rotl64(fold(read("drain", drain_register)), 32) if drain_pending else 0
        if f["compact"] or drain_pending:
            misr = misr_update(misr, c_word, d_word)
            if trace is not None:
                trace.append((v, c_word if f["compact"] else None, d_word if drain_pending else None, misr))

        drain_pending = f["drain"]
        if f["drain"]:
            drain_register = list(contexts[ctx])

    if drain_pending:
        d_word = rotl64(fold(read("drain", drain_register)), 32)
        misr = misr_update(misr, 0, d_word)
        if trace is not None:
            trace.append((WORDS, None, d_word, misr))
    return misr


class RamonaModel:
    """Descriptor-level model in which every request takes effect in descriptor order.

    Accumulators are kept per physical column behind the map tags, next to a plain
    logical copy. Drains compare the two, and reading a context that a test has
    overwritten raises ModelError, so a case that runs here cannot depend on the map."""

    def __init__(self, contexts=8):
        self.contexts = contexts
        self.act = [[None] * WORDS for _ in range(2)]
        self.wgt = [[None] * WORDS for _ in range(2)]
        self.pattern = [None] * WORDS
        self.beats = []
        self.fault_column = None
        self.test_column = None
        self.tests_passed = 0
        self.reset_core()

    # Resets

    def reset_core(self):
        """Core reset alone: preloads, tags, contexts and queues go, banks and the fault record stay."""
        self.preload = [[0] * COLUMNS for _ in range(self.contexts)]
        self.physical = [[None] * self.contexts for _ in range(PHYSICAL)]
        self.logical = [[None] * COLUMNS for _ in range(self.contexts)]
        self.tag = [None] * self.contexts
        self.live = [False] * self.contexts
        self.spare = 7 if self.fault_column is None else self.fault_column
        self.test_column = None
        self.steps = 0
        self.beats = []

    def forget_pair(self, pair):
        """Marks a bank pair unknown, for a load cut short by a core reset."""
        self.act[pair] = [None] * WORDS
        self.wgt[pair] = [None] * WORDS

    # Operand stream

    def push_beats(self, beats):
        self.beats.extend(beats)

    # Descriptors

    def descriptor(self, desc):
        """Applies one descriptor and returns the result words it sends out."""
        d = decode(desc)
        if d["kind"] == KIND_LOAD:
            self._load(d)
            return []
        if d["kind"] == KIND_OP:
            return self._op(d)
        if d["kind"] == KIND_PRELOAD:
            if d["column"] < COLUMNS:
                if d["context"] >= self.contexts:
                    raise ModelError("preload of context %d" % d["context"])
                self.preload[d["context"]][d["column"]] = d["value"]
        return []

    def _load(self, d):
        if d["target"] == TARGET_NONE:
            return
        if len(self.beats) < d["count"]:
            raise ModelError("load of %d words with %d beats left" % (d["count"], len(self.beats)))
        beats, self.beats = self.beats[:d["count"]], self.beats[d["count"]:]
        for n, beat in enumerate(beats):
            address = (d["start"] + n) % WORDS
            if d["target"] == TARGET_PATTERN:
                self.pattern[address] = beat
            else:
                self.act[d["target"]][address] = beat & MASK64
                self.wgt[d["target"]][address] = beat >> 64

    def _op(self, d):
        ctx = d["context"]
        if ctx >= self.contexts:
            raise ModelError("op on context %d" % ctx)
        for k in range(d["steps"]):
            act = self.act[d["act_bank"]][(d["act_base"] + k) % WORDS]
            wgt = self.wgt[d["wgt_bank"]][(d["wgt_base"] + k) % WORDS]
            if act is None or wgt is None:
                raise ModelError("op step reads a bank word that was never loaded")
            # An op without the first flag on a context that is not live restarts it from zero
            starting = k == 0 and (d["first"] or not self.live[ctx])
            if starting:
                self.tag[ctx] = self.spare
                self.live[ctx] = True
            elif self.tag[ctx] is None:
                raise ModelError("op continues context %d, which was never started" % ctx)
            lanes = [sext8(byte(act, i)) for i in range(LANES)]
            for j in range(COLUMNS):
                weight = sext8(byte(wgt, j))
                column = physical_column(j, self.tag[ctx])
                if starting:
                    start = self.preload[ctx][j] if d["first"] and d["preload"] else 0
                    physical = [start] * LANES
                    logical = [start] * LANES
                else:
                    physical = self.physical[column][ctx]
                    logical = self.logical[ctx][j]
                    if physical is None:
                        raise ModelError("op continues context %d on column %d after a test used it"
                                         % (ctx, column))
                self.physical[column][ctx] = [(physical[i] + lanes[i] * weight) & MASK32
                                              for i in range(LANES)]
                self.logical[ctx][j] = [(logical[i] + lanes[i] * weight) & MASK32
                                        for i in range(LANES)]
        self.steps += d["steps"]

        if not d["drain"]:
            return []
        self.live[ctx] = False
        words = []
        for j in range(COLUMNS):
            physical = self.physical[physical_column(j, self.tag[ctx])][ctx]
            if physical != self.logical[ctx][j]:
                raise ModelError("physical and logical accumulators disagree")
            words.append(pack_lanes(physical))
        return words

    # Online test

    def column_free(self, column):
        return all(not self.live[c] or self.tag[c] == column for c in range(self.contexts))

    def start_test(self):
        """A test starts on the spare column; it overwrites the contexts that the pattern set uses."""
        if self.fault_column is not None:
            raise ModelError("test started with a fault recorded")
        if not self.column_free(self.spare):
            raise ModelError("test started on column %d while a live context uses it" % self.spare)
        self.test_column = self.spare
        for ctx in pattern_contexts(self.pattern):
            if ctx < self.contexts:
                self.physical[self.test_column][ctx] = None

    def end_test(self, passed):
        if self.test_column is None:
            raise ModelError("no test is running")
        if passed:
            self.spare = (self.test_column + 1) % PHYSICAL
            self.tests_passed += 1
        else:
            self.fault_column = self.test_column
        self.test_column = None

    def clear_fault(self):
        self.fault_column = None

    def expected_signature(self):
        return signature(self.pattern)


# Self-test

def _check(condition, text):
    if not condition:
        raise AssertionError(text)


def self_test():
    _check(sext8(0x80) == -128 and sext8(0x7F) == 127 and sext8(0xFF) == -1, "sign extension")
    _check(fold((1 << 255) | (1 << 64) | 5) == (1 << 63) | 4, "fold")
    _check(rotl64(0x0000_0001_8000_0000, 32) == 0x8000_0000_0000_0001, "rotate")
    _check(misr_update(1 << 63, 0, 0) == 0x1B, "misr feedback")
    _check(misr_update(0x3, 0x10, 0x100) == 0x116, "misr shift")

    d = decode(op_desc(5, 1, 0x12, 0, 0xF0, 256, first=True, drain=True, slot=True))
    _check((d["context"], d["act_bank"], d["act_base"], d["wgt_bank"], d["wgt_base"], d["steps"])
           == (5, 1, 0x12, 0, 0xF0, 256) and d["first"] and d["drain"] and d["slot"]
           and not d["preload"], "op fields")
    _check(op_desc(0, 0, 0, 0, 0, 1) == 1 << 62, "op kind")
    _check(load_desc(2, 0, 256) == 0x2FF00, "load fields")
    _check(preload_desc(7, 6, 0x8000_0001) == (2 << 62) | (0x8000_0001 << 16) | 0x67, "preload fields")

    # One step: lane i gets (i - 4) * -3, logical column j reads weight byte j
    model = RamonaModel()
    act = sum(((i - 4) & MASK8) << (8 * i) for i in range(LANES))
    wgt = sum(((j + 1) * (-1 if j % 2 else 1) & MASK8) << (8 * j) for j in range(8))
    model.push_beats([act | (wgt << 64)])
    model.descriptor(load_desc(0, 200, 1))
    words = model.descriptor(op_desc(2, 0, 200, 0, 200, 1, first=True, drain=True))
    for j in range(COLUMNS):
        w = (j + 1) * (-1 if j % 2 else 1)
        _check(unpack_lanes(words[j]) == [((i - 4) * w) & MASK32 for i in range(LANES)],
               "single step, column %d" % j)

    # Wrap at 32 bits from a preload, and a drain that leaves the context in place
    model.push_beats([(0x80 * 0x0101_0101_0101_0101) | ((0x80 * 0x0101_0101_0101_0101) << 64)])
    model.descriptor(load_desc(1, 255, 1))
    model.descriptor(preload_desc(3, 4, 0x7FFF_F000))
    words = model.descriptor(op_desc(3, 1, 255, 1, 255, 1, first=True, preload=True, drain=True))
    _check(unpack_lanes(words[4]) == [0x8000_3000] * LANES, "preload and wrap")
    _check(unpack_lanes(words[0]) == [0x4000] * LANES, "preload on another column")
    words = model.descriptor(op_desc(3, 1, 255, 1, 255, 1, preload=True, drain=True))
    _check(unpack_lanes(words[4]) == [0x4000] * LANES, "restart after drain")
    model.descriptor(op_desc(3, 1, 255, 1, 255, 1, first=True, preload=True))
    words = model.descriptor(op_desc(3, 1, 255, 1, 255, 1, drain=True))
    _check(unpack_lanes(words[4]) == [0x8000_7000] * LANES, "continue a live context")

    # Results do not depend on the map: the same op before and after a passed test
    before = model.descriptor(op_desc(1, 0, 200, 0, 200, 1, first=True, drain=True))
    model.pattern = [pattern_word(0, 0, 0, step=True, first=True, compact=True)] * WORDS
    model.start_test()
    model.end_test(True)
    _check(model.spare == 0, "map moves after a pass")
    after = model.descriptor(op_desc(1, 0, 200, 0, 200, 1, first=True, drain=True))
    _check(before == after, "result independent of the map")

    # A test may not start on a column that a live context uses
    model.descriptor(op_desc(6, 0, 200, 0, 200, 1, first=True))
    model.start_test()
    model.end_test(True)
    try:
        model.start_test()
        raise AssertionError("test on a column in use was not flagged")
    except ModelError:
        pass

    # Signature by hand: two vectors, compact of 1 and drain fold of 0 in one update
    a = 0x0102_0304_0506_0708
    patterns = [pattern_word(a, 2, 1, step=True, first=True, drain=True),
                pattern_word(a, 0xFF, 1, step=True, compact=True)]
    patterns += [pattern_word(0, 0, 0)] * (WORDS - 2)
    after_first = [((8 - i) * 2) for i in range(LANES)]
    after_second = [after_first[i] - (8 - i) for i in range(LANES)]
    c_word = fold(pack_lanes(after_second))
    d_word = rotl64(fold(pack_lanes(after_first)), 32)
    _check(signature(patterns) == c_word ^ d_word, "hand signature")
    patterns[255] = pattern_word(0, 0, 1, drain=True)
    second = misr_update(c_word ^ d_word, 0, rotl64(fold(pack_lanes(after_second)), 32))
    _check(signature(patterns) == second, "drain of the last vector folds after it")
    trace = []
    signature(patterns, trace)
    _check([t[0] for t in trace] == [1, 256], "fold slots")
    try:
        signature([pattern_word(0, 0, 2, step=True)] * WORDS)
        raise AssertionError("pattern set without a first step was not flagged")
    except ModelError:
        pass
    return True


if __name__ == "__main__":
    self_test()
    print("ramona_model self-test passed")
