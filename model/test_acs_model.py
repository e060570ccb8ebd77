import random

from acs_model import (DECERR, FILL_ENTRIES, SLOTS, SLVERR, AcsModel, context_address,
                       flow_from_line, flow_hash, make_handle, split_handle)

SEED = 0x15A
BASE = 0x12_3456_7000


def model(**options):
    options.setdefault("seed", SEED)
    options.setdefault("base", BASE)
    options.setdefault("credits", 64)
    return AcsModel(**options)


def beat(half, value, mask=0xFFFFFFFF):
    return (half, bytes([value]) * 32, mask)


def first_bytes(dispatch):
    return dispatch.context[0], dispatch.context[32]


def test_hash_round_trip():
    generator = random.Random(1)
    for _ in range(2000):
        flow = generator.getrandbits(32)
        seed = generator.getrandbits(9)
        bank, set_index, tag = flow_hash(flow, seed)
        assert tag == flow >> 9
        assert flow_from_line(tag, bank, set_index, seed) == flow


def test_hash_spreads_low_bits_over_banks():
    banks = {flow_hash(flow, SEED)[0] for flow in range(512)}
    assert banks == {0, 1, 2, 3}


def test_handle_and_address():
    assert split_handle(make_handle(3, 1, 0x55)) == (3, 1, 0x55)
    assert context_address(0xFF_FFFF_FFC0, 2) == 0x40
    assert context_address(0x1000 | 0x3F, 1) == 0x1040


def test_miss_fill_hit_and_merge():
    acs = model()
    flow = acs.flow_in(1, 9, 0x1234)
    address = context_address(BASE, flow)
    acs.memory[address] = bytes(range(64))

    acs.ingress(flow)
    assert acs.dispatched == []
    assert acs.reads[-1][2] == address
    acs.answer_reads()
    first = acs.dispatched[0]
    assert first.context == bytes(range(64))
    assert not first.unlocked and not first.error
    assert split_handle(first.handle)[0] == 1

    acs.release(first.handle, [beat(1, 0xAB, mask=0x1)])
    acs.ingress(flow | (7 << 40))
    second = acs.dispatched[1]
    assert second.desc >> 40 == 7
    assert second.context[32] == 0xAB and second.context[33] == 33
    assert acs.banks[1].hits == 1 and acs.banks[1].misses == 1


def test_events_of_a_flow_leave_in_order_and_one_holds_the_lock():
    acs = model()
    flow = acs.flow_in(0, 3, 77)
    for number in range(3):
        acs.ingress(flow | (number << 48))
    acs.answer_reads()
    assert len(acs.dispatched) == 1
    for number in range(3):
        current = acs.dispatched[number]
        assert current.desc >> 48 == number
        assert len(acs.dispatched) == number + 1
        acs.release(current.handle, [beat(0, number + 1, mask=0x1)])
        if number < 2:
            assert acs.dispatched[number + 1].context[0] == number + 1
    slot_count = len(acs.banks[0].slots)
    assert slot_count == 0
    assert acs.appends == 3 and acs.replays == 3


def test_dirty_victim_is_written_before_the_fill_and_read_waits_for_b():
    acs = model()
    flows = [acs.flow_in(2, 5, tag) for tag in (1, 2, 3)]
    for flow in flows[:2]:
        acs.ingress(flow)
        acs.answer_reads()
        acs.release(acs.dispatched[-1].handle, [beat(0, 0x55)])

    acs.ingress(flows[2])
    assert len(acs.writes) == 1
    _, entry, address, data = acs.writes[0]
    assert address == context_address(BASE, flows[0])
    assert data[0] == 0x55

    acs.ingress(flows[0])
    reads_before = len(acs.reads)
    acs.answer_reads()
    assert len(acs.reads) == reads_before
    acs.release(acs.dispatched[-1].handle, [])
    acs.answer_writes()
    acs.answer_reads()
    assert acs.dispatched[-1].desc == flows[0]
    assert acs.dispatched[-1].context[0] == 0x55


def test_release_of_an_unlocked_line_is_counted():
    acs = model()
    flow = acs.flow_in(3, 1, 5)
    acs.ingress(flow)
    acs.answer_reads()
    handle = acs.dispatched[0].handle
    acs.release(handle, [])
    acs.release(handle, [beat(0, 9)])
    assert acs.banks[3].release_errors == 1


def test_r1_held_miss_moves_on_when_any_entry_frees():
    acs = model()
    flows = [acs.flow_in(0, set_index, 40) for set_index in range(1, FILL_ENTRIES + 2)]
    for flow in flows:
        acs.ingress(flow)
    assert len(acs.banks[0].fills) == FILL_ENTRIES
    assert len(acs.banks[0].events) == 1
    acs.answer_reads()
    acs.answer_reads()
    assert sorted(dispatch.desc for dispatch in acs.dispatched) == sorted(flows)


def test_r1_held_event_moves_on_when_any_slot_frees():
    acs = model(credits=255)
    flows = [acs.flow_in(1, set_index, 50) for set_index in range(SLOTS + 1)]
    for flow in flows:
        acs.ingress(flow)
        acs.answer_reads()
    for flow in flows:
        acs.ingress(flow | (1 << 40))
    assert len(acs.banks[1].slots) == SLOTS
    assert len(acs.banks[1].events) == 1
    for dispatch in list(acs.dispatched):
        acs.release(dispatch.handle, [])
    while len(acs.dispatched) < 2 * len(flows):
        acs.release(acs.dispatched[-1].handle, [])
    seconds = [dispatch.desc for dispatch in acs.dispatched if dispatch.desc >> 40]
    assert sorted(seconds) == sorted(flow | (1 << 40) for flow in flows)


def test_r4_single_miss_is_dispatched_and_frees_its_slot():
    acs = model()
    flow = acs.flow_in(2, 100, 9)
    acs.ingress(flow)
    acs.answer_reads()
    assert [dispatch.desc for dispatch in acs.dispatched] == [flow]
    bank = acs.banks[2]
    assert bank.slots == {}
    way = bank.tags[100][split_handle(acs.dispatched[0].handle)[1]]
    assert way.lock and not way.waiter and not way.pending


def test_r5_release_completes_with_no_credit_and_a_full_context_queue():
    acs = model(credits=1)
    flow = acs.flow_in(0, 8, 3)
    others = [acs.flow_in(0, 20, tag) for tag in (1, 2)]
    acs.ingress(flow)
    acs.answer_reads()
    for other in others:
        acs.ingress(other)
    acs.answer_reads()
    acs.ingress(flow | (1 << 40))
    bank = acs.banks[0]
    assert acs.credits == 0 and len(bank.contexts) == 2

    acs.release(acs.dispatched[0].handle, [beat(0, 0x11)])
    assert acs.releases == 1
    assert len(bank.ready) == 1
    acs.add_credits(8)
    assert acs.dispatched[-1].desc == flow | (1 << 40)
    assert acs.dispatched[-1].context[0] == 0x11


def test_r8_failed_fill_dispatches_error_and_leaves_way_invalid():
    acs = model()
    flow = acs.flow_in(3, 44, 12)
    acs.ingress(flow)
    acs.ingress(flow | (1 << 40))
    acs.answer_reads(resp=DECERR)
    assert [dispatch.desc for dispatch in acs.dispatched] == [flow, flow | (1 << 40)]
    for dispatch in acs.dispatched:
        assert dispatch.error and dispatch.unlocked
        assert dispatch.context == bytes(64)
    bank = acs.banks[3]
    assert bank.fill_errors == 1
    assert not any(way.valid or way.waiter for way in bank.tags[44])

    acs.memory[context_address(BASE, flow)] = bytes([7]) * 64
    acs.ingress(flow | (2 << 40))
    acs.answer_reads()
    assert acs.dispatched[-1].context[0] == 7 and not acs.dispatched[-1].error


def test_r8_failed_eviction_is_counted_and_its_line_kept():
    acs = model()
    victim, newcomer, third = (acs.flow_in(1, 60, tag) for tag in (4, 5, 6))
    for flow in (victim, newcomer):
        acs.ingress(flow)
        acs.answer_reads()
        acs.release(acs.dispatched[-1].handle, [beat(0, 1)])
    acs.ingress(third)
    acs.answer_writes(resp=SLVERR)
    bank = acs.banks[1]
    assert bank.evict_errors == 1
    assert bank.evict_error_line == (1 << 31) | (4 << 7) | 60


def test_failed_way_is_not_claimed_while_its_events_are_on_their_way_back():
    acs = model(credits=0)
    flow = acs.flow_in(0, 2, 30)
    acs.ingress(flow)
    acs.ingress(flow | (1 << 40))
    acs.ingress(flow | (2 << 40))
    acs.answer_reads(resp=SLVERR)
    bank = acs.banks[0]
    assert len(bank.ready) == 1
    other = acs.flow_in(0, 2, 31)
    acs.ingress(other)
    acs.ingress(acs.flow_in(0, 2, 32))
    assert len(bank.events) == 1
    acs.add_credits(16)
    acs.answer_reads()
    assert [dispatch.desc for dispatch in acs.dispatched[:3]] == [flow, flow | (1 << 40), flow | (2 << 40)]
    assert all(dispatch.error for dispatch in acs.dispatched[:3])


def test_ordered_read_passes_a_held_lock_only_with_waiter_clear():
    acs = model(ordered_reads=True)
    flow = acs.flow_in(2, 70, 8)
    acs.ingress(flow)
    acs.answer_reads()
    holder = acs.dispatched[0]
    acs.ingress(flow | (1 << 32) | (1 << 40))
    reader = acs.dispatched[1]
    assert reader.unlocked and not reader.error

    acs.ingress(flow | (2 << 40))
    acs.ingress(flow | (1 << 32) | (3 << 40))
    assert len(acs.dispatched) == 2
    acs.release(holder.handle, [])
    assert [dispatch.desc >> 40 for dispatch in acs.dispatched[2:]] == [2]
    acs.release(acs.dispatched[2].handle, [])
    assert acs.dispatched[3].desc >> 40 == 3
    assert not acs.dispatched[3].unlocked


def test_ordered_read_stays_behind_an_event_on_its_way_back():
    acs = model(credits=1, ordered_reads=True)
    flow = acs.flow_in(1, 12, 2)
    others = [acs.flow_in(1, 90, tag) for tag in (1, 2)]
    acs.ingress(flow)
    acs.answer_reads()
    for other in others:
        acs.ingress(other)
    acs.answer_reads()
    acs.ingress(flow | (1 << 40))
    acs.release(acs.dispatched[0].handle, [])
    acs.ingress(flow | (1 << 32) | (2 << 40))
    acs.add_credits(8)
    same_flow = [dispatch for dispatch in acs.dispatched if dispatch.desc & 0xFFFFFFFF == flow]
    assert [dispatch.desc >> 40 for dispatch in same_flow] == [0, 1]
    acs.release(same_flow[1].handle, [])
    assert acs.dispatched[-1].desc >> 40 == 2


def test_base_revision_ignores_the_ordered_read_bit():
    acs = model()
    flow = acs.flow_in(0, 1, 1)
    acs.ingress(flow)
    acs.answer_reads()
    acs.ingress(flow | (1 << 32))
    assert len(acs.dispatched) == 1
    acs.release(acs.dispatched[0].handle, [])
    assert not acs.dispatched[1].unlocked


def test_credits_bound_the_dispatches():
    acs = model(credits=0)
    flows = [acs.flow_in(bank, 4, 1) for bank in range(4)]
    for flow in flows:
        acs.ingress(flow)
    acs.answer_reads()
    assert acs.dispatched == []
    acs.credit()
    acs.credit()
    assert len(acs.dispatched) == 2
    acs.add_credits(300)
    assert len(acs.dispatched) == 4 and acs.credits == 253
