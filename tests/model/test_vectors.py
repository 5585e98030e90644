import glob
import os

import numpy as np
import pytest

from model.calo import cases, datapath, regmap, vectors

CASES = os.path.join(os.path.dirname(__file__), "..", "cases")


def small_case():
    return {
        "crossings": 80, "orbit": 40, "seed": 5, "bcid_offset": 1, "tower_shift": 6, "pileup_bin": 2,
        "banks": [{"bin": 0}, {"bin": 2}], "bank_request": 0, "trains": [[2, 12]], "l1a_rate": 0.1,
        "pulses": [{"kind": "random", "rate": 0.2, "energy": [100, 100000]}],
        "errors": [[7, 11, 0x3ff]], "events": [{"crossing": 36, "register": "BANK_REQUEST", "data": 1}],
        "codes": None,
    }


def test_round_trip(tmp_path):
    built = vectors.build(small_case())
    vectors.write(built, str(tmp_path))
    read = vectors.read(str(tmp_path))
    assert read["meta"] == {"crossings": 80, "orbit": 40, "seed": 5}
    assert read["writes"] == [tuple(w) for w in built["writes"]]
    assert read["events"] == [(36, regmap.BANK_REQUEST, 1)]
    assert np.array_equal(read["words"], built["words"])
    assert np.array_equal(read["bcr"], built["bcr"]) and np.array_equal(read["l1a"], built["l1a"])
    assert vectors.check(str(tmp_path)) == 0


def test_check_finds_a_changed_tower(tmp_path):
    vectors.write(vectors.build(small_case()), str(tmp_path))
    path = tmp_path / "towers.txt"
    lines = path.read_text().splitlines()
    fields = lines[20].split()
    fields[3] = f"{int(fields[3], 16) ^ 1:03x}"
    lines[20] = " ".join(fields)
    path.write_text("\n".join(lines) + "\n")
    assert vectors.check(str(tmp_path)) == 1


def test_reader_rejects_a_short_line(tmp_path):
    vectors.write(vectors.build(small_case()), str(tmp_path))
    path = tmp_path / "input.txt"
    lines = path.read_text().splitlines()
    lines[3] = lines[3].rsplit(" ", 1)[0]
    path.write_text("\n".join(lines) + "\n")
    with pytest.raises(ValueError):
        vectors.read(str(tmp_path))


def test_register_list_is_complete():
    built = vectors.build(small_case())
    addresses = [a for a, _ in built["writes"]]
    for needed in (regmap.ORBIT_LENGTH, regmap.BCID_OFFSET, regmap.TRIGGER_PHASE, regmap.TOWER_SHIFT, regmap.BANK_REQUEST):
        assert addresses.count(needed) == 1
    assert sum(regmap.PEDESTAL <= a < regmap.PEDESTAL + 96 for a in addresses) == 72
    assert sum(regmap.PATTERN <= a < regmap.PATTERN + 4096 for a in addresses) == 40
    assert sum(regmap.FIT_KAPPA <= a < regmap.FIT_KAPPA + 96 for a in addresses) == 72
    assert addresses.count(regmap.FIT_CTRL) == 1 and dict(built["writes"])[regmap.FIT_CTRL] == 1
    coef = [a for a in addresses if a >= regmap.COEF]
    assert len(coef) == len(set(coef)) == 2 * 27 * 48
    # every coefficient write is preceded by its two staging writes
    for index, address in enumerate(addresses):
        if address >= regmap.COEF:
            assert addresses[index - 2:index] == [regmap.COEF_STAGE_A, regmap.COEF_STAGE_P]
    assert dict(built["writes"])[regmap.TRIGGER_PHASE] == 1


def test_written_registers_reproduce_the_coefficients():
    case = small_case()
    built = vectors.build(case)
    regs = datapath.RegisterFile()
    for address, data in built["writes"]:
        regs.write(address, data)
    a = built["coefficients"]["a"]
    for bank in range(2):
        for channel in (0, 13, 23):
            for peak_gain in range(3):
                for own_gain in range(3):
                    entry = regmap.coef_entry(bank, channel % 3, peak_gain, own_gain)
                    assert regs.coef_a[channel // 3, :, entry].tolist() == a[bank][channel, peak_gain, own_gain].tolist()


def test_bank_request_near_a_swap_point_is_refused():
    case = small_case()
    # with the train at 2..11 and an offset of 1, window 15 is a swap point
    case["events"] = [{"crossing": 20, "register": "BANK_REQUEST", "data": 1}]
    with pytest.raises(cases.CaseError):
        vectors.build(case)


def test_every_case_file_builds_and_checks(tmp_path):
    names = sorted(glob.glob(os.path.join(CASES, "*.yaml")))
    assert len(names) >= 6
    for name in names:
        folder = tmp_path / os.path.basename(name)[:-5]
        vectors.write(vectors.build(cases.load(name)), str(folder))
        assert vectors.check(str(folder)) == 0, name


def test_check_finds_a_changed_fit_register(tmp_path):
    vectors.write(vectors.build(small_case()), str(tmp_path))
    path = tmp_path / "fit.txt"
    lines = path.read_text().splitlines()
    assert lines[0].split() == [f"{regmap.FIT_CTRL:05x}", "00000001"]
    address, data = lines[1].split()
    lines[1] = f"{address} {int(data, 16) + 1:08x}"
    path.write_text("\n".join(lines) + "\n")
    assert vectors.check(str(tmp_path)) == 1


def test_fit_reset_is_kept_in_the_folder(tmp_path):
    vectors.write(vectors.build(small_case(), fit_resets=[(20, 21)]), str(tmp_path))
    assert "fit_reset=14,15" in (tmp_path / "meta.txt").read_text().split()
    assert vectors.read(str(tmp_path))["fit_resets"] == [(20, 21)]
    assert vectors.check(str(tmp_path)) == 0
