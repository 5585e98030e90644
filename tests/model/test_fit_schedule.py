import os

import numpy as np
import pytest

from model.calo import cases, datapath, fit, fit_rom, fit_schedule, frontend, pulse, regmap, vectors

CASES = os.path.join(os.path.dirname(__file__), "..", "cases")
CHANNEL = 4


@pytest.fixture(scope="module")
def setup():
    calibration = frontend.Calibration()
    return calibration, fit.Tables(calibration)


@pytest.fixture(scope="module")
def built():
    cache = {}

    def get(name):
        if name not in cache:
            cache[name] = vectors.build(cases.load(os.path.join(CASES, name + ".yaml")))
        return cache[name]
    return get


def leading_edge(calibration, multiple=1.1, clean=5):
    """the clean samples of a noiseless low-gain pulse that clips on its peak"""
    energy = multiple * calibration.clip_energy(CHANNEL)
    signal = energy * pulse.shape((np.arange(-clean, 0)) * pulse.CROSSING_NS)
    analog = signal * calibration.gain[CHANNEL, frontend.HIGH]
    gain = np.where(analog <= 2900, 0, np.where(analog * 0.1 <= 2900, 1, 2))
    code = np.rint(calibration.pedestal[CHANNEL, gain] + signal * calibration.gain[CHANNEL, gain]).astype(np.int64)
    return code - calibration.pedestal[CHANNEL, gain], gain


def arrivals(calibration, crossing, count, clean=5):
    y, own = leading_edge(calibration, clean=clean)
    return [fit_schedule.Request(channel, crossing, clean, y, own) for channel in range(count)]


def slots(scheduler, crossing):
    return [(o["offset"], o["pipeline"]) if "offset" in o else o["kind"]
            for o in scheduler.outcomes if o["crossing"] == crossing]


def test_slots_are_taken_in_order(setup):
    calibration, tables = setup
    scheduler = fit_schedule.Scheduler(tables)
    kappa = tables.kappa
    scheduler.capture(15, arrivals(calibration, 10, 7), 1, kappa)
    assert slots(scheduler, 10) == fit_schedule.SLOTS + ["deferred"]
    assert [o["launch"] for o in scheduler.outcomes[:6]] == [30, 30, 31, 31, 32, 32]
    # launches at 2x + 2 of the previous capture block offset 0
    scheduler.capture(16, arrivals(calibration, 11, 1), 1, kappa)
    assert slots(scheduler, 11) == [(1, 0)]
    assert scheduler.outcomes[-1]["write"] == 2 * 16 + 20


def test_launches_seven_and_fourteen_cycles_apart_collide(setup):
    calibration, tables = setup
    scheduler = fit_schedule.Scheduler(tables)
    kappa = tables.kappa
    scheduler.capture(10, arrivals(calibration, 5, 1), 1, kappa)
    assert scheduler.launches[0] == {20}
    # cycle 27 = 20 + 7 in pipeline 0 is refused, the rest are free
    scheduler.capture(13, arrivals(calibration, 8, 6), 1, kappa)
    assert slots(scheduler, 8) == [(0, 0), (0, 1), (1, 1), (2, 0), (2, 1), "deferred"]
    # cycle 34 is 20 + 14 in pipeline 0 and 27 + 7 in pipeline 1, cycle 35 is 28 + 7 in both
    scheduler.capture(17, arrivals(calibration, 12, 2), 1, kappa)
    assert slots(scheduler, 12) == [(2, 0), (2, 1)]
    assert len(scheduler.queue) == 1
    scheduler.capture(18, [], 1, kappa)
    late = scheduler.outcomes[6]["late"]
    assert scheduler.queue == [] and (late["offset"], late["pipeline"]) == (1, 0)


def test_write_waits_for_fit_phase_one():
    assert [fit_schedule.write_cycle(2 * 40 + offset) - 2 * 40 for offset in range(3)] == [18, 20, 20]


def test_queue_holds_eight_and_drops_the_rest(setup):
    calibration, tables = setup
    scheduler = fit_schedule.Scheduler(tables)
    kappa = tables.kappa
    scheduler.capture(10, arrivals(calibration, 5, 15), 1, kappa)
    assert scheduler.counters == {"launched": 6, "deferred": 8, "dropped": 1, "unfitted": 0}
    assert [o["kind"] for o in scheduler.outcomes[6:]] == ["deferred"] * 8 + ["dropped"]
    # six slots are free at the next capture except offset 0, taken by offset 2 above
    scheduler.capture(11, [], 1, kappa)
    assert len(scheduler.queue) == 4
    scheduler.capture(12, [], 1, kappa)
    assert scheduler.queue == []
    scheduler.finish()
    assert len(scheduler.late) == fit_schedule.LATE_ENTRIES
    assert [o["late"]["capture"] for o in scheduler.outcomes[6:14]] == [11] * 4 + [12] * 4


def test_late_table_replaces_its_oldest_entry(setup):
    calibration, tables = setup
    scheduler = fit_schedule.Scheduler(tables)
    kappa = tables.kappa
    for capture in (10, 40):
        scheduler.capture(capture, arrivals(calibration, capture - 5, 11), 1, kappa)
        scheduler.capture(capture + 1, [], 1, kappa)
        scheduler.capture(capture + 2, [], 1, kappa)
    scheduler.finish()
    assert scheduler.counters["deferred"] == 10
    table, following = scheduler.late_table()
    assert [(entry["crossing"], entry["channel"]) for entry in table] == \
        [(35, 9), (35, 10), (5, 8), (5, 9), (5, 10), (35, 6), (35, 7), (35, 8)]
    assert following == 2


def test_disabled_or_short_history_is_not_fitted(setup):
    calibration, tables = setup
    scheduler = fit_schedule.Scheduler(tables)
    kappa = tables.kappa
    scheduler.capture(10, arrivals(calibration, 5, 2), 0, kappa)
    scheduler.capture(11, arrivals(calibration, 6, 1, clean=2), 1, kappa)
    assert scheduler.counters == {"launched": 0, "deferred": 0, "dropped": 0, "unfitted": 3}
    assert scheduler.window_terms(8, 0) == (fit_schedule.NOT_FITTED, True)
    assert scheduler.window_terms(9, 0) == (fit_schedule.NOT_FITTED, True)
    assert scheduler.window_terms(8, 2) == (0, False)


def test_zero_kappa_ends_the_fit_early(setup):
    calibration, tables = setup
    scheduler = fit_schedule.Scheduler(tables)
    scheduler.capture(10, arrivals(calibration, 5, 1), 1, np.zeros_like(tables.kappa))
    assert scheduler.counters == {"launched": 1, "deferred": 0, "dropped": 0, "unfitted": 1}
    assert scheduler.window_terms(8, 0) == (fit_schedule.NOT_FITTED, True)


def test_requests_count_clean_samples_back_from_the_clip():
    y = np.arange(24 * 6).reshape(24, 6)
    own = np.zeros((24, 6), dtype=np.int64)
    clipped = np.zeros((24, 6), dtype=bool)
    error = np.zeros((24, 6), dtype=bool)
    clipped[[1, 2, 3, 4], 5] = True
    clipped[2, 4] = True
    error[3, 1] = True
    clipped[4, 2] = True
    clipped[7, 4] = True
    found = fit_schedule.requests(y, own, clipped, error, 30)
    assert [(r.channel, r.clean) for r in found] == [(1, 5), (3, 3), (4, 2)]
    assert found[1].y.tolist() == y[3, 2:5].tolist()


def test_overlap_case_meets_the_stated_outcomes(built):
    scheduler = built("dr18_fit_overlap")["result"]["fit"]
    outcomes = {(o["crossing"], o["channel"]): o for o in scheduler.outcomes}
    first = [outcomes[(40, channel)] for channel in range(6)]
    assert [(o["offset"], o["pipeline"]) for o in first] == fit_schedule.SLOTS
    assert all(o["kind"] == "fitted" and o["clean"] == 3 for o in first)

    # channel 6 takes offset 1 of pipeline 0 and writes at cycle 20, the last one in time
    late = outcomes[(41, 6)]
    assert (late["offset"], late["pipeline"], late["clean"], late["kind"]) == (1, 0, 3, "fitted")
    assert late["write"] - 2 * late["capture"] == 20

    second = [outcomes[(77, channel)]["kind"] for channel in range(18, 24)]
    assert second == ["fitted"] * 4 + ["deferred"] * 2
    assert all(outcomes[(76, channel)]["kind"] == "fitted" for channel in range(12, 18))

    third = [outcomes[(141, channel)]["kind"] for channel in range(12, 24)]
    assert third == ["fitted"] * 4 + ["deferred"] * 2 + ["dropped"] * 6
    # channel 11 is still queued from crossing 200 when it clips again, channel 16 is not
    fourth = {channel: outcomes[(207, channel)] for channel in (11, 16)}
    assert outcomes[(200, 11)]["kind"] == "deferred" and fourth[11]["kind"] == "dropped" and fourth[11]["blocked"]
    assert fourth[16]["kind"] == "deferred"

    assert scheduler.counters == {"launched": 37, "deferred": 17, "dropped": 7, "unfitted": 0}
    assert len(scheduler.late) == 17 and scheduler.late_table()[1] == 1


@pytest.mark.parametrize("name", ["dr2_clip_tower", "dr18_fit_overlap", "clipped"])
def test_every_fit_in_time_writes_by_its_deadline(built, name):
    scheduler = built(name)["result"]["fit"]
    launched = [o for o in scheduler.outcomes if "offset" in o]
    assert launched
    for o in launched:
        # window c + 2 merges at the start of core crossing c + 16, fit phase 1 of c + 15 is the last write
        assert o["write"] <= 2 * (o["crossing"] + 15), o
        assert o["write"] % 2 == 0


def test_tower_rules_of_the_clip_case(built):
    case = built("dr2_clip_tower")
    result = case["result"]
    scheduler = result["fit"]
    shift = case["case"]["tower_shift"]
    outcomes = {(o["crossing"], o["channel"]): o for o in scheduler.outcomes}
    window = 233
    assert all(outcomes[(230, channel)]["window"] == window for channel in (0, 2, 4))
    own = [0 if result["clipped"][window, c] else int(result["A"][window, c]) for c in range(6)]
    fitted = sum(min(outcomes[(230, c)]["energy"], fit_schedule.NOT_FITTED) for c in (0, 2, 4))
    total = sum(own) + fitted
    expected = min(max((total + (1 << (shift - 1))) >> shift, 0), 4095)
    assert 3000 < expected < 4095
    assert result["towers"][window, 0] == expected
    # towers 2 and 3 hold only deferred requests and are forced
    assert result["towers"][window, 2] == 4095 and result["towers"][window, 3] == 4095
    assert ((result["frame"][window] >> 1) & 0xF) == 0xF

    # the other windows of a run carry nothing of their own
    for other in range(230, 236):
        if other == window:
            continue
        assert not result["fit_amplitude"][other, 0] and result["clipped"][other, 0]

    # two clean samples: not fitted, forced in window c + 3
    assert outcomes[(116, 1)]["kind"] == "not fitted"
    assert result["towers"][119, 0] == 4095 and result["forced"][119, 1]


def test_disabled_fit_forces_every_request(built):
    case = dict(cases.load(os.path.join(CASES, "dr18_fit_overlap.yaml")), fit_enable=0)
    result = vectors.build(case)["result"]
    scheduler = result["fit"]
    assert scheduler.counters == {"launched": 0, "deferred": 0, "dropped": 0, "unfitted": 61}
    assert result["fit_reads"][regmap.FIT_CTRL] == 0
    for o in scheduler.outcomes:
        assert result["towers"][o["crossing"] + 3, o["channel"] // 6] == 4095


def test_register_file_takes_the_fit_registers():
    regs = datapath.RegisterFile()
    assert regs.fit_enable == 1 and not regs.kappa.any()
    regs.write(regmap.FIT_CTRL, 0xFFFFFFFE)
    regs.write(regmap.fit_kappa(23, 2), 0xFFFFFFFF)
    regs.write(regmap.fit_kappa(0, 1), 1234)
    assert regs.fit_enable == 0
    assert regs.kappa[23, 2] == 0x1FFFF and regs.kappa[0, 1] == 1234


def test_fit_read_back(built):
    reads = built("dr18_fit_overlap")["result"]["fit_reads"]
    scheduler = built("dr18_fit_overlap")["result"]["fit"]
    assert reads[regmap.FIT_LAUNCHED] == 37 and reads[regmap.FIT_DROPPED] == 7
    newest = [o for o in scheduler.outcomes if o["channel"] == 6 and o["kind"] == "fitted"][-1]
    assert reads[regmap.FIT_LAST_ENERGY + 6] == newest["energy"]
    assert reads[regmap.FIT_LAST_TIME + 6] == (newest["crossing"] << 16) | newest["time"]
    assert reads[regmap.FIT_LAST_ENERGY + 23] == 0


def test_table_files_match_the_model(tmp_path, setup):
    _, tables = setup
    fit_rom.write(str(tmp_path))
    lines = {name: (tmp_path / name).read_text().splitlines() for name in fit_rom.FILES}
    for name, count, digits in (("fit_start.mem", 2048, 2), ("fit_reciprocal.mem", 256, 5), ("fit_weights.mem", 768, 48)):
        assert lines[name][0].startswith("// generated by make fit-tables")
        body = lines[name][1:]
        assert len(body) == count and all(len(line) == digits for line in body)
    assert int(lines["fit_reciprocal.mem"][1 + 37], 16) == tables.reciprocal[37]
    assert int(lines["fit_start.mem"][1 + 1234], 16) == tables.start[1234]
    for clean, row in ((3, 0), (4, 100), (5, 165), (5, 255)):
        word = int(lines["fit_weights.mem"][1 + (clean - 3) * 256 + row], 16)
        field = lambda low, bits: (word >> low) & ((1 << bits) - 1)
        assert field(188, 1) == int(tables.valid[clean][row])
        assert word >> 189 == 0
        if not tables.valid[clean][row]:
            assert word == 0
            continue
        assert field(180, 4) == tables.exponents[clean][row, 0]
        assert field(184, 4) == tables.exponents[clean][row, 1]
        for i in range(5):
            a = field(18 * i, 18)
            b = field(90 + 18 * i, 18)
            a -= (a >> 17) << 18
            b -= (b >> 17) << 18
            expected = (tables.weights[clean][row, 0, i], tables.weights[clean][row, 1, i]) if i < clean else (0, 0)
            assert (a, b) == expected


def test_fit_reset_abandons_the_fits_in_flight():
    case = cases.load(os.path.join(CASES, "dr18_fit_overlap.yaml"))
    plain = vectors.build(case)["result"]
    reset = vectors.build(case, fit_resets=[(50, 51)])["result"]
    kinds = {(o["crossing"], o["channel"]): o["kind"] for o in reset["fit"].outcomes}
    assert all(kinds[(40, channel)] == "abandoned" for channel in range(6)) and kinds[(41, 6)] == "abandoned"
    assert kinds[(76, 12)] == "fitted"
    changed = np.flatnonzero((plain["towers"] != reset["towers"]).any(axis=1)).tolist()
    assert changed == [43, 44]
    assert reset["towers"][43, 0] == 0 and reset["towers"][44, 1] == 0
    assert ((reset["frame"][43] >> 1) & 3) == 3
    # a reset in a crossing without fits in flight changes nothing
    quiet = vectors.build(case, fit_resets=[(20, 21)])["result"]
    assert (quiet["towers"] == plain["towers"]).all()


def test_zero_kappa_forces_window_c_plus_3_of_every_request():
    rng = np.random.default_rng(9)
    crossings = 120
    words = (rng.integers(0, 3, (crossings, 24)) << 12) | rng.integers(900, 1300, (crossings, 24))
    clip = rng.random((crossings, 24)) < 0.05
    words[clip] = (2 << 12) | 0xFFF
    regs = datapath.RegisterFile()
    regs.orbit = 40
    regs.tower_shift = 4
    result = datapath.run(words, (np.arange(crossings) % 40 == 0).astype(int), regs)
    clipped = (words == ((2 << 12) | 0xFFF))
    request = clipped & ~np.vstack([clipped[:1], clipped[:-1]])
    forced = np.zeros((crossings, 4), dtype=bool)
    for c, channel in zip(*np.nonzero(request)):
        if c + 3 < crossings:
            forced[c + 3, channel // 6] = True
    assert forced.sum() > 50 and result["fit"].counters["deferred"] > 0
    assert ((result["towers"] == 4095) >= forced).all()
    assert (result["towers"][forced] == 4095).all()
    own = np.where(result["clipped"], 0, result["A"]).reshape(crossings, 4, 6).sum(axis=2)
    expected = np.clip((own + 8) >> 4, 0, 4095)
    assert (result["towers"][~forced] == expected[~forced]).all()


def test_a_queued_channel_drops_its_next_request(setup):
    calibration, tables = setup
    scheduler = fit_schedule.Scheduler(tables)
    kappa = tables.kappa
    # channels 6 and 7 are queued at capture 10, and the next capture has no free slot for them
    scheduler.capture(10, arrivals(calibration, 5, 8), 1, kappa)
    assert [r.channel for r, _ in scheduler.queue] == [6, 7]
    scheduler.capture(11, arrivals(calibration, 6, 8), 1, kappa)
    kinds = [o["kind"] for o in scheduler.outcomes if o["crossing"] == 6]
    assert kinds[:4] == ["fitted"] * 4 and kinds[4:6] == ["deferred"] * 2 and kinds[6:] == ["dropped"] * 2
    assert all(o.get("blocked") for o in scheduler.outcomes[-2:])


def test_an_offset_two_launch_from_the_queue_blocks_the_next_crossing(setup):
    calibration, tables = setup
    scheduler = fit_schedule.Scheduler(tables)
    kappa = tables.kappa
    scheduler.capture(10, arrivals(calibration, 5, 7), 1, kappa)
    # alone, the queued channel 6 takes offset 1 and blocks nothing
    scheduler.capture(11, [], 1, kappa)
    assert scheduler.outcomes[6]["late"]["offset"] == 1 and not scheduler.blocked
    # behind two requests of its capture it takes offset 2
    scheduler.capture(20, arrivals(calibration, 15, 7), 1, kappa)
    scheduler.capture(21, arrivals(calibration, 16, 2), 1, kappa)
    late = scheduler.outcomes[13]["late"]
    assert (late["offset"], late["pipeline"]) == (2, 0) and scheduler.blocked == {6: 22}
    scheduler.capture(22, [fit_schedule.Request(6, 17, 5, *leading_edge(calibration))], 1, kappa)
    assert scheduler.outcomes[-1]["kind"] == "dropped" and scheduler.outcomes[-1]["blocked"]
