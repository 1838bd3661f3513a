import filecmp
import shutil
import subprocess

import numpy as np
import pytest

import ddn_model as model
import make_cases
from ddn_model import FRAME_WIDTH, Beat, Config, run

WEST_TAPS = (9, 0, 0, 9, 0, 0, 9, 0, 0)
EAST_TAPS = (0, 0, 9, 0, 0, 9, 0, 0, 9)
CENTRE_TAPS = (0, 0, 0, 0, 1, 0, 0, 0, 0)
TOP_TAPS = (9, 9, 9, 0, 0, 0, 0, 0, 0)
BOTTOM_TAPS = (0, 0, 0, 0, 0, 0, 9, 9, 9)
VALID = 0x2000


def word(*candidates, history=0):
    value = 0
    for index, (count, depth) in enumerate(candidates):
        value |= ((count << 11) | depth) << (16 * index)
    return value | (history << 64)


def frame_beats(rows, pixels, fill=0):
    return [Beat(pixels.get(divmod(position, FRAME_WIDTH), fill), position == 0, position % FRAME_WIDTH == FRAME_WIDTH - 1)
            for position in range(rows * FRAME_WIDTH)]


def denoise(rows, pixels, fill=0, candidates=4, **settings):
    config = Config(rows, **settings)
    result = run(frame_beats(rows, pixels, fill), [config], candidates)
    assert (result.discards, result.errors) == (0, 0)
    return np.array([beat.data for beat in result.output]).reshape(rows, FRAME_WIDTH)


def words(result):
    return np.array([beat.data for beat in result.output])


# median and level 0

def test_lower_median_takes_the_lower_value_on_a_tie():
    values = [400] * 5 + [408] * 5
    median, total = model.weighted_lower_median(values, [4] * 10, 0)
    assert (median, total) == (400, 40)
    median, total = model.weighted_lower_median(values, [4] * 9 + [5], 0)
    assert (median, total) == (408, 41)


def test_median_ignores_inputs_without_weight():
    values = [0, 408, 400, 1000] + [0] * 6
    weights = [0, 3, 3, 0] + [0] * 6
    assert model.weighted_lower_median(values, weights, 77)[0] == 400
    assert model.weighted_lower_median(values, [0] * 10, 77)[0] == 77


def test_level_zero_tie_takes_the_lowest_index():
    bins = np.array([[300, 200, 100, 50], [777, 123, 5, 6]])
    counts = np.array([[5, 5, 3, 5], [0, 0, 0, 0]])
    depth, count = model.level_zero(bins, counts)
    assert depth.tolist() == [300, 777]
    assert count.tolist() == [18, 0]


def test_ties_in_a_frame():
    # centre (0, 10) and its west neighbour see 400 and 408 with equal weight, so both settle on 400
    pixels = {(0, 9): word((4, 408)), (0, 10): word((2, 400), (2, 408))}
    output = denoise(1, pixels, threshold=0, taps=(1,) * 9)
    assert output[0, 9] == VALID | 1600
    assert output[0, 10] == VALID | 1600

    # the same candidates in the other order make level 0 408, and 408 wins
    pixels[(0, 10)] = word((2, 408), (2, 400))
    output = denoise(1, pixels, threshold=0, taps=(1,) * 9)
    assert output[0, 10] == VALID | 1632


# empty neighbourhoods and censoring

def test_zero_total_weight_keeps_the_centre_depth():
    # an empty pixel keeps the bin of candidate 0 and is not valid
    output = denoise(1, {(0, 10): word((0, 777), (0, 123))})
    assert output[0, 10] == 777 << 2

    # blind taps: the centre's own candidates are still averaged around its level 0
    output = denoise(1, {(0, 100): word((4, 500), (2, 503), (3, 520))}, threshold=5, taps=(0,) * 9)
    assert output[0, 100] == 2004


def test_all_candidates_censored():
    pixels = {(0, 9): word((10, 600)), (0, 10): word((2, 900), (1, 905)), (0, 11): word((10, 600))}
    output = denoise(1, pixels)
    assert output[0, 10] == VALID | 2400


# rounding

@pytest.mark.parametrize("candidates, expected", [
    (((1, 100), (1, 101), (1, 102)), 404),
    (((7, 100), (1, 101)), 401),
    (((8, 100), (1, 101)), 400),
    (((5, 100), (3, 101)), 402),
])
def test_rounding_half_up(candidates, expected):
    # with blind taps the median is the pixel's own depth of the level before
    output = denoise(1, {(0, 30): word(*candidates)}, threshold=1, taps=(0,) * 9)
    assert output[0, 30] == expected


# temporal tap

def test_temporal_tap_rounds_half_up_and_saturates():
    history = np.array([0x1FFE, 0x1FFF, 0x1FFC, 0x1FFA, 0x1FF9, 6, 5, 2, 1])
    tap, valid = model.temporal_tap(history, np.ones_like(history))
    assert tap.tolist() == [2047, 2047, 2047, 2047, 2046, 2, 1, 1, 0]


def test_temporal_tap_at_the_top_of_the_range():
    pixel = word((5, 2045), (3, 2047), (4, 1500), history=VALID | 0x1FFE)
    output = denoise(1, {}, fill=pixel, temporal_weight=0x4000, taps=(16,) * 9)
    assert (output == VALID | 8183).all()


def test_invalid_history_has_no_weight():
    pixel = word((5, 1000), history=0x0000)
    output = denoise(4, {}, fill=pixel, temporal_weight=0x4000, taps=(16,) * 9)
    assert (output == VALID | 4000).all()

    # depth bits and bits 79:78 are ignored while the valid bit is clear
    pixel = word((5, 1000), history=0xDFFF)
    output = denoise(4, {}, fill=pixel, temporal_weight=0x4000, taps=(16,) * 9)
    assert (output == VALID | 4000).all()


# edges

@pytest.mark.parametrize("taps, centre, outside", [(WEST_TAPS, 0, 255), (EAST_TAPS, 255, 0)])
def test_frame_columns_are_outside(taps, centre, outside):
    pixels = {}
    for row in range(2):
        pixels[(row, centre)] = word((5, 300))
        pixels[(row, outside)] = word((10, 900))
    output = denoise(2, pixels, taps=taps)
    assert output[0, centre] == 1200
    assert output[1, centre] == 1200


@pytest.mark.parametrize("taps, direction", [(WEST_TAPS, "west"), (EAST_TAPS, "east")])
def test_strip_columns_are_inside(taps, direction):
    pixels = {}
    for boundary in (64, 128, 192):
        source, centre = (boundary - 1, boundary) if direction == "west" else (boundary, boundary - 1)
        pixels[(0, source)] = word((10, 700))
        pixels[(0, centre)] = word((1, 300), (1, 700))
    output = denoise(1, pixels, taps=taps)
    for boundary in (64, 128, 192):
        centre = boundary if direction == "west" else boundary - 1
        assert output[0, centre] == VALID | 2800


@pytest.mark.parametrize("taps, tested", [(TOP_TAPS, 1), (BOTTOM_TAPS, 0)])
def test_rows_of_other_frames_are_outside(taps, tested):
    strong = frame_beats(2, {}, fill=word((10, 900)))
    weak = frame_beats(2, {}, fill=word((5, 300)))
    sequence = strong + weak if tested == 1 else weak + strong
    config = Config(2, taps=taps)
    output = words(run(sequence, [config, config], 4)).reshape(2, 2, FRAME_WIDTH)

    # the first row looks up and the last row looks down, out of the frame
    edge_row = 0 if tested == 1 else 1
    assert (output[tested, edge_row] == 1200).all()
    assert (output[tested, 1 - edge_row] == VALID | 1200).all()


# candidates

def test_three_candidates_ignore_candidate_3():
    pixel = word((5, 400), (0, 0), (0, 0), (31, 900))
    assert denoise(1, {(0, 10): pixel}, candidates=3)[0, 10] == VALID | 1600
    assert denoise(1, {(0, 10): pixel}, candidates=4)[0, 10] == VALID | 3600


# frame protocol

def test_tuser_inside_a_frame_is_held_for_the_next_frame():
    first = frame_beats(1, {}, fill=word((10, 500)))[:100]
    second = frame_beats(1, {}, fill=word((5, 300)))
    result = run(first + second, [Config(1), Config(1)], 4)
    assert (result.errors, result.discards, len(result.frames)) == (1, 0, 2)

    output = words(result)
    assert len(output) == 2 * FRAME_WIDTH
    assert (output[:100] == VALID | 2000).all()
    # void pixels are never valid, the first one still sees its west neighbour
    assert output[100] == 2000
    assert (output[101:256] == 0).all()
    assert (output[256:] == VALID | 1200).all()
    assert [beat.user for beat in result.output].count(True) == 2
    assert [index for index, beat in enumerate(result.output) if beat.last] == [255, 511]


def test_early_tlast():
    source = frame_beats(2, {}, fill=word((10, 500)))
    short_row = source[:100] + [source[100]._replace(last=True)]
    good = frame_beats(2, {}, fill=word((5, 300)))
    result = run(short_row + source[256:] + good, [Config(2), Config(2)], 4)
    assert (result.errors, result.discards, len(result.frames)) == (1, 257, 2)
    output = words(result)
    assert (output[:100] >> 13 == 1).all()
    assert (output[100:512] >> 13 == 0).all()
    assert (output[512:] == VALID | 1200).all()


def test_late_tlast():
    source = frame_beats(2, {}, fill=word((10, 500)))
    long_row = source[:255] + [source[255]._replace(last=False), source[255]] + source[256:]
    good = frame_beats(2, {}, fill=word((5, 300)))
    result = run(long_row + good, [Config(2), Config(2)], 4)
    assert (result.errors, result.discards, len(result.frames)) == (1, 258, 2)
    output = words(result)
    assert (output[:255] >> 13 == 1).all()
    assert (output[255:512] >> 13 == 0).all()


def test_discards_in_sync_and_after_a_frame():
    junk = [Beat(word((3, 100)), False, index == 4) for index in range(10)]
    good = frame_beats(1, {}, fill=word((5, 300)))
    result = run(junk + good + junk[:5] + good, [Config(1), Config(1)], 4)
    assert (result.errors, result.discards, len(result.frames)) == (1, 15, 2)
    assert (words(result) == VALID | 1200).all()


def test_discards_name_their_state():
    junk = [Beat(word((3, 100)), False, index == 4) for index in range(10)]
    good = frame_beats(1, {}, fill=word((5, 300)))
    late = good[:-1] + [good[-1]._replace(last=False)]
    beats = junk + good + junk[:5] + late + good
    discarded = []
    frames, discards, errors, open_frame = model.frame_protocol(beats, [Config(1)] * 3, discarded)
    assert discards == len(discarded) == 16
    states = [state for index, state in discarded]
    assert states == [model.SYNC] * 10 + [model.WAIT] + [model.SYNC] * 4 + [model.FRAME]
    assert discarded[-1][0] == 10 + 256 + 5 + 255


def test_pixel_with_tuser_and_tlast_never_starts_a_frame():
    both = Beat(word((5, 300)), True, True)
    good = frame_beats(1, {}, fill=word((5, 300)))

    # an error and a discard in SYNC and after a frame, and inside a frame it closes the frame unheld
    beats = [both] + good + [both] + good[:100] + [both] + good[100:] + good
    result = run(beats, [Config(1)] * 3, 4)
    assert (result.errors, result.discards, len(result.frames)) == (3, 159, 3)
    output = words(result)
    assert (output[256:356] >> 13 == 1).all()
    assert (output[356:512] >> 13 == 0).all()
    assert (output[512:] == VALID | 1200).all()

    # before the crossing mends the one in SYNC is not counted
    before = model.run(beats, [Config(1)] * 3, 4, pair_errors=False)
    assert (before.errors, before.discards, words(before).tolist()) == (2, 159, output.tolist())


def test_pixel_with_tuser_and_tlast_is_an_error_in_every_state():
    both = Beat(word((5, 300)), True, True)
    good = frame_beats(1, {}, fill=word((5, 300)))
    short = good[:1] + [good[1]._replace(last=True)]

    # in SYNC after other discards, after a short row, and twice after a clean frame end
    beats = [good[5], both] + short + [both] + good + [both, both] + good
    result = run(beats, [Config(1)] * 3, 4)
    assert (result.errors, result.discards, len(result.frames)) == (5, 6, 3)


def test_frame_rows_zero_means_256():
    assert Config(0).rows == 256
    result = run(frame_beats(256, {}, fill=word((5, 300))), [Config(0)], 4)
    assert (len(result.output), result.errors) == (256 * FRAME_WIDTH, 0)


# minimum-range gate

def exact(depth):
    # candidates whose count-weighted mean is depth / 4, for the centre tap alone at threshold 1
    whole, fraction = divmod(depth, 4)
    counts = [(4, 0), (3, 1), (2, 2), (1, 3)][fraction]
    return word((counts[0], whole), (counts[1], whole + 1 if counts[1] else 0))


@pytest.mark.parametrize("min_range", [1, 0x555, 2047])
def test_gate_boundary(min_range):
    # 8188 (2047.00) is the deepest result, so the third pixel stays there at 2047
    edge = 4 * min_range
    above = min(edge + 1, 8188)
    pixels = {(0, 10): exact(edge - 1), (0, 11): exact(edge), (0, 12): exact(above)}
    passed = denoise(1, pixels, threshold=1, taps=CENTRE_TAPS)
    gated = denoise(1, pixels, threshold=1, taps=CENTRE_TAPS, min_range=min_range)
    assert passed[0, 10:13].tolist() == [VALID | (edge - 1), VALID | edge, VALID | above]

    # one quarter bin below the gate loses its valid bit and keeps its depth
    assert gated[0, 10] == edge - 1
    assert gated[0, 11] == VALID | edge
    assert gated[0, 12] == VALID | above


def test_gate_at_both_ends_of_the_depth_range():
    pixels = {(0, 20): exact(0), (0, 21): exact(8188), (0, 22): exact(8187)}
    assert denoise(1, pixels, threshold=1, taps=CENTRE_TAPS)[0, 20:23].tolist() == [VALID, VALID | 8188, VALID | 8187]
    assert denoise(1, pixels, threshold=1, taps=CENTRE_TAPS, min_range=1)[0, 20:23].tolist() == \
        [0, VALID | 8188, VALID | 8187]
    assert denoise(1, pixels, threshold=1, taps=CENTRE_TAPS, min_range=2047)[0, 20:23].tolist() == [0, VALID | 8188, 8187]


def test_range_gate_on_whole_words():
    # the function tops out at 8188, so the rest of the 13-bit field is checked on the words alone
    output = np.array([0x0000, 0x2000, 0x2003, 0x2004, 0x3FFB, 0x3FFC, 0x3FFF, 0x1FFF, 0x0003], dtype=np.uint16)
    assert model.range_gate(output, 0).tolist() == output.tolist()
    assert model.range_gate(output, 1).tolist() == [0x0000, 0x0000, 0x0003, 0x2004, 0x3FFB, 0x3FFC, 0x3FFF, 0x1FFF,
                                                    0x0003]
    assert model.range_gate(output, 2047).tolist() == [0x0000, 0x0000, 0x0003, 0x0004, 0x1FFB, 0x3FFC, 0x3FFF, 0x1FFF,
                                                       0x0003]


def test_gate_keeps_void_and_invalid_positions_invalid():
    # a frame closed by an early tlast, so most positions are void, next to pixels far above the gate
    source = frame_beats(2, {}, fill=word((10, 1500)))
    beats = source[:100] + [source[100]._replace(last=True)] + source[101:256] + frame_beats(2, {}, fill=word((5, 300)))
    open_result = run(beats, [Config(2), Config(2)], 4)
    gated_result = run(beats, [Config(2, min_range=1000), Config(2, min_range=1000)], 4)
    assert gated_result.errors == open_result.errors == 1

    passed = words(open_result)
    gated = words(gated_result)
    assert ((passed ^ gated) & ~VALID == 0).all()
    assert (gated[100:512] >> 13 == 0).all()
    assert ((passed[100:512] & 0x1FFF) >= 4000).sum() > 0
    assert (gated[:100] == passed[:100]).all()
    assert (gated[512:] == passed[512:] & ~VALID).all()


def test_gate_follows_each_frame_configuration():
    frame = frame_beats(1, {}, fill=exact(2000))
    configs = [Config(1, 1, taps=CENTRE_TAPS, min_range=minimum) for minimum in (0, 500, 501, 0)]
    output = words(run(frame * 4, configs, 4)).reshape(4, FRAME_WIDTH)
    assert (output[0] == VALID | 2000).all()
    assert (output[1] == VALID | 2000).all()
    assert (output[2] == 2000).all()
    assert (output[3] == VALID | 2000).all()


def test_configuration_words():
    words_12 = [0xC0, 8, 0, 1, 2, 1, 2, 4, 2, 1, 2, 1]
    assert Config.from_words(words_12) == Config()
    assert Config.from_words(words_12 + [0x2A5]).min_range == 0x2A5
    for wrong in (words_12[:11], words_12 + [1, 2]):
        with pytest.raises(ValueError):
            Config.from_words(wrong)
    with pytest.raises(ValueError):
        Config(min_range=2048).check()
    assert model.format_config(Config(min_range=5)) == "c0 008 0000 01 02 01 02 04 02 01 02 01"
    assert model.format_config(Config(min_range=5), True) == "c0 008 0000 01 02 01 02 04 02 01 02 01 005"


# independent per-pixel reading of the function, on random frames

def scalar_frame(pixels, config, candidates):
    rows = config.rows

    def decode(value):
        fields = [(value >> (16 * i)) & 0xFFFF for i in range(candidates)]
        history = (value >> 64) & 0xFFFF
        return [(field >> 11, field & 0x7FF) for field in fields], min(2047, ((history & 0x1FFF) + 2) >> 2), (history >> 13) & 1

    decoded = [[decode(pixels[row][column]) for column in range(FRAME_WIDTH)] for row in range(rows)]
    level = []
    for row in range(rows):
        level.append([])
        for column in range(FRAME_WIDTH):
            found = decoded[row][column][0]
            best = max(range(candidates), key=lambda i: (found[i][0], -i))
            level[row].append((found[best][1], min(255, sum(count for count, _ in found))))

    for iteration in range(3):
        following = []
        for row in range(rows):
            following.append([])
            for column in range(FRAME_WIDTH):
                found, tap, tap_valid = decoded[row][column]
                inputs = []
                for index in range(9):
                    r, c = row + index // 3 - 1, column + index % 3 - 1
                    if 0 <= r < rows and 0 <= c < FRAME_WIDTH:
                        inputs.append((level[r][c][0], config.taps[index] * level[r][c][1]))
                inputs.append((tap, config.temporal_weight if tap_valid else 0))
                total = sum(weight for _, weight in inputs)
                if total == 0:
                    median = level[row][column][0]
                else:
                    median = min(value for value, weight in inputs if weight
                                 and 2 * sum(w for v, w in inputs if v <= value) >= total)
                survivors = [(count, depth) for count, depth in found if count and abs(depth - median) <= config.threshold]
                count = sum(c for c, _ in survivors)
                if count == 0:
                    following[row].append((median, 0, median * 4, total))
                else:
                    quotient = 8 * sum(c * d for c, d in survivors) // count
                    following[row].append(((quotient // 4 + 1) // 2, min(255, count), (quotient + 1) // 2, total))
        level = [[entry[:2] for entry in line] for line in following]
    return [[(VALID if entry[3] and entry[2] >= 4 * config.min_range else 0) | entry[2] for entry in line]
            for line in following]


@pytest.mark.parametrize("seed", [1, 2])
@pytest.mark.parametrize("candidates", [3, 4])
@pytest.mark.parametrize("min_range", [0, 231])
def test_matches_a_per_pixel_reading(seed, candidates, min_range):
    rng = np.random.default_rng(seed)
    config = Config(3, int(rng.integers(0, 20)), int(rng.integers(0, 300)), tuple(int(t) for t in rng.integers(0, 256, 9)),
                    min_range)
    pixels = []
    for row in range(3):
        pixels.append([])
        for column in range(FRAME_WIDTH):
            centre = int(rng.integers(200, 260))
            found = [(int(rng.integers(0, 32)), int(np.clip(centre + rng.integers(-30, 31), 0, 2047))) for _ in range(4)]
            history = (int(rng.integers(0, 4)) << 14) | (int(rng.integers(0, 2)) << 13) | int(rng.integers(0, 8192))
            pixels[row].append(word(*found, history=history))
    expected = scalar_frame(pixels, config, candidates)
    beats = [Beat(pixels[p // FRAME_WIDTH][p % FRAME_WIDTH], p == 0, p % FRAME_WIDTH == FRAME_WIDTH - 1)
             for p in range(3 * FRAME_WIDTH)]
    output = words(run(beats, [config], candidates)).reshape(3, FRAME_WIDTH)
    assert output.tolist() == expected

    # at 231 whole bins the gate clears a share of the valid results, not all of them
    valid = (output >> 13) & 1
    if min_range:
        assert 0.1 < valid.mean() < 0.9


# generated cases

SMALL_CASES = ["short", "edges", "rows7", "temporal", "protocol", "markers", "double_markers", "ties", "tiny", "candidates3"]


@pytest.mark.parametrize("name", SMALL_CASES)
def test_case_files_match_the_model(name):
    for extension in ("cfg", "in", "out", "sum"):
        with open(model.CASES / f"{name}.{extension}") as handle:
            assert handle.readline().rstrip("\n") == model.GENERATED
    assert model.main([name, "--before-mends"]) == 0


def test_temporal_case_expectations():
    configs, beats, expected, summary = model.read_case("temporal")
    data = np.array([beat.data for beat in expected]).reshape(3, -1)
    assert (data[0] == VALID | 4000).all()
    assert (data[1] == VALID | 8183).all()


def test_default_cases_are_those_of_release_1_1(tmp_path):
    # every case file of release 1.1, rewritten by the generator with MIN_RANGE at its default
    assert make_cases.main(["--out", str(tmp_path)]) == 0
    names = sorted(path.name for path in model.CASES.iterdir() if path.name != "README.rst")
    assert sorted(path.name for path in tmp_path.iterdir()) == names
    match, mismatch, errors = filecmp.cmpfiles(model.CASES, tmp_path, names, shallow=False)
    assert (mismatch, errors) == ([], [])


# release 1.2 cases, as the minimum-range patch adds them to a copy of this folder

ECO_PATCH = model.REPOSITORY / "eco" / "min_range" / "cases.patch"


@pytest.fixture(scope="module")
def eco_cases(tmp_path_factory):
    root = tmp_path_factory.mktemp("eco")
    shutil.copytree(model.CASES, root / "tests" / "cases")
    with open(ECO_PATCH) as patch:
        subprocess.run(["patch", "-s", "-p1", "-d", str(root), "--no-backup-if-mismatch", "-r", "-"], stdin=patch,
                       check=True)
    return root / "tests" / "cases"


def test_eco_cases_are_the_generator_s(eco_cases, tmp_path):
    assert make_cases.main(["--eco", "--out", str(tmp_path)]) == 0
    written = sorted(path.name for path in tmp_path.iterdir())
    assert len(written) == 4 * len(make_cases.ECO_CASE_LIST) - len(model.CASE_INPUT)
    match, mismatch, errors = filecmp.cmpfiles(eco_cases, tmp_path, written, shallow=False)
    assert (mismatch, errors) == ([], [])

    # the patch adds files and changes the folder's README, never a case of release 1.1
    for path in model.CASES.iterdir():
        if path.name != "README.rst":
            assert filecmp.cmp(path, eco_cases / path.name, shallow=False)
    added = {path.name for path in eco_cases.iterdir()} - {path.name for path in model.CASES.iterdir()}
    assert added == set(written)


@pytest.mark.parametrize("name", ["gate", "gate_void"])
def test_eco_case_files_match_the_model(eco_cases, name):
    assert model.main([name, "--cases", str(eco_cases), "--before-mends"]) == 0
    configs = model.read_case(name, eco_cases)[0]
    assert all(config.min_range for config in configs[:4])


@pytest.mark.parametrize("name, ranges", [("workload_gate", [make_cases.WORKLOAD_GATE_RANGE] * 3),
                                           ("tiny_gate", make_cases.TINY_GATE_RANGES)])
def test_shared_input_cases_are_their_base_gated(eco_cases, name, ranges):
    configs, beats, expected, summary = model.read_case(name, eco_cases)
    base = model.CASE_INPUT[name]
    base_configs, base_beats, base_expected, base_summary = model.read_case(base, model.CASES)
    assert beats == base_beats
    assert summary == base_summary
    assert configs == [config._replace(min_range=value) for config, value in zip(base_configs, ranges)]

    # the same depths, with the valid bit cleared below each frame's MIN_RANGE and nowhere else
    base_data = np.array([beat.data for beat in base_expected], dtype=np.uint16)
    gated = []
    start = 0
    for config in configs:
        size = config.rows * FRAME_WIDTH
        gated += model.range_gate(base_data[start:start + size], config.min_range).tolist()
        start += size
    assert [beat.data for beat in expected] == gated
    assert [(beat.user, beat.last) for beat in expected] == [(beat.user, beat.last) for beat in base_expected]
    cleared = sum(1 for new, old in zip(expected, base_expected) if new.data != old.data)
    assert 0.2 * len(expected) < cleared < 0.5 * len(expected)


def test_gate_case_boundaries(eco_cases):
    configs, beats, expected, summary = model.read_case("gate", eco_cases)
    data = np.array([beat.data for beat in expected])
    start = 0
    for config in configs:
        frame = data[start:start + config.rows * FRAME_WIDTH]
        start += config.rows * FRAME_WIDTH
        depth = frame & 0x1FFF
        valid = (frame >> 13) & 1
        edge = 4 * config.min_range
        if config.rows == 2 and config.min_range:
            # both sides of the boundary are present, and the gate decides them
            assert ((depth == edge - 1) & (valid == 0)).sum() > 0
            assert ((depth == edge) & (valid == 1)).sum() > 0
        assert not (valid & (depth < edge)).any()


# release 1.4 cases, which the discard interrupt patch adds after those of release 1.2

DISCARD_PATCH = model.REPOSITORY / "eco" / "discard_irq" / "cases.patch"


@pytest.fixture(scope="module")
def discard_cases(tmp_path_factory):
    root = tmp_path_factory.mktemp("discard")
    shutil.copytree(model.CASES, root / "tests" / "cases")
    for path in (ECO_PATCH, DISCARD_PATCH):
        with open(path) as patch:
            subprocess.run(["patch", "-s", "-p1", "-d", str(root), "--no-backup-if-mismatch", "-r", "-"], stdin=patch,
                           check=True)
    return root / "tests" / "cases"


def test_discard_cases_are_the_generator_s(eco_cases, discard_cases, tmp_path):
    assert make_cases.main(["--discard", "--out", str(tmp_path)]) == 0
    written = sorted(path.name for path in tmp_path.iterdir())
    assert len(written) == 4 * len(make_cases.DISCARD_CASE_LIST)
    match, mismatch, errors = filecmp.cmpfiles(discard_cases, tmp_path, written, shallow=False)
    assert (mismatch, errors) == ([], [])

    # the patch adds files and changes the folder's README, never a case of release 1.1 or 1.2
    for path in eco_cases.iterdir():
        if path.name != "README.rst":
            assert filecmp.cmp(path, discard_cases / path.name, shallow=False)
    added = {path.name for path in discard_cases.iterdir()} - {path.name for path in eco_cases.iterdir()}
    assert added == set(written)


@pytest.mark.parametrize("name", ["frame_discards", "short_frames"])
def test_discard_case_files_match_the_model(discard_cases, name):
    assert model.main([name, "--cases", str(discard_cases), "--before-mends"]) == 0


def test_frame_discards_come_from_mismatches_in_running_frames(discard_cases):
    configs, beats, expected, summary = model.read_case("frame_discards", discard_cases)
    discarded = []
    model.frame_protocol(beats, configs, discarded, pair_errors=False)
    assert len(discarded) == summary[3] == summary[4] == 3
    assert all(state == model.FRAME for index, state in discarded)
    assert all(model.first_pixel(beats[index + 1]) for index, state in discarded)


def test_short_frames_have_errors_without_a_discard(discard_cases):
    configs, beats, expected, summary = model.read_case("short_frames", discard_cases)
    assert summary[3:] == [0, 2]


# the cases that the crossing mends change, after the patches of releases 1.2, 1.4 and 1.5

CROSSING_PATCH = model.REPOSITORY / "eco" / "crossing" / "cases.patch"


@pytest.fixture(scope="module")
def crossing_cases(tmp_path_factory):
    root = tmp_path_factory.mktemp("crossing")
    shutil.copytree(model.CASES, root / "tests" / "cases")
    for path in (ECO_PATCH, DISCARD_PATCH, CROSSING_PATCH):
        with open(path) as patch:
            subprocess.run(["patch", "-s", "-p1", "-d", str(root), "--no-backup-if-mismatch", "-r", "-"], stdin=patch,
                           check=True)
    return root / "tests" / "cases"


def test_crossing_cases_are_the_generator_s(discard_cases, crossing_cases, tmp_path):
    assert make_cases.main(["--crossing", "--out", str(tmp_path)]) == 0
    written = sorted(path.name for path in tmp_path.iterdir())
    assert len(written) == 4 * len(make_cases.CROSSING_CASE_LIST)
    match, mismatch, errors = filecmp.cmpfiles(crossing_cases, tmp_path, written, shallow=False)
    assert (mismatch, errors) == ([], [])

    # only the summaries of those cases change, and only in their error count
    changed = []
    for path in discard_cases.iterdir():
        if path.name != "README.rst" and not filecmp.cmp(path, crossing_cases / path.name, shallow=False):
            changed.append(path.name)
    assert sorted(changed) == sorted(f"{name}.sum" for name, generate, seed in make_cases.CROSSING_CASE_LIST)
    for name in changed:
        old = model.data_lines(discard_cases / name)[0].split()
        new = model.data_lines(crossing_cases / name)[0].split()
        assert old[:4] == new[:4] and int(new[4], 16) > int(old[4], 16)


@pytest.mark.parametrize("name", sorted(path.stem for path in model.CASES.glob("*.sum")) + ["gate", "gate_void",
                         "workload_gate", "tiny_gate", "frame_discards", "short_frames"])
def test_crossing_case_files_match_the_model(crossing_cases, name):
    assert model.main([name, "--cases", str(crossing_cases)]) == 0
