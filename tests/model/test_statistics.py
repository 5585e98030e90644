import numpy as np

from model.calo import stats


def test_reduced_statistics_pass():
    report = stats.judge(count=3000, clipped_count=300, seed=7)
    assert report["resolution"] and report["clipped"]
    for row in report["resolution"]:
        assert row["windows"] > 200
        assert row["ratio"] < stats.RESOLUTION_LIMIT, row
    for row in report["clipped"]:
        assert row["rms"] < stats.CLIPPED_LIMIT, row
    totals = [row for row in report["clipped"] if row["rise"] == "all"]
    assert sorted({row["clean"] for row in totals}) == [3, 4, 5]
    assert all(row["not_fitted"] == 0 and row["pulses"] > 250 for row in totals)
    # pulses just above the clip point keep three rising samples before the clip
    assert sum(row["pulses"] for row in report["clipped"] if row["rise"] == 3 and row["clean"] == 3) > 200
    assert report["pass"]


def test_statistic_separates_the_bins():
    thresholds, expected = stats.weights.bin_thresholds()
    assert (np.diff(expected) > 0).all()
    assert ((thresholds > expected[:-1]) & (thresholds < expected[1:])).all()
    rho = stats.weights.autocorrelation_shape()
    variance = 123.0
    assert abs(stats.weights.pileup_statistic(variance * rho + np.array([50.0, 0, 0, 0, 0, 0])) - variance) < 1e-9
