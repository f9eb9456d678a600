import csv
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import dcr_model as dcr  # noqa: E402
from dcr_model import (  # noqa: E402
    AL_AGED, AL_DUPLICATE, AL_EVENT_UNKNOWN, AL_FILL_ERROR, AL_FILL_MISMATCH, AL_ILLEGAL, AL_MISSING,
    AL_QTY_MISMATCH, AL_SEQ_DUPLICATE, AL_SEQ_GAP, AL_STATE_MISMATCH, AL_TABLE_FULL, DC, EV_ACK, EV_CANCEL,
    EV_FILL, EV_NEW, EV_PARTIAL_FILL, EV_REJECT, GW, ST_CANCELED, ST_FILLED, ST_NONE, ST_OPEN, ST_PARTIAL,
    ST_PENDING, ST_REJECTED, Alert, DcrModel, decode_alert, decode_event, encode_alert, encode_event,
)

SEED = 0x5A5A01234567
THRESHOLD = 100
ORDER_QTY = 10

EVENT_CODES = {"NEW": EV_NEW, "ACK": EV_ACK, "PARTIAL_FILL": EV_PARTIAL_FILL, "FILL": EV_FILL,
               "CANCEL": EV_CANCEL, "REJECT": EV_REJECT}
STATE_CODES = {"NONE": ST_NONE, "PENDING": ST_PENDING, "OPEN": ST_OPEN, "PARTIAL": ST_PARTIAL,
               "FILLED": ST_FILLED, "CANCELED": ST_CANCELED, "REJECTED": ST_REJECTED}
OUTCOME_CODES = {"MISSING": AL_MISSING, "DUPLICATE": AL_DUPLICATE, "ILLEGAL": AL_ILLEGAL}


class Bench:

    def __init__(self, **config):
        config.setdefault("seed", SEED)
        config.setdefault("time_scale", 0)
        config.setdefault("threshold", THRESHOLD)
        self.model = DcrModel(**config)
        self.next_seq = {}

    def send(self, side, key, kind, qty=0, tod=0, session=0):
        seq = self.next_seq.get((side, session), 0)
        self.next_seq[side, session] = (seq + 1) & dcr.SEQ_MASK
        return self.model.event(side, encode_event(key, kind, session, seq, qty), tod)

    def quiet(self, side, key, kind, qty=0, tod=0, session=0):
        alerts = self.send(side, key, kind, qty, tod, session)
        assert alerts == [], alerts
        return alerts

    def entry(self, key):
        return self.model.find(key)

    def codes(self, *args, **kwargs):
        return [alert.code for alert in self.send(*args, **kwargs)]


def one(alerts):
    assert len(alerts) == 1, alerts
    return alerts[0]


def bucket_keys(count, slice_index=2, bucket=0x5C, seed=SEED):
    return dcr.keys_in_bucket(seed, slice_index, bucket, count, first_tag=0x1234)


KEY = dcr.key_at(SEED, 1, 0x33, 0xABCDE)


# hash

def test_round_function_by_hand():
    # rotl1, rotl8 and rotl2 of each input worked on paper
    assert dcr.round_function(0x000001) == 0x000004
    assert dcr.round_function(0x800000) == 0x000002
    assert dcr.round_function(0xFFFFFF) == 0x000000
    assert dcr.round_function(0x3C6EF3) == 0x996AE8
    assert dcr.round_function(0x789ABC) == 0x725E89


@pytest.mark.parametrize("key, seed, expected", [
    (0x000000000000, 0x000000000000, 0xC2E46A0871B2),
    (0x123456789ABC, 0x000000000000, 0xF035121AD3EB),
    (0x123456789ABC, 0xFEDCBA987654, 0x65BDD16E3A91),
    (0xFFFFFFFFFFFF, 0x000001000001, 0xFD293A55A3C0),
])
def test_hash_fixed_values(key, seed, expected):
    # Rounds 0 and 1 of the first case (L, R = 3C6EF3, 3C251D after round 1) and round 0 of the second
    # (R = 5C042C) were worked on paper. Every case was then carried through all eight rounds by a separate
    # evaluation of the round definition on lists of bits, which shares no code with the model.
    assert dcr.hash_key(key, seed) == expected
    assert dcr.unhash(expected, seed) == key


def test_hash_split():
    assert dcr.locate(0, 0) == (3, 0x0B, 0x246A0871B2)
    assert dcr.locate(0x123456789ABC, 0xFEDCBA987654) == (1, 0x96, 0x3DD16E3A91)


def test_hash_inverse_round_trip():
    rng = random.Random(11)
    for _ in range(20):
        seed = rng.getrandbits(48)
        for _ in range(50):
            key = rng.getrandbits(48)
            value = dcr.hash_key(key, seed)
            assert dcr.unhash(value, seed) == key
            assert dcr.hash_key(dcr.unhash(key, seed), seed) == key


def test_seed_changes_hash():
    assert dcr.hash_key(KEY, SEED) != dcr.hash_key(KEY, SEED ^ 1)
    assert dcr.hash_key(KEY, SEED) != dcr.hash_key(KEY, SEED ^ (1 << 24))


def test_key_finding():
    keys = dcr.keys_in_bucket(SEED, 3, 0xFE, 6, first_tag=40)
    assert len(set(keys)) == 6
    for offset, key in enumerate(keys):
        assert dcr.locate(key, SEED) == (3, 0xFE, 40 + offset)


# layouts

def test_event_layout():
    word = encode_event(0xABCDEF012345, EV_FILL, 0x2A, 0xFEDCBA9, 0x9ABCD)
    assert word == (0xABCDEF012345 | 4 << 48 | 0x2A << 52 | 0xFEDCBA9 << 58 | 0x9ABCD << 86)
    noisy = word | (0x3FFFFF << 106)
    assert decode_event(noisy) == dcr.Event(0xABCDEF012345, EV_FILL, 0x2A, 0xFEDCBA9, 0x9ABCD)


def test_order_alert_layout():
    alert = Alert(key=0x0102030405FF, code=AL_FILL_ERROR, side=1, session=0x3F, time=0xBEEF,
                  gw_state=ST_PARTIAL, dc_state=ST_FILLED, qty_a=0xFFFFF, qty_b=0x12345, flags=1)
    word = (0x0102030405FF | 9 << 48 | 1 << 52 | 0x3F << 53 | 0xBEEF << 59
            | 3 << 75 | 4 << 79 | 0xFFFFF << 83 | 0x12345 << 103 | 1 << 123)
    assert encode_alert(alert) == word == alert.word
    assert decode_alert(word) == alert


def test_sequence_alert_layout():
    alert = Alert(key=7, code=AL_SEQ_GAP, side=0, session=5, time=0x0100, seq=0xFFFFFFF, expected=0x1ABCDEF)
    word = 7 | 1 << 48 | 5 << 53 | 0x0100 << 59 | 0xFFFFFFF << 75 | 0x1ABCDEF << 103
    assert alert.word == word
    assert decode_alert(word) == alert


def test_entry_layout():
    entry = dcr.Entry(tag=0x2ABCDEF012, qty=0x12345, stamp=0xCAFE, aged=True,
                      states=[ST_PARTIAL, ST_OPEN], fills=[0x00042, 0xFFFFF])
    assert entry.word == (1 | 0x2ABCDEF012 << 1 | 3 << 39 | 2 << 43 | 0x12345 << 47
                          | 0x42 << 67 | 0xFFFFF << 87 | 0xCAFE << 107 | 1 << 123)


# transitions

def transition_cells():
    with open(ROOT / "tests" / "cases" / "transitions.csv", newline="") as handle:
        rows = list(csv.DictReader(handle))
    return [pytest.param(side, row["state"], event_name, row[event_name],
                         id=f"{'gw' if side == GW else 'dc'}-{row['state']}-{event_name}")
            for row in rows for event_name in EVENT_CODES for side in (GW, DC)]


SETUP = {
    "PENDING": [(EV_NEW, ORDER_QTY)],
    "OPEN": [(EV_NEW, ORDER_QTY), (EV_ACK, 0)],
    "PARTIAL": [(EV_NEW, ORDER_QTY), (EV_ACK, 0), (EV_PARTIAL_FILL, 1)],
    "FILLED": [(EV_NEW, ORDER_QTY), (EV_ACK, 0), (EV_FILL, ORDER_QTY)],
    "CANCELED": [(EV_NEW, ORDER_QTY), (EV_CANCEL, 0)],
    "REJECTED": [(EV_NEW, ORDER_QTY), (EV_REJECT, 0)],
}


@pytest.mark.parametrize("side, state_name, event_name, outcome", transition_cells())
def test_transition_cell(side, state_name, event_name, outcome):
    bench = Bench()
    other = 1 - side
    if state_name == "NONE":
        bench.quiet(other, KEY, EV_NEW, ORDER_QTY)
    for kind, qty in SETUP.get(state_name, []):
        bench.quiet(side, KEY, kind, qty)
    entry = bench.entry(KEY)
    assert entry.states[side] == STATE_CODES[state_name]
    before = entry.word
    other_state = entry.states[other]
    fill_before = entry.fills[side]

    kind = EVENT_CODES[event_name]
    qty = {EV_NEW: ORDER_QTY, EV_PARTIAL_FILL: 1, EV_FILL: ORDER_QTY - fill_before}.get(kind, 0)
    alerts = bench.send(side, KEY, kind, qty)

    words = outcome.split()
    if words[0] in ("DUPLICATE", "ILLEGAL"):
        alert = one(alerts)
        assert alert.code == OUTCOME_CODES[words[0]]
        assert bench.entry(KEY).word == before
        return

    if words[0] == "MISSING":
        assert one(alerts).code == AL_MISSING
    else:
        assert alerts == []
    target = STATE_CODES[words[-1]]
    assert entry.states[side] == target
    assert entry.states[other] == other_state
    moved_fill = fill_before + qty if kind in (EV_PARTIAL_FILL, EV_FILL) else fill_before
    assert entry.fills[side] == moved_fill
    assert entry.qty == ORDER_QTY
    for alert in alerts:
        assert alert.side == side
        assert (alert.gw_state, alert.dc_state)[side] == target


# alert codes and detail

@pytest.mark.parametrize("kind", [0, 7, 8, 9, 12, 15])
def test_event_unknown_without_entry(kind):
    bench = Bench()
    alert = one(bench.send(DC, KEY, kind, 0x777, tod=0x4321, session=9))
    assert alert == Alert(key=KEY, code=AL_EVENT_UNKNOWN, side=DC, session=9, time=0x4321, qty_a=0, qty_b=0x777)
    assert bench.entry(KEY) is None


def test_event_unknown_with_entry():
    bench = Bench()
    bench.quiet(GW, KEY, EV_NEW, 55, tod=3)
    bench.quiet(GW, KEY, EV_ACK, tod=4)
    before = bench.entry(KEY).word
    alert = one(bench.send(GW, KEY, dcr.EV_CANCEL_ON_DISCONNECT, 9, tod=90))
    assert alert == Alert(key=KEY, code=AL_EVENT_UNKNOWN, side=GW, session=0, time=90,
                          gw_state=ST_OPEN, dc_state=ST_NONE, qty_a=55, qty_b=9)
    assert bench.entry(KEY).word == before


def test_missing_without_entry():
    bench = Bench()
    alert = one(bench.send(GW, KEY, EV_PARTIAL_FILL, 6, tod=12, session=33))
    assert alert == Alert(key=KEY, code=AL_MISSING, side=GW, session=33, time=12, qty_a=0, qty_b=6)
    assert bench.entry(KEY) is None


def test_missing_with_entry_moves_state():
    bench = Bench()
    bench.quiet(GW, KEY, EV_NEW, ORDER_QTY, tod=5)
    alert = one(bench.send(DC, KEY, EV_PARTIAL_FILL, 4, tod=7, session=2))
    assert alert == Alert(key=KEY, code=AL_MISSING, side=DC, session=2, time=7,
                          gw_state=ST_PENDING, dc_state=ST_PARTIAL, qty_a=ORDER_QTY, qty_b=4)
    entry = bench.entry(KEY)
    assert entry.dc_fill == 4
    assert entry.stamp == 7


def test_duplicate_and_illegal_detail():
    bench = Bench()
    bench.quiet(GW, KEY, EV_NEW, 20, tod=1)
    bench.quiet(GW, KEY, EV_ACK, tod=2)
    bench.quiet(GW, KEY, EV_PARTIAL_FILL, 5, tod=3)
    assert one(bench.send(GW, KEY, EV_ACK, 3, tod=9)) == Alert(
        key=KEY, code=AL_DUPLICATE, side=GW, session=0, time=9,
        gw_state=ST_PARTIAL, dc_state=ST_NONE, qty_a=20, qty_b=3)
    assert one(bench.send(GW, KEY, EV_REJECT, 8, tod=10)) == Alert(
        key=KEY, code=AL_ILLEGAL, side=GW, session=0, time=10,
        gw_state=ST_PARTIAL, dc_state=ST_NONE, qty_a=20, qty_b=8)
    assert bench.entry(KEY).stamp == 1


@pytest.mark.parametrize("first", [GW, DC])
def test_qty_mismatch(first):
    bench = Bench()
    first_qty, second_qty = 10, 12
    bench.quiet(first, KEY, EV_NEW, first_qty, tod=1)
    alert = one(bench.send(1 - first, KEY, EV_NEW, second_qty, tod=2))
    gw_qty, dc_qty = (first_qty, second_qty) if first == GW else (second_qty, first_qty)
    assert alert == Alert(key=KEY, code=AL_QTY_MISMATCH, side=1 - first, session=0, time=2,
                          gw_state=ST_PENDING, dc_state=ST_PENDING, qty_a=gw_qty, qty_b=dc_qty)
    entry = bench.entry(KEY)
    assert entry.qty == first_qty
    assert entry.states == [ST_PENDING, ST_PENDING]


@pytest.mark.parametrize("steps, cumulative", [
    ([(EV_PARTIAL_FILL, 4), (EV_PARTIAL_FILL, 6)], 10),
    ([(EV_PARTIAL_FILL, 4), (EV_PARTIAL_FILL, 9)], 13),
    ([(EV_PARTIAL_FILL, 12)], 12),
    ([(EV_PARTIAL_FILL, 4), (EV_FILL, 5)], 9),
    ([(EV_FILL, 11)], 11),
])
def test_fill_error(steps, cumulative):
    bench = Bench()
    bench.quiet(DC, KEY, EV_NEW, ORDER_QTY)
    bench.quiet(DC, KEY, EV_ACK)
    for kind, qty in steps[:-1]:
        bench.quiet(DC, KEY, kind, qty)
    kind, qty = steps[-1]
    alert = one(bench.send(DC, KEY, kind, qty, tod=30))
    target = ST_PARTIAL if kind == EV_PARTIAL_FILL else ST_FILLED
    assert alert == Alert(key=KEY, code=AL_FILL_ERROR, side=DC, session=0, time=30,
                          gw_state=ST_NONE, dc_state=target, qty_a=ORDER_QTY, qty_b=cumulative)
    assert bench.entry(KEY).dc_fill == cumulative


def test_fill_wraps_at_twenty_bits():
    bench = Bench()
    bench.quiet(GW, KEY, EV_NEW, 0xFFFFF)
    bench.quiet(GW, KEY, EV_ACK)
    bench.quiet(GW, KEY, EV_PARTIAL_FILL, 0xFFFFE)
    alert = one(bench.send(GW, KEY, EV_PARTIAL_FILL, 5))
    assert alert.code == AL_FILL_ERROR
    assert (alert.qty_a, alert.qty_b) == (0xFFFFF, 3)
    assert bench.entry(KEY).gw_fill == 3


def test_overfill_that_wraps_is_flagged():
    # model-checking counterexample: the carry of the fill sum must not be lost
    bench = Bench()
    bench.quiet(GW, KEY, EV_NEW, 1000)
    bench.quiet(GW, KEY, EV_ACK)
    bench.quiet(GW, KEY, EV_PARTIAL_FILL, 999)
    alert = one(bench.send(GW, KEY, EV_PARTIAL_FILL, 1048076))
    assert alert.code == AL_FILL_ERROR
    assert (alert.qty_a, alert.qty_b) == (1000, 499)


def open_both(bench, tod=0):
    for side in (GW, DC):
        bench.quiet(side, KEY, EV_NEW, ORDER_QTY, tod=tod)
        bench.quiet(side, KEY, EV_ACK, tod=tod)


def test_state_mismatch():
    bench = Bench()
    open_both(bench)
    bench.quiet(GW, KEY, EV_PARTIAL_FILL, 4)
    bench.quiet(GW, KEY, EV_CANCEL)
    alert = one(bench.send(DC, KEY, EV_FILL, ORDER_QTY, tod=40))
    assert alert == Alert(key=KEY, code=AL_STATE_MISMATCH, side=DC, session=0, time=40,
                          gw_state=ST_CANCELED, dc_state=ST_FILLED, qty_a=4, qty_b=ORDER_QTY)


def test_fill_mismatch():
    bench = Bench()
    open_both(bench)
    bench.quiet(GW, KEY, EV_PARTIAL_FILL, 3)
    bench.quiet(DC, KEY, EV_PARTIAL_FILL, 4)
    bench.quiet(DC, KEY, EV_CANCEL)
    alert = one(bench.send(GW, KEY, EV_CANCEL, tod=41))
    assert alert == Alert(key=KEY, code=AL_FILL_MISMATCH, side=GW, session=0, time=41,
                          gw_state=ST_CANCELED, dc_state=ST_CANCELED, qty_a=3, qty_b=4)


def test_fill_mismatch_after_short_fill():
    bench = Bench()
    open_both(bench)
    assert bench.codes(GW, KEY, EV_FILL, 8) == [AL_FILL_ERROR]
    alert = one(bench.send(DC, KEY, EV_FILL, ORDER_QTY))
    assert (alert.code, alert.qty_a, alert.qty_b) == (AL_FILL_MISMATCH, 8, ORDER_QTY)


def test_matched_close_is_quiet():
    bench = Bench()
    open_both(bench)
    for side in (GW, DC):
        bench.quiet(side, KEY, EV_PARTIAL_FILL, 6)
        bench.quiet(side, KEY, EV_FILL, 4)
    entry = bench.entry(KEY)
    assert entry.agree() and entry.gw_fill == ORDER_QTY


# priority

def test_unknown_ahead_of_table_full_and_missing():
    bench = Bench()
    keys = bucket_keys(5)
    for key in keys[:4]:
        bench.quiet(GW, key, EV_NEW, 1)
    assert bench.codes(GW, keys[4], 0) == [AL_EVENT_UNKNOWN]
    assert bench.codes(DC, keys[4], 11) == [AL_EVENT_UNKNOWN]


def test_missing_ahead_of_fill_error():
    bench = Bench()
    bench.quiet(GW, KEY, EV_NEW, ORDER_QTY)
    assert bench.codes(DC, KEY, EV_FILL, 3) == [AL_MISSING]
    assert bench.codes(DC, KEY, EV_PARTIAL_FILL, 30) == [AL_ILLEGAL]
    bench2 = Bench()
    bench2.quiet(GW, KEY, EV_NEW, ORDER_QTY)
    assert bench2.codes(GW, KEY, EV_PARTIAL_FILL, 30) == [AL_MISSING]


def test_missing_ahead_of_state_mismatch():
    bench = Bench()
    bench.quiet(GW, KEY, EV_NEW, ORDER_QTY)
    bench.quiet(GW, KEY, EV_ACK)
    bench.quiet(GW, KEY, EV_FILL, ORDER_QTY)
    alert = one(bench.send(DC, KEY, EV_CANCEL))
    assert alert.code == AL_MISSING
    assert (alert.gw_state, alert.dc_state) == (ST_FILLED, ST_CANCELED)


def test_duplicate_ahead_of_qty_mismatch():
    bench = Bench()
    bench.quiet(GW, KEY, EV_NEW, ORDER_QTY)
    bench.quiet(DC, KEY, EV_NEW, ORDER_QTY)
    assert bench.codes(DC, KEY, EV_NEW, 99) == [AL_DUPLICATE]


@pytest.mark.parametrize("dc_close, dc_qty", [(EV_FILL, ORDER_QTY), (EV_CANCEL, 0)])
def test_fill_error_ahead_of_mismatches(dc_close, dc_qty):
    bench = Bench()
    open_both(bench)
    bench.quiet(DC, KEY, dc_close, dc_qty)
    assert bench.codes(GW, KEY, EV_FILL, 9) == [AL_FILL_ERROR]


def test_ingress_alert_comes_first():
    bench = Bench()
    bench.quiet(GW, 1, EV_NEW, 1)
    bench.next_seq[GW, 0] += 3
    alerts = bench.send(GW, KEY, EV_ACK, tod=8)
    assert [alert.code for alert in alerts] == [AL_SEQ_GAP, AL_MISSING]


# table full

def test_table_full_on_fifth_new():
    bench = Bench()
    keys = bucket_keys(5)
    assert all(dcr.locate(key, SEED)[:2] == (2, 0x5C) for key in keys)
    for key in keys[:4]:
        bench.quiet(GW, key, EV_NEW, 1)
    alert = one(bench.send(DC, keys[4], EV_NEW, 77, tod=66, session=4))
    assert alert == Alert(key=keys[4], code=AL_TABLE_FULL, side=DC, session=4, time=66, qty_a=0, qty_b=77)
    ways = bench.model.bucket(2, 0x5C)
    assert [way.tag for way in ways] == [dcr.locate(key, SEED)[2] for key in keys[:4]]
    assert bench.codes(DC, keys[4], EV_ACK) == [AL_MISSING]
    bench.quiet(DC, keys[0], EV_NEW, 1)
    bench.quiet(GW, KEY, EV_NEW, 1)
    assert bench.model.counters()["TABLE_FULL"] == 1


def test_lowest_free_way_is_reused():
    bench = Bench()
    keys = bucket_keys(5)
    for key in keys[:4]:
        bench.quiet(GW, key, EV_NEW, 1, tod=0)
    bench.quiet(GW, keys[1], EV_REJECT, tod=0)
    bench.quiet(DC, keys[1], EV_NEW, 1, tod=0)
    bench.quiet(DC, keys[1], EV_REJECT, tod=0)
    bench.model.write_threshold(0x7FFF)
    assert bench.model.visit(2, 0x5C, 1).retired == 0
    bench.model.write_threshold(0)
    assert bench.model.visit(2, 0x5C, 1).retired == 1
    bench.quiet(GW, keys[4], EV_NEW, 1, tod=2)
    assert bench.model.bucket(2, 0x5C)[1].tag == dcr.locate(keys[4], SEED)[2]


def test_ways_argument():
    bench = Bench(ways=2)
    keys = bucket_keys(3)
    bench.quiet(GW, keys[0], EV_NEW, 1)
    bench.quiet(GW, keys[1], EV_NEW, 1)
    assert bench.codes(GW, keys[2], EV_NEW, 1) == [AL_TABLE_FULL]


# ingress sequence

def raw(model, side, seq, session=0, key=KEY, kind=EV_ACK, tod=0, qty=0):
    return model.event(side, encode_event(key, kind, session, seq, qty), tod)


def test_first_event_sets_baseline():
    model = DcrModel(seed=SEED, time_scale=0)
    assert raw(model, GW, 0x1234567, kind=EV_NEW) == []
    assert raw(model, GW, 0x1234568) == []
    assert raw(model, DC, 0x0000042, kind=EV_NEW) == []
    assert raw(model, GW, 0x0000009, session=63, kind=0)[0].code == AL_EVENT_UNKNOWN


def test_sequence_gap():
    model = DcrModel(seed=SEED, time_scale=0)
    raw(model, GW, 5, session=3, key=1, kind=EV_NEW)
    alerts = raw(model, GW, 9, session=3, kind=EV_NEW, tod=0x20)
    assert alerts == [Alert(key=KEY, code=AL_SEQ_GAP, side=GW, session=3, time=0x20, seq=9, expected=6)]
    assert model.find(KEY) is not None
    assert raw(model, GW, 10, session=3) == []


def test_sequence_duplicate_is_discarded():
    model = DcrModel(seed=SEED, time_scale=0)
    raw(model, DC, 100, session=7, kind=EV_NEW)
    raw(model, DC, 101, session=7, kind=EV_ACK)
    before = model.find(KEY).word
    for seq in (101, 100, 0):
        alerts = raw(model, DC, seq, session=7, kind=EV_CANCEL, tod=5)
        assert alerts == [Alert(key=KEY, code=AL_SEQ_DUPLICATE, side=DC, session=7, time=5,
                                seq=seq, expected=102)]
    assert model.find(KEY).word == before
    assert raw(model, DC, 102, session=7, kind=EV_CANCEL) == []
    assert raw(model, DC, 50, session=7, key=2, kind=EV_NEW)[0].code == AL_SEQ_DUPLICATE
    assert model.find(2) is None


def test_sequence_wrap():
    model = DcrModel(seed=SEED, time_scale=0)
    raw(model, GW, 0xFFFFFFE, kind=EV_NEW, qty=ORDER_QTY)
    assert raw(model, GW, 0xFFFFFFF, kind=EV_ACK) == []
    assert raw(model, GW, 0x0000000, kind=EV_PARTIAL_FILL, qty=1) == []
    assert raw(model, GW, 0x0000001, kind=EV_CANCEL) == []


def test_sequence_gap_across_wrap_truncates_expected():
    model = DcrModel(seed=SEED, time_scale=0)
    raw(model, GW, 0xFFFFFFD, kind=EV_NEW)
    alert = raw(model, GW, 0x0000002)[0]
    assert (alert.code, alert.seq, alert.expected) == (AL_SEQ_GAP, 2, 0x1FFFFFE)
    assert (alert.word >> 103) == 0x1FFFFFE


def test_sequence_half_range_boundary():
    model = DcrModel(seed=SEED, time_scale=0)
    raw(model, GW, 0, kind=EV_NEW)
    assert raw(model, GW, 1 + (1 << 27))[0].code == AL_SEQ_DUPLICATE
    assert raw(model, GW, (1 << 27))[0].code == AL_SEQ_GAP


def test_sessions_and_sides_are_independent():
    model = DcrModel(seed=SEED, time_scale=0)
    raw(model, GW, 10, session=1, kind=EV_NEW)
    raw(model, GW, 500, session=2, key=2, kind=EV_NEW)
    raw(model, DC, 7, session=1, kind=EV_NEW)
    assert raw(model, GW, 11, session=1) == []
    assert raw(model, GW, 501, session=2, key=2) == []
    assert raw(model, DC, 8, session=1) == []


# agreement and aging

def test_leading_side_advancing_keeps_stamp():
    bench = Bench()
    bench.quiet(GW, KEY, EV_NEW, ORDER_QTY, tod=0)
    bench.quiet(DC, KEY, EV_NEW, ORDER_QTY, tod=0)
    entry = bench.entry(KEY)
    assert entry.agree() and entry.stamp == 0
    bench.quiet(GW, KEY, EV_ACK, tod=50)
    assert entry.stamp == 50
    bench.quiet(GW, KEY, EV_PARTIAL_FILL, 2, tod=80)
    bench.quiet(GW, KEY, EV_PARTIAL_FILL, 3, tod=120)
    assert entry.stamp == 50

    slice_index, bucket, _ = dcr.locate(KEY, SEED)
    assert bench.model.visit(slice_index, bucket, 150).alerts == []
    visit = bench.model.visit(slice_index, bucket, 151)
    assert visit.alerts == [Alert(key=KEY, code=AL_AGED, side=GW, session=0, time=151,
                                  gw_state=ST_PARTIAL, dc_state=ST_PENDING, qty_a=5, qty_b=0, flags=1)]
    assert (visit.retired, visit.again) == (0, False)
    assert entry.aged
    assert bench.model.visit(slice_index, bucket, 200).alerts == []


def test_lagging_side_restarts_stamp_but_keeps_aged():
    bench = Bench()
    bench.quiet(GW, KEY, EV_NEW, ORDER_QTY, tod=0)
    bench.quiet(GW, KEY, EV_ACK, tod=10)
    entry = bench.entry(KEY)
    assert entry.stamp == 0
    slice_index, bucket, _ = dcr.locate(KEY, SEED)
    assert len(bench.model.visit(slice_index, bucket, 101).alerts) == 1
    bench.quiet(DC, KEY, EV_NEW, ORDER_QTY, tod=140)
    assert entry.stamp == 140 and entry.aged
    assert bench.model.visit(slice_index, bucket, 300).alerts == []

    bench.quiet(DC, KEY, EV_ACK, tod=310)
    assert entry.agree() and entry.stamp == 310 and not entry.aged
    bench.quiet(DC, KEY, EV_PARTIAL_FILL, 1, tod=320)
    assert entry.stamp == 320
    alert = one(bench.model.visit(slice_index, bucket, 421).alerts)
    assert (alert.side, alert.qty_a, alert.qty_b) == (DC, 0, 1)


def test_gateway_leads_between_terminal_states():
    bench = Bench()
    bench.quiet(GW, KEY, EV_NEW, ORDER_QTY, tod=0)
    bench.quiet(DC, KEY, EV_NEW, ORDER_QTY, tod=0)
    bench.quiet(DC, KEY, EV_REJECT, tod=5)
    assert bench.codes(GW, KEY, EV_CANCEL, tod=6) == [AL_STATE_MISMATCH]
    entry = bench.entry(KEY)
    assert entry.leader() == GW and entry.stamp == 6
    slice_index, bucket, _ = dcr.locate(KEY, SEED)
    visit = bench.model.visit(slice_index, bucket, 107)
    alert = one(visit.alerts)
    assert (alert.side, alert.gw_state, alert.dc_state) == (GW, ST_CANCELED, ST_REJECTED)
    assert visit.retired == 1 and bench.entry(KEY) is None


def test_age_is_modulo_16_bits():
    bench = Bench()
    bench.quiet(GW, KEY, EV_NEW, 1, tod=0xFFF0)
    slice_index, bucket, _ = dcr.locate(KEY, SEED)
    assert bench.model.visit(slice_index, bucket, 0x10054).alerts == []
    assert len(bench.model.visit(slice_index, bucket, 0x10055).alerts) == 1


def test_four_aged_ways_one_per_visit():
    bench = Bench()
    keys = bucket_keys(4)
    for key in keys:
        bench.quiet(GW, key, EV_NEW, 1, tod=0)
    results = [bench.model.visit(2, 0x5C, 200) for _ in range(5)]
    assert [[alert.key for alert in result.alerts] for result in results] == [[key] for key in keys] + [[]]
    assert [result.again for result in results] == [True, True, True, False, False]
    assert bench.model.counters()["AGED"] == 4


def test_sweep_revisits_bucket():
    bench = Bench()
    keys = bucket_keys(4) + bucket_keys(2, slice_index=0, bucket=0x01)
    for key in keys:
        bench.quiet(DC, key, EV_NEW, 1, tod=0)
    bench.quiet(GW, keys[0], EV_NEW, 1, tod=0)
    alerts = bench.model.sweep(200)
    assert sorted(alert.key for alert in alerts) == sorted(keys[1:])
    assert [alert.key for alert in alerts] == keys[4:] + keys[1:4]
    assert all(alert.side == DC and alert.code == AL_AGED for alert in alerts)
    assert bench.model.sweep(300) == []


def test_matched_order_retired_after_threshold():
    bench = Bench()
    open_both(bench, tod=10)
    bench.quiet(GW, KEY, EV_FILL, ORDER_QTY, tod=10)
    bench.quiet(DC, KEY, EV_FILL, ORDER_QTY, tod=10)
    slice_index, bucket, _ = dcr.locate(KEY, SEED)
    assert bench.model.visit(slice_index, bucket, 110) == dcr.Visit([], 0, False)
    assert bench.codes(GW, KEY, EV_FILL, ORDER_QTY, tod=110) == [AL_DUPLICATE]
    assert bench.codes(DC, KEY, EV_CANCEL, tod=110) == [AL_ILLEGAL]
    assert bench.model.visit(slice_index, bucket, 111) == dcr.Visit([], 1, False)
    assert bench.entry(KEY) is None
    alert = one(bench.send(GW, KEY, EV_FILL, ORDER_QTY, tod=112))
    assert alert == Alert(key=KEY, code=AL_MISSING, side=GW, session=0, time=112, qty_a=0, qty_b=ORDER_QTY)
    assert bench.model.counters()["RETIRED"] == 1


def test_aged_one_sided_terminal_retired_at_once():
    bench = Bench()
    bench.quiet(GW, KEY, EV_NEW, ORDER_QTY, tod=0)
    bench.quiet(GW, KEY, EV_REJECT, tod=0)
    slice_index, bucket, _ = dcr.locate(KEY, SEED)
    visit = bench.model.visit(slice_index, bucket, 101)
    assert visit.alerts == [Alert(key=KEY, code=AL_AGED, side=GW, session=0, time=101,
                                  gw_state=ST_REJECTED, dc_state=ST_NONE, flags=1)]
    assert visit.retired == 1
    assert bench.codes(DC, KEY, EV_REJECT, tod=102) == [AL_MISSING]


def test_aged_order_retired_once_terminal():
    bench = Bench()
    bench.quiet(GW, KEY, EV_NEW, ORDER_QTY, tod=0)
    slice_index, bucket, _ = dcr.locate(KEY, SEED)
    visit = bench.model.visit(slice_index, bucket, 101)
    assert len(visit.alerts) == 1 and visit.retired == 0
    bench.quiet(GW, KEY, EV_CANCEL, tod=120)
    assert bench.entry(KEY).stamp == 0 and bench.entry(KEY).aged
    assert bench.model.visit(slice_index, bucket, 121) == dcr.Visit([], 1, False)
    assert bench.model.counters()["AGED"] == 1


def test_young_or_open_entries_stay():
    bench = Bench()
    open_both(bench, tod=0)
    slice_index, bucket, _ = dcr.locate(KEY, SEED)
    assert bench.model.visit(slice_index, bucket, 5000) == dcr.Visit([], 0, False)
    bench.quiet(GW, KEY, EV_CANCEL, tod=5000)
    bench.quiet(DC, KEY, EV_CANCEL, tod=5000)
    assert bench.model.visit(slice_index, bucket, 5100) == dcr.Visit([], 0, False)
    assert bench.model.visit(slice_index, bucket, 5101) == dcr.Visit([], 1, False)


def test_several_ways_retired_in_one_visit():
    bench = Bench()
    keys = bucket_keys(3)
    for key in keys:
        for side in (GW, DC):
            bench.quiet(side, key, EV_NEW, 1, tod=0)
            bench.quiet(side, key, EV_REJECT, tod=0)
    assert bench.model.visit(2, 0x5C, 101) == dcr.Visit([], 3, False)
    assert bench.model.counters()["RETIRED"] == 3


def test_threshold_applies_to_next_visit():
    bench = Bench()
    bench.quiet(GW, KEY, EV_NEW, 1, tod=0)
    slice_index, bucket, _ = dcr.locate(KEY, SEED)
    assert bench.model.visit(slice_index, bucket, 50).alerts == []
    bench.model.write_threshold(49)
    assert len(bench.model.visit(slice_index, bucket, 50).alerts) == 1


# counters and configuration

def test_counters():
    bench = Bench()
    keys = bucket_keys(5)
    for key in keys:
        bench.send(GW, key, EV_NEW, 1, tod=0)
    bench.send(DC, keys[0], EV_NEW, 1, tod=0)
    bench.send(DC, keys[0], EV_REJECT, tod=0)
    bench.send(GW, keys[0], EV_REJECT, tod=0)
    bench.next_seq[DC, 0] = 1
    bench.send(DC, keys[1], EV_NEW, 1, tod=0)
    bench.next_seq[DC, 0] = 9
    bench.send(DC, keys[1], EV_NEW, 1, tod=0)
    bench.model.sweep(101)
    assert bench.model.counters() == {
        "GW_EVENTS": 6, "DC_EVENTS": 4, "ALERTS": 5, "SEQ_ALERTS": 2,
        "TABLE_FULL": 1, "AGED": 2, "RETIRED": 1,
    }
    bench.model.clear_counters()
    assert set(bench.model.counters().values()) == {0}


def test_counters_wrap():
    model = DcrModel(seed=SEED)
    model._counters["DC_EVENTS"] = 0xFFFFFFFF
    raw(model, DC, 0, kind=EV_NEW)
    assert model.counters()["DC_EVENTS"] == 0


def test_events_refused_before_start():
    model = DcrModel(seed=SEED, started=False)
    with pytest.raises(RuntimeError):
        raw(model, GW, 0, kind=EV_NEW)
    model.start()
    assert raw(model, GW, 0, kind=EV_NEW) == []


def test_active_settings_latched_at_start():
    model = DcrModel(seed=SEED, time_scale=4)
    model.write_seed(0)
    model.write_time_scale(0)
    model.start()
    assert model.seed == SEED and model.time_scale == 4
    assert model.locate(KEY) == dcr.locate(KEY, SEED)
    model.reset()
    assert not model.started and model.seed == 0 and model.threshold == 0x400 and model.time_scale == 10


def test_coarse_time():
    model = DcrModel(time_scale=10)
    assert model.coarse_time(0x1234 << 10 | 0x3FF) == 0x1234
    assert model.coarse_time(0xABCDE << 10) == 0xBCDE
    assert DcrModel(time_scale=60).coarse_time(0xFFFF << 48) == 0xFFFF
    assert DcrModel(time_scale=48).coarse_time(1 << 63) == 0x8000
    assert DcrModel(time_scale=63).time_scale == 48
