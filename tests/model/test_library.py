import numpy as np
import pytest

from model.calo import frontend, library, weights


@pytest.fixture(scope="module")
def lib():
    return library.Library()


@pytest.fixture(scope="module")
def blocks(lib):
    return [lib.block(b) for b in range(library.BINS)]


def test_layout_constants():
    assert library.ENTRIES == 1296
    assert library.LIMIT_BASE == 12960
    assert library.CHECKSUM_ADDRESS == 13248
    assert library.BLOCK_WORDS == 13250
    assert library.entry_index(23, 2, 2, 5) == 1295
    assert library.entry_index(1, 0, 0, 0) == 54
    assert library.address(3) == 0x930000
    assert library.address(2, base=0xA00000) == 0xA20000
    assert library.BLOCK_WORDS <= library.POSITION_STRIDE


def test_word_split_and_sign_extension():
    assert library.split(0x1FFFF) == (0xFFFF, 0x0001)
    assert library.split(-1) == (0xFFFF, 0xFFFF)
    assert library.split(-(1 << 17)) == (0x0000, 0xFFFE)
    assert library.split(0x12345) == (0x2345, 0x0001)
    for value in (-(1 << 17), -70000, -1, 0, 1, 65536, (1 << 17) - 1):
        assert library.join(*library.split(value)) == value
    with pytest.raises(ValueError):
        library.split(1 << 17)
    with pytest.raises(ValueError):
        library.split(-(1 << 17) - 1)
    assert library.split_unsigned(300509) == (300509 & 0xFFFF, 300509 >> 16)


def test_every_word_is_16_bits_and_the_checksum_holds(blocks):
    for words in blocks:
        assert words.shape == (library.BLOCK_WORDS,)
        assert words.min() >= 0 and words.max() <= 0xFFFF
        total = int(words[:13248].sum()) % (1 << 32)
        assert words[13248] == total & 0xFFFF and words[13249] == total >> 16
        assert library.decode(words)["checksum_good"]


def test_one_flipped_bit_breaks_the_checksum(blocks):
    for place in (0, 5001, 12960, 13247):
        words = blocks[2].copy()
        words[place] ^= 0x0100
        assert not library.decode(words)["checksum_good"]
    words = blocks[2].copy()
    words[13248] ^= 1
    assert not library.decode(words)["checksum_good"]


def test_fields_round_trip_to_the_model_banks(lib, blocks):
    for b, words in enumerate(blocks):
        fields = library.decode(words)
        for peak_gain in range(3):
            for own_gain in range(3):
                if own_gain > peak_gain:
                    for name in library.FIELDS:
                        assert (fields[name][:, peak_gain, own_gain] == 0).all()
                    continue
                assert (fields["a"][:, peak_gain, own_gain] == lib.a[b][:, peak_gain, own_gain]).all()
                assert (fields["p"][:, peak_gain, own_gain] == lib.p[b][:, peak_gain, own_gain]).all()
                assert (fields["b"][:, peak_gain, own_gain] == lib.b[b][:, peak_gain, own_gain]).all()
                assert (fields["g"][:, peak_gain, own_gain] == lib.g[:, own_gain]).all()
                assert (fields["h"][:, peak_gain, own_gain] == lib.h[:, own_gain]).all()
        assert (fields["alpha"] == lib.alpha[b]).all()
        assert (fields["beta"] == lib.beta).all()


def test_every_addressable_entry_carries_weights(blocks):
    # a high-gain sample under a low-gain peak is addressable, a low-gain sample under a high-gain peak is not
    fields = library.decode(blocks[0])
    for peak_gain in range(3):
        for own_gain in range(peak_gain + 1):
            assert (fields["a"][:, peak_gain, own_gain] != 0).all()
            assert (fields["g"][:, peak_gain, own_gain] != 0).sum() > 0


def test_entry_order_is_channel_peak_own_sample(lib, blocks):
    words = blocks[1]
    channel, peak_gain, own_gain, sample = 17, 1, 2, 4
    start = 10 * (((channel * 3 + peak_gain) * 3 + own_gain) * 6 + sample)
    assert library.join(words[start], words[start + 1]) == lib.a[1][channel, peak_gain, own_gain, sample]
    assert library.join(words[start + 2], words[start + 3]) == lib.p[1][channel, peak_gain, own_gain, sample]
    place = 12960 + 4 * (3 * channel + peak_gain)
    assert words[place] | (words[place + 1] << 16) == lib.alpha[1, channel, peak_gain]


def test_shared_shifts_keep_every_bin_in_18_bits(lib):
    assert lib.shift_a.tolist() == [16, 13, 10]
    for b in range(library.BINS):
        assert np.abs(lib.a[b]).max() <= weights.COEF_MAX
        assert np.abs(lib.p[b]).max() <= weights.COEF_MAX
        # the quantized weights follow the double ones to half a step
        scaled = lib.a_double[b] * (2.0 ** lib.shift_a)[None, :, None, None]
        assert np.abs(scaled - lib.a[b]).max() <= 0.5


def test_bins_differ(blocks):
    for b in range(1, library.BINS):
        assert (blocks[b][:12960] != blocks[0][:12960]).sum() > 1000


def test_memh_image_reads_back(tmp_path, lib, blocks):
    path = tmp_path / "library.memh"
    library.write_memh(str(path), lib, bins=[0, 3])
    memory = {}
    place = None
    for line in path.read_text().splitlines():
        if line.startswith("//"):
            continue
        if line.startswith("@"):
            place = int(line[1:], 16)
            continue
        memory[place] = int(line, 16)
        place += 1
    assert len(memory) == 2 * library.BLOCK_WORDS
    assert [memory[k] for k in range(library.BLOCK_WORDS)] == blocks[0].tolist()
    assert [memory[0x30000 + k] for k in range(library.BLOCK_WORDS)] == blocks[3].tolist()


def test_only_position_zero_exists(lib):
    with pytest.raises(ValueError):
        lib.block(0, position=1)


def test_library_uses_the_calibration(lib):
    other = library.Library(frontend.Calibration(seed=5))
    assert not np.array_equal(other.a[0], lib.a[0])
