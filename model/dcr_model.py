from dataclasses import dataclass, field, replace
from typing import List, NamedTuple

# geometry
SLICES = 4
BUCKETS = 256
WAYS = 4
SESSIONS = 64

KEY_MASK = (1 << 48) - 1
HALF_MASK = (1 << 24) - 1
TAG_MASK = (1 << 38) - 1
QTY_MASK = (1 << 20) - 1
SEQ_MASK = (1 << 28) - 1
SEQ_HALF = 1 << 27
TIME_MASK = 0xFFFF
TOD_MASK = (1 << 64) - 1
COUNTER_MASK = (1 << 32) - 1

# sides
GW = 0
DC = 1

# event types
EV_NEW = 1
EV_ACK = 2
EV_PARTIAL_FILL = 3
EV_FILL = 4
EV_CANCEL = 5
EV_REJECT = 6
EV_CANCEL_ON_DISCONNECT = 8
DEFINED_TYPES = (EV_NEW, EV_ACK, EV_PARTIAL_FILL, EV_FILL, EV_CANCEL, EV_REJECT)

# side states
ST_NONE = 0
ST_PENDING = 1
ST_OPEN = 2
ST_PARTIAL = 3
ST_FILLED = 4
ST_CANCELED = 5
ST_REJECTED = 6
ST_CANCELED_ON_DISCONNECT = 7
RANK = {0: 0, 1: 1, 2: 2, 3: 3, 4: 4, 5: 4, 6: 4, 7: 4}

# alert codes
AL_SEQ_GAP = 1
AL_SEQ_DUPLICATE = 2
AL_TABLE_FULL = 3
AL_EVENT_UNKNOWN = 4
AL_MISSING = 5
AL_DUPLICATE = 6
AL_ILLEGAL = 7
AL_QTY_MISMATCH = 8
AL_FILL_ERROR = 9
AL_STATE_MISMATCH = 10
AL_FILL_MISMATCH = 11
AL_AGED = 12
AL_COD_QTY_MISMATCH = 13
SEQUENCE_CODES = (AL_SEQ_GAP, AL_SEQ_DUPLICATE)

# configuration reset values
AGE_THRESHOLD_RESET = 0x0400
TIME_SCALE_RESET = 10
TIME_SCALE_LIMIT = 48

COUNTER_NAMES = ("GW_EVENTS", "DC_EVENTS", "ALERTS", "SEQ_ALERTS", "TABLE_FULL", "AGED", "RETIRED")

ROUND_CONSTANTS = (0x3C6EF3, 0xA54FF5, 0x510E52, 0x9B0568, 0x1F83D9, 0x5BE0CD, 0x6A09E6, 0xBB67AE)

# transitions, (alert or 0, next state or None) by state and event type
DUPLICATE = (AL_DUPLICATE, None)
ILLEGAL = (AL_ILLEGAL, None)
TRANSITIONS = {
    ST_NONE: {
        EV_NEW: (0, ST_PENDING), EV_ACK: (AL_MISSING, ST_OPEN), EV_PARTIAL_FILL: (AL_MISSING, ST_PARTIAL),
        EV_FILL: (AL_MISSING, ST_FILLED), EV_CANCEL: (AL_MISSING, ST_CANCELED),
        EV_REJECT: (AL_MISSING, ST_REJECTED),
    },
    ST_PENDING: {
        EV_NEW: DUPLICATE, EV_ACK: (0, ST_OPEN), EV_PARTIAL_FILL: (AL_MISSING, ST_PARTIAL),
        EV_FILL: (AL_MISSING, ST_FILLED), EV_CANCEL: (0, ST_CANCELED), EV_REJECT: (0, ST_REJECTED),
    },
    ST_OPEN: {
        EV_NEW: DUPLICATE, EV_ACK: DUPLICATE, EV_PARTIAL_FILL: (0, ST_PARTIAL),
        EV_FILL: (0, ST_FILLED), EV_CANCEL: (0, ST_CANCELED), EV_REJECT: ILLEGAL,
    },
    ST_PARTIAL: {
        EV_NEW: DUPLICATE, EV_ACK: DUPLICATE, EV_PARTIAL_FILL: (0, ST_PARTIAL),
        EV_FILL: (0, ST_FILLED), EV_CANCEL: (0, ST_CANCELED), EV_REJECT: ILLEGAL,
    },
    ST_FILLED: {
        EV_NEW: ILLEGAL, EV_ACK: ILLEGAL, EV_PARTIAL_FILL: ILLEGAL,
        EV_FILL: DUPLICATE, EV_CANCEL: ILLEGAL, EV_REJECT: ILLEGAL,
    },
    ST_CANCELED: {
        EV_NEW: ILLEGAL, EV_ACK: ILLEGAL, EV_PARTIAL_FILL: ILLEGAL,
        EV_FILL: ILLEGAL, EV_CANCEL: DUPLICATE, EV_REJECT: ILLEGAL,
    },
    ST_REJECTED: {
        EV_NEW: ILLEGAL, EV_ACK: ILLEGAL, EV_PARTIAL_FILL: ILLEGAL,
        EV_FILL: ILLEGAL, EV_CANCEL: ILLEGAL, EV_REJECT: DUPLICATE,
    },
}

# the reserved terminal state is never entered, so it gets the terminal row without a repeat step
TRANSITIONS[ST_CANCELED_ON_DISCONNECT] = {kind: ILLEGAL for kind in DEFINED_TYPES}


def is_terminal(state):
    return RANK.get(state, 0) == 4


# hash

def rotl24(value, amount):
    return ((value << amount) | (value >> (24 - amount))) & HALF_MASK


def round_function(value):
    return (rotl24(value, 1) & rotl24(value, 8)) ^ rotl24(value, 2)


def round_key(seed, index):
    half = seed & HALF_MASK if index % 2 == 0 else (seed >> 24) & HALF_MASK
    return half ^ ROUND_CONSTANTS[index]


def hash_key(key, seed):
    left, right = (key >> 24) & HALF_MASK, key & HALF_MASK
    for index in range(8):
        left, right = right, left ^ round_function(right) ^ round_key(seed, index)
    return (left << 24) | right


def unhash(value, seed):
    left, right = (value >> 24) & HALF_MASK, value & HALF_MASK
    for index in reversed(range(8)):
        left, right = right ^ round_function(left) ^ round_key(seed, index), left
    return (left << 24) | right


def split_hash(value):
    return value >> 46, (value >> 38) & 0xFF, value & TAG_MASK


def locate(key, seed):
    return split_hash(hash_key(key, seed))


def key_at(seed, slice_index, bucket, tag):
    return unhash((slice_index << 46) | (bucket << 38) | (tag & TAG_MASK), seed)


def keys_in_bucket(seed, slice_index, bucket, count, first_tag=0):
    return [key_at(seed, slice_index, bucket, first_tag + offset) for offset in range(count)]


# events

@dataclass(frozen=True)
class Event:
    key: int
    type: int
    session: int = 0
    seq: int = 0
    qty: int = 0


def encode_event(key, event_type, session=0, seq=0, qty=0):
    return ((key & KEY_MASK)
            | (event_type & 0xF) << 48
            | (session & 0x3F) << 52
            | (seq & SEQ_MASK) << 58
            | (qty & QTY_MASK) << 86)


def decode_event(word):
    return Event(key=word & KEY_MASK,
                 type=(word >> 48) & 0xF,
                 session=(word >> 52) & 0x3F,
                 seq=(word >> 58) & SEQ_MASK,
                 qty=(word >> 86) & QTY_MASK)


# alerts

@dataclass(frozen=True)
class Alert:
    key: int
    code: int
    side: int
    session: int
    time: int
    gw_state: int = 0
    dc_state: int = 0
    qty_a: int = 0
    qty_b: int = 0
    flags: int = 0
    seq: int = 0
    expected: int = 0

    @property
    def word(self):
        return encode_alert(self)


def encode_alert(alert):
    word = ((alert.key & KEY_MASK)
            | (alert.code & 0xF) << 48
            | (alert.side & 1) << 52
            | (alert.session & 0x3F) << 53
            | (alert.time & TIME_MASK) << 59)
    if alert.code in SEQUENCE_CODES:
        word |= (alert.seq & SEQ_MASK) << 75
        word |= (alert.expected & 0x1FFFFFF) << 103
    else:
        word |= (alert.gw_state & 0xF) << 75
        word |= (alert.dc_state & 0xF) << 79
        word |= (alert.qty_a & QTY_MASK) << 83
        word |= (alert.qty_b & QTY_MASK) << 103
        word |= (alert.flags & 0x1F) << 123
    return word


def decode_alert(word):
    common = dict(key=word & KEY_MASK,
                  code=(word >> 48) & 0xF,
                  side=(word >> 52) & 1,
                  session=(word >> 53) & 0x3F,
                  time=(word >> 59) & TIME_MASK)
    if common["code"] in SEQUENCE_CODES:
        return Alert(**common, seq=(word >> 75) & SEQ_MASK, expected=(word >> 103) & 0x1FFFFFF)
    return Alert(**common,
                 gw_state=(word >> 75) & 0xF,
                 dc_state=(word >> 79) & 0xF,
                 qty_a=(word >> 83) & QTY_MASK,
                 qty_b=(word >> 103) & QTY_MASK,
                 flags=(word >> 123) & 0x1F)


# table entry

@dataclass
class Entry:
    tag: int
    qty: int = 0
    stamp: int = 0
    aged: bool = False
    states: List[int] = field(default_factory=lambda: [ST_NONE, ST_NONE])
    fills: List[int] = field(default_factory=lambda: [0, 0])

    @property
    def gw_state(self):
        return self.states[GW]

    @property
    def dc_state(self):
        return self.states[DC]

    @property
    def gw_fill(self):
        return self.fills[GW]

    @property
    def dc_fill(self):
        return self.fills[DC]

    @property
    def flags(self):
        return int(self.aged)

    def agree(self):
        return self.states[GW] == self.states[DC] and self.fills[GW] == self.fills[DC]

    def leader(self):
        gw_rank, dc_rank = RANK[self.states[GW]], RANK[self.states[DC]]
        if gw_rank != dc_rank:
            return GW if gw_rank > dc_rank else DC
        if self.fills[GW] != self.fills[DC]:
            return GW if self.fills[GW] > self.fills[DC] else DC
        return GW

    def has_terminal(self):
        return is_terminal(self.states[GW]) or is_terminal(self.states[DC])

    @property
    def word(self):
        return (1
                | self.tag << 1
                | self.states[GW] << 39
                | self.states[DC] << 43
                | self.qty << 47
                | self.fills[GW] << 67
                | self.fills[DC] << 87
                | self.stamp << 107
                | self.flags << 123)


class Visit(NamedTuple):
    alerts: List[Alert]
    retired: int
    again: bool


# model

class DcrModel:

    def __init__(self, seed=0, time_scale=TIME_SCALE_RESET, threshold=AGE_THRESHOLD_RESET, ways=WAYS,
                 started=True):
        self.ways = ways
        self.reset()
        self.write_seed(seed)
        self.write_time_scale(time_scale)
        self.write_threshold(threshold)
        if started:
            self.start()

    # configuration

    def reset(self):
        self.seed_register = 0
        self.time_scale_register = TIME_SCALE_RESET
        self.threshold = AGE_THRESHOLD_RESET
        self.started = False
        self.seed = 0
        self.time_scale = TIME_SCALE_RESET
        self.clear_counters()
        self.last_seq = [[0] * SESSIONS for _ in range(2)]
        self.session_valid = [[False] * SESSIONS for _ in range(2)]
        self.table = [[[None] * self.ways for _ in range(BUCKETS)] for _ in range(SLICES)]

    def write_seed(self, seed):
        self.seed_register = seed & KEY_MASK

    def write_time_scale(self, value):
        self.time_scale_register = value & 0x3F

    def write_threshold(self, value):
        self.threshold = value & TIME_MASK

    def start(self):
        if self.started:
            return
        self.seed = self.seed_register
        self.time_scale = min(self.time_scale_register, TIME_SCALE_LIMIT)
        self.started = True

    def coarse_time(self, tod):
        return ((tod & TOD_MASK) >> self.time_scale) & TIME_MASK

    # counters

    def clear_counters(self):
        self._counters = dict.fromkeys(COUNTER_NAMES, 0)

    def counters(self):
        return dict(self._counters)

    def _count(self, name, amount=1):
        self._counters[name] = (self._counters[name] + amount) & COUNTER_MASK

    def _send(self, alerts):
        for alert in alerts:
            self._count("ALERTS")
            if alert.code in SEQUENCE_CODES:
                self._count("SEQ_ALERTS")
            elif alert.code == AL_TABLE_FULL:
                self._count("TABLE_FULL")
            elif alert.code == AL_AGED:
                self._count("AGED")
        return alerts

    # table access

    def locate(self, key):
        return locate(key, self.seed)

    def find(self, key):
        slice_index, bucket, tag = self.locate(key)
        for entry in self.table[slice_index][bucket]:
            if entry is not None and entry.tag == tag:
                return entry
        return None

    def bucket(self, slice_index, bucket):
        return self.table[slice_index][bucket]

    # events

    def event(self, side, data, tod):
        if not self.started:
            raise RuntimeError("the block accepts no events before start")
        event = decode_event(data)
        now = self.coarse_time(tod)
        self._count("GW_EVENTS" if side == GW else "DC_EVENTS")

        alerts = []
        forward, ingress_alert = self._check_sequence(side, event, now)
        if ingress_alert is not None:
            alerts.append(ingress_alert)
        if forward:
            slice_alert = self._apply(side, event, now)
            if slice_alert is not None:
                alerts.append(slice_alert)
        return self._send(alerts)

    def _check_sequence(self, side, event, now):
        session = event.session
        if not self.session_valid[side][session]:
            self.session_valid[side][session] = True
            self.last_seq[side][session] = event.seq
            return True, None

        expected = (self.last_seq[side][session] + 1) & SEQ_MASK
        distance = (event.seq - expected) & SEQ_MASK
        if distance == 0:
            self.last_seq[side][session] = event.seq
            return True, None

        alert = Alert(key=event.key, code=AL_SEQ_GAP, side=side, session=session, time=now,
                      seq=event.seq, expected=expected & 0x1FFFFFF)
        if distance < SEQ_HALF:
            self.last_seq[side][session] = event.seq
            return True, alert
        return False, replace(alert, code=AL_SEQ_DUPLICATE)

    def _apply(self, side, event, now):
        slice_index, bucket, tag = self.locate(event.key)
        ways = self.table[slice_index][bucket]
        entry = next((way for way in ways if way is not None and way.tag == tag), None)

        def make_alert(code, qty_a, qty_b):
            detail = {}
            if entry is not None:
                detail = dict(gw_state=entry.gw_state, dc_state=entry.dc_state, flags=entry.flags)
            return Alert(key=event.key, code=code, side=side, session=event.session, time=now,
                         qty_a=qty_a, qty_b=qty_b, **detail)

        if event.type not in DEFINED_TYPES:
            return make_alert(AL_EVENT_UNKNOWN, entry.qty if entry is not None else 0, event.qty)

        # no entry
        if entry is None:
            if event.type != EV_NEW:
                return make_alert(AL_MISSING, 0, event.qty)
            if None not in ways:
                return make_alert(AL_TABLE_FULL, 0, event.qty)
            created = Entry(tag=tag, qty=event.qty, stamp=now)
            created.states[side] = ST_PENDING
            ways[ways.index(None)] = created
            return None

        # transition
        code, target = TRANSITIONS[entry.states[side]][event.type]
        if target is None:
            return make_alert(code, entry.qty, event.qty)

        agreed_before = entry.agree()
        led_before = entry.leader() == side
        entry.states[side] = target
        fill_total = entry.fills[side]
        if event.type in (EV_PARTIAL_FILL, EV_FILL):
            fill_total = entry.fills[side] + event.qty
            entry.fills[side] = fill_total & QTY_MASK

        # stamp and aged
        if entry.agree():
            entry.stamp = now
            entry.aged = False
        elif agreed_before or not led_before:
            entry.stamp = now

        # checks in priority order
        if code:
            return make_alert(code, entry.qty, event.qty)

        other = 1 - side
        if event.type == EV_NEW and entry.states[other] != ST_NONE and event.qty != entry.qty:
            quantities = (event.qty, entry.qty) if side == GW else (entry.qty, event.qty)
            return make_alert(AL_QTY_MISMATCH, *quantities)

        fill = entry.fills[side]
        if (event.type == EV_PARTIAL_FILL and fill_total >= entry.qty) or (event.type == EV_FILL and fill_total != entry.qty):
            return make_alert(AL_FILL_ERROR, entry.qty, fill)

        if is_terminal(entry.gw_state) and is_terminal(entry.dc_state):
            if entry.gw_state != entry.dc_state:
                return make_alert(AL_STATE_MISMATCH, entry.gw_fill, entry.dc_fill)
            if entry.gw_fill != entry.dc_fill:
                return make_alert(AL_FILL_MISMATCH, entry.gw_fill, entry.dc_fill)
        return None

    # aging scanner

    def _waiting(self, entry, now):
        return entry is not None and self._old(entry, now) and not entry.agree() and not entry.aged

    def _old(self, entry, now):
        return ((now - entry.stamp) & TIME_MASK) > self.threshold

    def visit(self, slice_index, bucket, tod):
        now = self.coarse_time(tod)
        ways = self.table[slice_index][bucket]
        aged_before = [entry is not None and entry.aged for entry in ways]
        chosen = next((index for index, entry in enumerate(ways) if self._waiting(entry, now)), None)

        alerts = []
        if chosen is not None:
            entry = ways[chosen]
            entry.aged = True
            alerts.append(Alert(key=key_at(self.seed, slice_index, bucket, entry.tag), code=AL_AGED,
                                side=entry.leader(), session=0, time=now,
                                gw_state=entry.gw_state, dc_state=entry.dc_state,
                                qty_a=entry.gw_fill, qty_b=entry.dc_fill, flags=entry.flags))

        retired = 0
        for index, entry in enumerate(ways):
            if entry is None or not self._old(entry, now) or not entry.has_terminal():
                continue
            if entry.agree() or aged_before[index] or index == chosen:
                ways[index] = None
                retired += 1
        self._count("RETIRED", retired)

        again = any(self._waiting(entry, now) for entry in ways)
        return Visit(self._send(alerts), retired, again)

    def sweep(self, tod):
        alerts = []
        for bucket in range(BUCKETS):
            for slice_index in range(SLICES):
                while True:
                    result = self.visit(slice_index, bucket, tod)
                    alerts.extend(result.alerts)
                    if not result.again:
                        break
        return alerts
