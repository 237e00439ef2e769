import random
from dataclasses import replace

import pytest

from model import dsc, images


PPS = dsc.recommended_pps()


def _slice(seed):
    rng = random.Random(seed)
    return [[(rng.randrange(256), (2 * x + y) % 256, 255 - x) for x in range(120)] for y in range(16)]


def test_pps_fields():
    packed = dsc.pps_pack(PPS)
    assert len(packed) == 128
    assert dsc.pps_unpack(packed) == PPS
    assert packed[0] == 0x12
    assert packed[3] == 0x88
    assert packed[4] == 0x30
    assert packed[5] == 0x80
    assert packed[14:16] == bytes((0, 120))
    assert packed[44] == 896 >> 6
    # range 0: min 0, max 4, offset +2; range 14: min 12, max 13, offset -12
    assert packed[58:60] == bytes((0x01, 0x02))
    assert packed[86:88] == bytes(((12 << 3) | (13 >> 2), ((13 & 3) << 6) | (-12 & 0x3F)))
    assert (PPS.initial_scale_value, PPS.scale_decrement_interval) == (32, 1)
    assert (PPS.nfl_bpg_offset, PPS.slice_bpg_offset, PPS.final_offset) == (1639, 7322, 4336)
    assert (PPS.scale_increment_interval, PPS.initial_dec_delay) == (141, 316)


def test_colour_transform_inverts():
    rng = random.Random(5)
    for _ in range(2000):
        rgb = (rng.randrange(256), rng.randrange(256), rng.randrange(256))
        y, co, cg = dsc.rgb_to_ycocg(*rgb)
        assert 0 <= y < 256 and 0 <= co < 512 and 0 <= cg < 512
        assert dsc.ycocg_to_rgb(y, co, cg) == rgb


def test_line_store_rounding():
    assert dsc.line_store_value(200, 0, PPS) == 200
    assert dsc.line_store_value(301, 1, PPS) == 151
    assert dsc.line_store_value(300, 2, PPS) == 150
    assert dsc.line_store_value(511, 1, PPS) == 255


def test_group_steps_match_slice_decode():
    encoded = dsc.encode_slice(PPS, _slice(3))
    assert len(encoded.words) == 480
    decoder = dsc.SliceDecoder(PPS, encoded.words)
    whole = dsc.decode_slice(PPS, encoded.words)
    consumed = 0
    for number in range(640):
        group = decoder.step()
        assert (group.line, group.index) == divmod(number, 40)
        assert group.rgb == whole.rgb[group.line][3 * group.index:3 * group.index + 3]
        assert sum(group.se_size) >= 3
        assert all(0 <= f < 36 + 48 for f in group.shifter_fullness)
        assert group.bytes_consumed >= consumed
        consumed = group.bytes_consumed
    assert consumed <= 1920
    assert whole.rgb == encoded.reconstructed
    assert decoder.error is None


def test_line_store_values_follow_reconstruction():
    encoded = dsc.encode_slice(PPS, _slice(4))
    decoder = dsc.SliceDecoder(PPS, encoded.words)
    for _ in range(640):
        group = decoder.step()
        x0 = 3 * group.index
        for i in range(3):
            full = [decoder.current[c][x0 + i] for c in range(3)]
            assert group.ycc[i] == tuple(dsc.line_store_value(full[c], c, PPS) for c in range(3))


def test_abandoned_slice_stops_at_readable_words():
    encoded = dsc.encode_slice(PPS, _slice(6))
    whole = dsc.decode_slice(PPS, encoded.words)
    part = dsc.decode_slice(PPS, encoded.words, readable_words=150)
    decoded = len(part.groups)
    assert 0 < decoded < 640
    assert part.groups[-1].bytes_consumed <= 600
    for group, reference in zip(part.groups, whole.groups):
        assert group.rgb == reference.rgb


@pytest.mark.parametrize("name", images.IMAGES)
def test_round_trip_bit_exact(round_trips, name):
    result = round_trips[name]
    assert result["decoded"] == result["reconstructed"]
    assert result["used_bytes"] <= 1920
    assert result["final_fullness"] <= (PPS.initial_xmit_delay * PPS.bits_per_pixel) >> 4
    print("%-11s PSNR %6.2f dB, largest slice %4d bytes" % (name, result["psnr"], result["used_bytes"]))
    assert result["psnr"] > 15


def test_every_mode_is_exercised(round_trips):
    total = {"ich": 0, "left": 0, "mmap": 0, "bp": 0, "mpp_units": 0, "rgb_clamps": 0}
    vectors = {k: 0 for k in range(3, 11)}
    for result in round_trips.values():
        for key in total:
            total[key] += result["stats"][key]
        for k, count in result["stats"]["bp_vector"].items():
            vectors[k] += count
    print("modes", total, "bp vectors", vectors)
    assert all(count > 0 for count in total.values())
    assert all(count > 0 for count in vectors.values())


def test_vector_files(tmp_path):
    from model import vectors
    encoded = dsc.encode_slice(PPS, _slice(8))
    result = vectors.write_slice(str(tmp_path), PPS, encoded.words, "s")
    lines = (tmp_path / "s_groups.hex").read_text().split("\n")
    assert len(lines) == 641 and lines[-1] == ""
    line, index, rgb, ycc = lines[5].split()
    group = result.groups[5]
    assert (int(line, 16), int(index, 16)) == (0, 5)
    assert int(rgb, 16) & 0xFFFFFF == (group.rgb[0][0] << 16) | (group.rgb[0][1] << 8) | group.rgb[0][2]
    assert int(ycc, 16) >> 48 == (group.ycc[2][2] << 16) | (group.ycc[2][1] << 8) | group.ycc[2][0]
    assert len((tmp_path / "s_words.hex").read_text().split()) == 480
    assert bytes.fromhex((tmp_path / "s_pps.hex").read_text().strip())[::-1] == dsc.pps_pack(PPS)


# INDEXED COLOR HISTORY UPDATE

def _bits(text):
    return [int(bit) for bit in text.replace(" ", "")]


def _hand_coded_slice(pps, groups):
    """Multiplexes hand-written substream bits, one (ss0, ss1, ss2) triple a group."""
    blank = [[(0, 0, 0)] * pps.slice_width for _ in range(pps.slice_height)]
    encoder = dsc.SliceEncoder(pps, blank)
    encoder.substreams = [[], [], []]
    for group in groups:
        sizes = []
        for substream, text in enumerate(group):
            encoder.substreams[substream] += _bits(text)
            sizes.append(len(_bits(text)))
        encoder.se_sizes.append(sizes)
    data = encoder.multiplex()
    return dsc.slice_words(data + bytes(pps.chunk_size * pps.slice_height - len(data)))


def test_ich_update_moves_the_first_equal_entry():
    # Line 0 at QP 0, left prediction. C has Y 100, Co 256, Cg 256; B has Co 276.
    c_pixel = (100, 100, 100)
    b_pixel = (110, 100, 90)
    words = _hand_coded_slice(PPS, [
        # P-mode C, B, C: Y residuals -28, 0, 0 and Co 0, 20, -20 in 6 bits, Cg all zero
        ("0000001 100100 000000 000000", "0000001 000000 010100 101100", "1"),
        # ICH escape after a predicted size of 2, then index 2 for every pixel
        ("0000000 00010", "00010", "00010"),
        # ICH again, index 1
        ("1 00001", "00001", "00001"),
    ])
    decoder = dsc.SliceDecoder(PPS, words)
    groups = [decoder.step() for _ in range(3)]
    assert decoder.error is None
    assert [group.mode for group in groups] == ["p", "ich", "ich"]
    assert groups[0].rgb == [c_pixel, b_pixel, c_pixel]
    assert groups[1].ich_index == [2, 2, 2] and groups[1].rgb == [c_pixel] * 3
    # Each C of group 1 takes the C at entry 0, so entry 1 still holds B.
    assert groups[2].ich_index == [1, 1, 1] and groups[2].rgb == [b_pixel] * 3


def test_ich_update_searches_only_the_history_below_the_line_above():
    core = dsc._SliceCore(PPS)
    core.line = 1
    history = [(y, 256, 256) for y in range(25)]
    for pixel in reversed(history):
        core.ich_insert(pixel, False)
    assert core.ich_pixels[:25] == history

    # an ICH pixel equal to entry 6, as when it names an equal entry of the line above
    core.ich_insert(history[6], True)
    assert core.ich_pixels[:25] == [history[6]] + history[:6] + history[7:]

    # a pixel of a P-mode group goes to the front without a search, and entry 24 drops out
    core.ich_insert(history[3], False)
    assert core.ich_pixels[:25] == [history[3], history[6]] + history[:6] + history[7:24]


def test_encoder_may_name_the_last_equal_entry():
    frame = images.make("text", 1)
    pixels = [frame[y][:120] for y in range(16)]
    first = dsc.encode_slice(PPS, pixels)
    last = dsc.encode_slice(PPS, pixels, ich_entry="last")
    assert last.reconstructed == first.reconstructed
    result = dsc.decode_slice(PPS, last.words)
    assert result.error is None and result.rgb == last.reconstructed
    named = [index for group in result.groups if group.mode == "ich" for index in group.ich_index]
    first_named = [index for group in dsc.decode_slice(PPS, first.words).groups if group.mode == "ich"
                   for index in group.ich_index]
    assert named != first_named
    assert any(index >= 25 for index in named)


# RATE CONTROL SCALE

def test_scale_grows_past_six_bits():
    pps = replace(PPS, scale_increment_interval=4)
    frame = images.make("noise", 2)
    encoded = dsc.encode_slice(pps, [frame[y][:120] for y in range(16)])
    decoder = dsc.SliceDecoder(pps, encoded.words)
    scales = []
    for _ in range(640):
        decoder.step()
        scales.append(decoder.current_scale)
    assert decoder.error is None
    # from its start on line 1 the scale is 9 and grows by one every fourth group
    start = scales.index(9, 40)
    assert scales[start:] == [9 + number // 4 for number in range(640 - start)]
    assert scales[-1] > 63
    assert dsc.decode_slice(pps, encoded.words).rgb == encoded.reconstructed
