# Reference model checks

import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ness_tf_model as m

# weights 100, 90, ..., 10 for idx 0 to 9, zero beyond
WEIGHTS = [max(0, 100 - 10 * index) for index in range(32)]


def receptor(azimuth, ip):
    return (1000 * azimuth + 500) << 16 | (1000 * ip + 2000)


def make_model(tiles=range(8), layers=(0,), threshold=50):
    model = m.NessTF()
    for tile in tiles:
        for layer in layers:
            for row in range(16):
                for column in range(8):
                    azimuth, ip = m.global_cell(tile, row, column)
                    model.receptors[(tile, layer, row, column)] = receptor(azimuth, ip)
    for index, weight in enumerate(WEIGHTS):
        assert model.write(m.weight_address(index), weight) == m.OKAY
    model.write(m.THRESHOLD, threshold)
    model.write(m.DIST_SHIFT, 8)
    model.write(m.CTRL, 1)
    return model


def send(model, hits0, hits1=(), ids0=(), ids1=()):
    for layer, u, v in hits0:
        model.accept(0, m.hit_word(layer, u, v, 0))
    for layer, u, v in hits1:
        model.accept(1, m.hit_word(layer, u, v, 0))
    for event_id in ids0:
        model.accept(0, m.eoe_word(event_id))
    for event_id in ids1:
        model.accept(1, m.eoe_word(event_id))
    events, _ = model.take_events()
    return events


def tracks_of(events):
    return [m.decode_track(word) for event in events for word in event["tracks"]]


def test_single_hit():
    model = make_model()
    events = send(model, [(0, 20500, 12000)], ids0=[0x12345678], ids1=[0x12345678])
    assert [event["link"] for event in events] == [0, 1]
    assert events[0]["tracks"] == []
    assert events[0]["eoe"] == 1 << 63 | 0x12345678
    expected = (3 << 60 | 20 << 54 | 10 << 43 | 100 << 20 | 1 << 12 | 1 << 11 | 0x78)
    assert events[1]["tracks"] == [expected]
    assert events[1]["eoe"] == 1 << 63 | 1 << 48 | 0x12345678


def test_azimuth_offset():
    # (20,10) gets 90 and (21,10) gets 60, S = 150, Da = 60
    model = make_model()
    events = send(model, [(0, 20800, 12000)], ids0=[1], ids1=[1])
    (track,) = tracks_of(events)
    assert (track["azimuth"], track["ip"], track["response"]) == (20, 10, 90)
    assert track["azimuth_offset"] == 25 and track["ip_offset"] == 0


def test_negative_ip_offset():
    # (20,10) gets 90 and (20,9) gets 60, Dg = -60
    model = make_model()
    events = send(model, [(0, 20500, 11600)], ids0=[1], ids1=[1])
    (track,) = tracks_of(events)
    assert (track["azimuth"], track["ip"]) == (20, 10)
    assert track["ip_offset"] == -25
    assert events[1]["tracks"][0] >> 36 & 0x7F == 103


def test_prompt_tie_across_spine():
    model = make_model()
    events = send(model, [(0, 20500, 9500)], ids0=[1], ids1=[1])
    (track,) = tracks_of(events)
    assert (track["tile"], track["azimuth"], track["ip"], track["response"]) == (3, 20, 8, 90)
    assert track["ip_offset"] == -32 and track["azimuth_offset"] == 0


def test_plateau_across_wrap():
    model = make_model()
    events = send(model, [(0, 63500, 9500), (0, 500, 9500)], ids0=[1], ids1=[1])
    (track,) = tracks_of(events)
    assert (track["tile"], track["azimuth"], track["ip"]) == (7, 63, 8)
    assert track["azimuth_offset"] == 32 and track["ip_offset"] == -32


def test_dropped_eoe_flags_two_events():
    model = make_model(threshold=0xFFFF)
    events = send(model, [], ids0=[1, 2, 3, 4], ids1=[1, 3, 4])
    eoes = [event["eoe"] for event in events if event["link"] == 0]
    assert [eoe & 0xFFFFFFFF for eoe in eoes] == [1, 2, 3, 4]
    assert [eoe >> 32 & 1 for eoe in eoes] == [0, 1, 1, 0]
    assert model.read(m.MISALIGNED) == (m.OKAY, 2)


def test_serial_number_wrap():
    model = make_model(threshold=0xFFFF)
    events = send(model, [], ids0=[0xFFFFFFFF, 0, 1], ids1=[0, 1])
    eoes = [event["eoe"] for event in events if event["link"] == 1]
    assert [(eoe & 0xFFFFFFFF, eoe >> 32 & 1) for eoe in eoes] == [(0xFFFFFFFF, 1), (0, 1), (1, 0)]


def test_differing_ids():
    model = make_model(threshold=0xFFFF)
    events = send(model, [], ids0=[300, 302], ids1=[301, 302])
    eoes = [event["eoe"] for event in events if event["link"] == 0]
    assert [(eoe & 0xFFFFFFFF, eoe >> 32 & 1) for eoe in eoes] == [(300, 1), (301, 1), (302, 1)]


def test_hits_follow_the_open_event():
    # link 1 lost EOE 2, so its event 3 hit closes with event 2
    model = make_model()
    model.accept(0, m.eoe_word(1))
    model.accept(1, m.eoe_word(1))
    model.accept(0, m.eoe_word(2))
    model.accept(1, m.hit_word(0, 20500, 12000, 0))
    model.accept(1, m.eoe_word(3))
    model.accept(0, m.eoe_word(3))
    events, _ = model.take_events()
    per_event = [(event["id"], len(event["tracks"])) for event in events if event["link"] == 1]
    assert per_event == [(1, 0), (2, 1), (3, 0)]


def test_overflow_and_neighbour_flag():
    model = make_model(layers=(0, 1))
    # layer 1 floods tile 3 only, layer 0 reaches tile 2 only
    for tile in range(8):
        for layer in (0, 1):
            model.write(m.window_address(tile, layer), 0x0000FFFF)
    model.write(m.window_address(3, 1), 0xFFFF0000)
    model.write(m.window_address(2, 0), 0xFFFF0000)
    flood = [(1, 20500, 60000)] * 200
    track = [(0, 20500, 9000)]
    events = send(model, flood + track, flood[:57], ids0=[5], ids1=[5])
    assert model.read(m.OVERFLOW_DROPS) == (m.OKAY, 1)
    (found,) = tracks_of(events)
    assert (found["tile"], found["azimuth"], found["ip"], found["nbr_ovf"]) == (2, 20, 7, 1)
    assert events[1]["eoe"] == 1 << 63 | 1 << 41 | 5
    assert events[0]["eoe"] == 1 << 63 | 1 << 48 | 5
    # exactly 256 hits is no overflow
    events = send(model, flood + track, flood[:56], ids0=[6], ids1=[6])
    (found,) = tracks_of(events)
    assert found["nbr_ovf"] == 0
    assert events[1]["eoe"] == 1 << 63 | 6
    assert model.read(m.OVERFLOW_DROPS) == (m.OKAY, 1)


def test_routing_counters():
    model = make_model(layers=(0, 2), threshold=0xFFFF)
    model.write(m.TIME_WINDOW, 200 << 16 | 100)
    for tile in range(8):
        model.write(m.window_address(tile, 2), 0x0000FFFF)
    model.write(m.window_address(0, 2), 2000 << 16 | 1000)
    model.write(m.window_address(1, 2), 3000 << 16 | 2000)
    for t in (99, 100, 200, 201):
        model.accept(0, m.hit_word(2, 1500, 0, t))
    for u in (999, 1000, 2000, 3000, 3001):
        model.accept(1, m.hit_word(2, u, 0, 150))
    model.accept(0, m.eoe_word(9))
    model.accept(1, m.eoe_word(9))
    _, routed = model.take_events()
    assert model.read(m.TIME_DROPS) == (m.OKAY, 2)
    assert model.read(m.UNROUTED) == (m.OKAY, 2)
    assert model.read(m.HITS_IN0) == (m.OKAY, 4)
    assert model.read(m.HITS_IN1) == (m.OKAY, 5)
    assert model.read(m.EVENTS_IN1) == (m.OKAY, 1)
    assert routed == [2 + 4]


def test_stop_at_common_event():
    model = make_model(threshold=0xFFFF)
    model.accept(0, m.eoe_word(1))
    model.accept(1, m.eoe_word(1))
    model.accept(1, m.hit_word(0, 500, 0, 0))
    model.write(m.CTRL, 0)
    # link 0 waits at EOE 1, link 1 finishes event 2, then link 0 follows
    assert not model.link_accepts(0) and model.link_accepts(1)
    offered = [m.hit_word(0, 1, 2, 3), m.eoe_word(2), m.eoe_word(3)]
    assert model.offer(offered, offered[1:]) == [2, 1]
    assert model.status() & 3 == 3


def test_stop_after_lost_eoe():
    model = make_model(threshold=0xFFFF)
    model.accept(0, m.eoe_word(5))
    model.accept(1, m.hit_word(0, 500, 0, 0))
    model.write(m.CTRL, 0)
    # link 1 lost EOE 5, so both links end on event 6
    assert model.offer([m.eoe_word(6), m.eoe_word(7)], [m.eoe_word(6), m.eoe_word(7)]) == [1, 1]
    eoes = [event["eoe"] for event in model.take_events()[0] if event["link"] == 0]
    assert [(eoe & 0xFFFFFFFF, eoe >> 32 & 1) for eoe in eoes] == [(5, 1), (6, 1)]
    assert model.status() & 3 == 3


def play_stop(model, steps):
    # check which links accept before each word
    for number, (accepts, link, word) in enumerate(steps):
        assert (model.link_accepts(0), model.link_accepts(1)) == accepts, f"step {number}"
        model.accept(link, word)
    assert not model.link_accepts(0) and not model.link_accepts(1)
    assert model.unpaired == ([], [])
    assert model.status() & 3 == 3
    assert model.read(m.LAST_EVENT0)[1] == model.read(m.LAST_EVENT1)[1]


def closes(model):
    return [(event["id"], event["eoe"] >> 32 & 1) for event in model.take_events()[0] if event["link"] == 0]


def test_stop_after_repeated_eoe():
    model = make_model(threshold=0xFFFF)
    send(model, [], ids0=[1, 2], ids1=[1, 2, 2])
    model.write(m.CTRL, 0)
    # link 1's surplus EOE 2 waits for link 0's next EOE, which closes it alone
    hit = m.hit_word(0, 500, 0, 0)
    play_stop(model, [
        ((True, False), 0, hit),
        ((True, False), 0, m.eoe_word(3)),
        ((False, True), 1, hit),
        ((False, True), 1, m.eoe_word(3)),
    ])
    assert closes(model) == [(2, 1), (3, 1)]
    assert model.read(m.LAST_EVENT0)[1] == 3


def test_stop_after_older_eoe():
    model = make_model(threshold=0xFFFF)
    send(model, [], ids0=[5, 3], ids1=[5])
    model.write(m.CTRL, 0)
    # link 0's EOE 3 closes alone once link 1's EOE 6 arrives, then link 0 follows to 6
    play_stop(model, [
        ((False, True), 1, m.eoe_word(6)),
        ((True, False), 0, m.hit_word(0, 500, 0, 0)),
        ((True, False), 0, m.eoe_word(6)),
    ])
    assert closes(model) == [(3, 1), (6, 1)]
    assert model.read(m.LAST_EVENT1)[1] == 6


def test_stop_after_lost_eoe_steps():
    model = make_model(threshold=0xFFFF)
    send(model, [], ids0=[4], ids1=[4])
    model.accept(0, m.eoe_word(5))
    model.accept(1, m.hit_word(0, 500, 0, 0))
    model.write(m.CTRL, 0)
    # link 1 lost EOE 5 and is inside event 6
    play_stop(model, [
        ((False, True), 1, m.hit_word(0, 600, 0, 0)),
        ((False, True), 1, m.eoe_word(6)),
        ((True, False), 0, m.eoe_word(6)),
    ])
    assert closes(model) == [(5, 1), (6, 1)]


def test_stop_with_link_far_ahead():
    model = make_model(threshold=0xFFFF)
    send(model, [], ids0=[9], ids1=[9])
    model.accept(0, m.hit_word(0, 500, 0, 0))
    for event_id in range(10, 22):
        model.accept(1, m.eoe_word(event_id))
    model.write(m.CTRL, 0)
    # link 0 finishes event 10 and follows link 1's twelve EOE words, link 1 waits
    steps = [((True, False), 0, m.eoe_word(10))]
    steps += [((True, False), 0, m.eoe_word(event_id)) for event_id in range(11, 22)]
    play_stop(model, steps)
    assert closes(model) == [(event_id, 0) for event_id in range(10, 22)]
    assert model.read(m.LAST_EVENT0)[1] == 21

def test_registers():
    model = m.NessTF()
    assert model.read(m.ID) == (m.OKAY, 0x4E544601)
    assert model.read(m.TIME_WINDOW) == (m.OKAY, 0x0FFF0000)
    assert model.read(m.window_address(7, 7)) == (m.OKAY, 0xFFFF0000)
    assert model.read(m.STATUS) == (m.OKAY, 0xFF03)
    assert model.access(False, m.THRESHOLD, size=0) == (m.ERROR, 0)
    assert model.access(False, m.THRESHOLD + 2) == (m.ERROR, 0)
    assert model.read(0x001C) == (m.ERROR, 0)
    assert model.write(m.ID, 0) == m.OKAY and model.read(m.ID) == (m.OKAY, 0x4E544601)
    assert model.write(m.IP_BAND, 0xFFFFFFFF) == m.OKAY
    assert model.read(m.IP_BAND) == (m.OKAY, 0x0F0F)
    model.write(m.CTRL, 1)
    assert model.write(m.receptor_address(7, 0, 0, 0), 5) == m.ERROR
    assert m.receptor_address(7, 7, 15, 7) == 0xFFFC


def test_last_event_registers():
    model = make_model(threshold=0xFFFF)
    assert [model.read(address) for address in m.LAST_EVENTS] == [(m.OKAY, 0), (m.OKAY, 0)]
    # each register follows its own link, also after a lost EOE
    model.accept(0, m.eoe_word(7, 0x7FFF))
    assert [model.read(address)[1] for address in m.LAST_EVENTS] == [7, 0]
    model.accept(1, m.eoe_word(7))
    model.accept(0, m.eoe_word(8))
    model.accept(0, m.eoe_word(9))
    model.accept(1, m.eoe_word(9))
    assert [model.read(address)[1] for address in m.LAST_EVENTS] == [9, 9]
    # read-only, word accesses alone
    assert model.write(m.LAST_EVENT1, 0) == m.OKAY and model.read(m.LAST_EVENT1) == (m.OKAY, 9)
    assert model.access(False, m.LAST_EVENT0, size=1) == (m.ERROR, 0)
    assert model.access(False, m.LAST_EVENT0 + 2) == (m.ERROR, 0)
    assert model.read(m.LAST_EVENT1 + 4) == (m.ERROR, 0)
    # kept while RUN is cleared and set, cleared by a core reset
    model.write(m.CTRL, 0)
    model.write(m.CTRL, 1)
    assert [model.read(address)[1] for address in m.LAST_EVENTS] == [9, 9]
    model.core_reset()
    assert [model.read(address)[1] for address in m.LAST_EVENTS] == [0, 0]


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
