import numpy as np
import pytest

from awg_model import lane_a, pair_b
from awg_model import scenario as scen


def step(index, duration, last=False, branch=False, target=0, markers=0):
    entry = {"index": index, "duration": duration, "markers": markers, "last": last}
    if branch:
        entry.update(branch=True, target=target)
    return entry


def symbol(at, bit):
    return {"at": at, "bit": bit, "width": 12 if bit else 4}


def played(program, symbols=()):
    steps, feedback = scen.resolve(program, symbols)
    return [(s.start, s.duration, s.index) for s in steps], feedback


# THREE STEPS, BRANCH ON THE MIDDLE ONE
# Step 1 starts at 40 and lasts 64 samples, so its window takes edges 40 to 77.
BRANCHING = [step(1, 40), step(2, 64, branch=True, target=3), step(3, 50, last=True), step(4, 70, last=True)]


def test_program_without_branches_plays_in_order():
    program = [step(7, 40), step(8, 10), step(9, 33, last=True), step(10, 99)]
    steps, feedback = played(program)
    assert steps == [(0, 40, 7), (40, 32, 8), (72, 33, 9)]
    assert feedback.path == [0, 1, 2] and feedback.decisions == []
    assert scen.resolve(program[:2])[1].path == [0, 1]


def test_bit_one_takes_the_target_and_bit_zero_the_next_step():
    steps, feedback = played(BRANCHING, [symbol(50, 1)])
    assert steps == [(0, 40, 1), (40, 64, 2), (104, 70, 4)]
    assert feedback.path == [0, 1, 3]
    steps, feedback = played(BRANCHING, [symbol(50, 0)])
    assert steps == [(0, 40, 1), (40, 64, 2), (104, 50, 3)]
    assert (feedback.branches, feedback.timeouts, feedback.status()) == (1, 0, 0)


@pytest.mark.parametrize("at, decides", [(39, False), (40, True), (77, True), (78, False)])
def test_window_ends(at, decides):
    steps, feedback = played(BRANCHING, [symbol(at, 1)])
    assert feedback.path == ([0, 1, 3] if decides else [0, 1, 2])
    assert (feedback.branches, feedback.timeouts, feedback.missed) == ((1, 0, 0) if decides else (0, 1, 1))
    assert feedback.status() == (1 if decides else 2)


def test_first_symbol_in_the_window_decides():
    _, feedback = played(BRANCHING, [symbol(60, 1), symbol(44, 0)])
    assert feedback.path == [0, 1, 2]
    assert (feedback.branches, feedback.missed) == (1, 1)


def test_symbol_outside_every_window_is_missed():
    _, feedback = played(BRANCHING, [symbol(20, 0), symbol(45, 1)])
    assert feedback.path == [0, 1, 3] and feedback.missed == 1


def test_last_step_ends_on_bit_zero_and_branches_on_bit_one():
    program = [step(1, 64, branch=True, target=0, last=True)]
    assert played(program, [symbol(32, 0)])[1].path == [0]
    assert played(program, [symbol(32, 1)])[1].path == [0, 0]


def test_loop_repeats_until_bit_zero():
    program = [step(1, 40), step(2, 48, branch=True, target=1), step(3, 32, last=True)]
    # step 1 plays at 40, 88, 136 and 184: windows 40-61, 88-109, 136-157, 184-205
    symbols = [symbol(41, 1), symbol(95, 1), symbol(157, 1), symbol(190, 0)]
    steps, feedback = played(program, symbols)
    assert feedback.path == [0, 1, 1, 1, 1, 2]
    assert [s[0] for s in steps] == [0, 40, 88, 136, 184, 232]
    assert (feedback.branches, feedback.timeouts, feedback.status()) == (4, 0, 0)


def test_loop_without_symbols_leaves_on_timeout():
    program = [step(1, 48, branch=True, target=0), step(3, 32, last=True)]
    _, feedback = played(program, [symbol(5, 1)])
    assert feedback.path == [0, 0, 1]
    assert [d[2] for d in feedback.decisions] == [1, 0] and feedback.status() == 2


def test_step_1023_ends_the_shot_unless_bit_one():
    # entries past the program memory must never be reached
    program = [step(0, 32)] * 1023 + [step(5, 40, branch=True, target=1022)] + [step(6, 32)] * 4
    end = 1023 * 32
    assert played(program)[1].path[-1] == 1023
    assert len(played(program, [symbol(end + 5, 0)])[1].path) == 1024
    assert played(program, [symbol(end + 5, 1)])[1].path[-3:] == [1023, 1022, 1023]


def test_played_steps_are_capped(monkeypatch):
    monkeypatch.setattr(scen, "PLAYED_STEPS_CAP", 6)
    program = [step(1, 48, branch=True, target=0, last=True)]
    with pytest.raises(ValueError, match="loop"):
        scen.resolve(program, [symbol(48 * n + 2, 1) for n in range(10)])
    assert len(scen.resolve(program, [symbol(48 * n + 2, 1) for n in range(5)])[1].path) == 6


def test_earliest_window_close():
    assert played([step(1, 59, branch=True, target=1), step(2, 32, last=True)], [symbol(32, 1)])[1].path == [0, 1]
    _, feedback = played([step(1, 58, branch=True, target=0), step(2, 32, last=True)], [symbol(32, 1)])
    assert feedback.path == [0, 1] and feedback.timeouts == 1 and feedback.missed == 1


@pytest.mark.parametrize("width, opened, bit, malformed", [
    (1, False, 0, False), (2, False, 0, False), (3, True, 0, False), (6, True, 0, False),
    (7, True, 0, True), (8, True, 0, True), (9, True, 1, True), (10, True, 1, True),
    (11, True, 1, False), (14, True, 1, False), (15, True, 1, True), (30, True, 1, True)])
def test_symbol_table(width, opened, bit, malformed):
    item = scen.Symbol(100, width)
    assert (item.opened(), item.malformed()) == (opened, malformed)
    if opened:
        assert item.bit() == bit


def test_counters():
    symbols = [{"at": 40, "width": 2}, {"at": 50, "width": 9}, {"at": 70, "width": 12}, {"at": 200, "width": 4}]
    _, feedback = played(BRANCHING, symbols)
    assert feedback.path == [0, 1, 3]
    assert (feedback.rejected, feedback.malformed, feedback.missed, feedback.branches) == (1, 1, 2, 1)
    # after the last sample and the decoder's W + 3 cycles, an edge is in the guard
    _, feedback = played(BRANCHING, [symbol(50, 1), {"at": 177, "width": 1}])
    assert (feedback.rejected, feedback.missed) == (0, 1)
    _, feedback = played(BRANCHING, [symbol(50, 1), {"at": 176, "width": 1}])
    assert (feedback.rejected, feedback.missed) == (1, 0)


def test_bad_symbols_are_refused():
    with pytest.raises(ValueError, match="bit"):
        scen.resolve(BRANCHING, [{"at": 50, "width": 4, "bit": 1}])
    with pytest.raises(ValueError, match="falls into"):
        scen.resolve(BRANCHING, [symbol(50, 0), symbol(62, 0)])
    with pytest.raises(ValueError, match="target"):
        scen.resolve([step(1, 40, branch=True, target=1024)])
    with pytest.raises(ValueError, match="holds"):
        scen.resolve([step(1, 40, branch=True, target=5), step(1, 40)], [symbol(5, 1)])


# RENDERING
def flat(source, steps):
    """The same scenario with the played path written out as a program without branches."""
    program = [step(s.index, s.duration, markers=s.markers) for s in steps]
    program[-1]["last"] = True
    return dict(source, program=program, symbols=[])


def lanes_source(variant):
    rng = np.random.default_rng(3)
    table = {str(i): [int(rng.integers(0, 2 ** 32)), int(rng.integers(0, 2 ** 16)), 12000, i] for i in range(1, 5)}
    if variant == "A":
        envelope = {str(i): [int(v) for v in rng.integers(-20000, 20000, 32)] for i in range(1, 5)}
        return {"variant": "A", "lanes": [{"table": table, "envelope": envelope, "delay": 3 * lane}
                                          for lane in range(8)]}
    envelope = {str(i): [[int(a), int(b)] for a, b in rng.integers(-20000, 20000, (32, 2))] for i in range(1, 5)}
    return {"variant": "B", "pairs": [{"table": table, "envelope": envelope, "delay": [pair, -pair]}
                                      for pair in range(4)]}


@pytest.mark.parametrize("variant", ["A", "B"])
def test_lanes_render_the_played_path(variant):
    program = [dict(step(1, 40), markers=3), step(2, 64, branch=True, target=3, markers=5),
               step(3, 50, last=True), dict(step(4, 70, last=True), markers=9)]
    source = dict(lanes_source(variant), program=program, symbols=[symbol(50, 1)])
    branching = scen.load(source)
    assert [s.index for s in branching.steps] == [1, 2, 4]
    plain = scen.load(flat(source, branching.steps))
    if variant == "A":
        for lane in range(8):
            assert np.array_equal(lane_a.render_shot(branching, lane, 0), lane_a.render_shot(plain, lane, 0))
    else:
        for pair in range(4):
            for got, want in zip(pair_b.render_shot_b(branching, pair, 0), pair_b.render_shot_b(plain, pair, 0)):
                assert np.array_equal(got, want)
    assert np.array_equal(lane_a.markers_shot(branching, 0), lane_a.markers_shot(plain, 0))


def test_each_shot_resolves_its_own_symbols():
    source = dict(lanes_source("A"), program=BRANCHING, symbols=[symbol(50, 1)],
                  shots=[{"late_half": 0}, {"late_half": 1, "symbols": [symbol(50, 0)]}])
    loaded = scen.load(source)
    assert [s.index for s in loaded.steps] == [1, 2, 4]
    assert [s.index for s in loaded.for_shot(1).steps] == [1, 2, 3]
    assert loaded.for_shot(1).shots[0].late_half == 1
