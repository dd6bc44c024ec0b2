import numpy as np
import pytest

import itm_model as model
import make_cases
from itm_model import RegisterFile, Tables, ring_address


def flat_frame(lines, width, y, cb=512, cr=512):
    frame = np.empty((lines, width, 3), dtype=np.int64)
    frame[..., 0] = y
    frame[..., 1] = cb
    frame[..., 2] = cr
    return frame


def luma_frame(luma):
    luma = np.asarray(luma, dtype=np.int64)
    return np.stack([luma, np.full_like(luma, 512), np.full_like(luma, 512)], axis=-1)


def random_tables(seed):
    rng = np.random.default_rng(seed)
    return Tables(
        base=rng.integers(0, 0x10000, 16),
        slope=rng.integers(0, 0x1000, 16),
        gain=rng.integers(0, 0x1000, 32),
        chroma=rng.integers(0, 0x1000, 64),
        matrix=rng.integers(-0x8000, 0x8000, (3, 3)),
        offset=rng.integers(-0x1000, 0x1000, 3),
    )


# pass-through

def test_pass_through_every_code():
    codes = np.arange(1024)
    frame = np.stack([np.stack([codes, codes, codes[::-1]], axis=-1)] * 2)
    output = model.process_frame(frame, Tables.pass_through())
    assert np.array_equal(output, 4 * frame)


def test_pass_through_random_pixels():
    frame = np.random.default_rng(7).integers(0, 1024, (4, 64, 3))
    assert np.array_equal(model.process_frame(frame, Tables.pass_through()), 4 * frame)


def test_grey_gives_2048():
    output = model.process_frame(flat_frame(3, 16, 512), Tables.pass_through())
    assert (output == 2048).all()


def test_reset_loads_pass_through():
    registers = RegisterFile()
    assert registers.shadow == Tables.pass_through()
    assert registers.start_frame() == Tables.pass_through()


# window filter

def test_weights_sum_to_256():
    assert model.VERTICAL_WEIGHTS.sum() * model.HORIZONTAL_WEIGHTS.sum() == 256
    assert np.outer(model.VERTICAL_WEIGHTS, model.HORIZONTAL_WEIGHTS).sum() == 256


def test_flat_picture_averages_to_itself():
    for sample in range(256):
        frame = flat_frame(2, 16, 4 * sample + 3)
        assert (model.frame_stages(frame, Tables.pass_through())["average"] == sample).all()


def test_average_rounds_half_up():
    assert model.average([0, 127, 128, 383, 384, 65280]).tolist() == [0, 0, 1, 1, 2, 255]


def test_tiny_frame_by_hand():
    # samples 255 0 / 0 128, so the line above or below is the line itself and
    # the column weights fold to 36 (own side) and 28 (other side)
    luma = [[1020, 0], [0, 512]]
    total = model.window_sum(luma)
    assert total.tolist() == [[31124, 26028], [19932, 20964]]
    assert model.average(total).tolist() == [[122, 102], [78, 82]]


def test_impulse_inside_gives_the_weights():
    luma = np.zeros((5, 40), dtype=np.int64)
    luma[2, 20] = 4
    total = model.window_sum(luma)
    expected = np.zeros((5, 40), dtype=np.int64)
    expected[1:4, 13:28] = np.outer(model.VERTICAL_WEIGHTS, model.HORIZONTAL_WEIGHTS)
    assert np.array_equal(total, expected)


def test_impulse_in_corner_is_replicated():
    luma = np.zeros((3, 20), dtype=np.int64)
    luma[0, 0] = 4
    total = model.window_sum(luma)
    assert total[0, 0] == 3 * 36
    assert total[0, 1] == 3 * 28
    assert total[1, 0] == 1 * 36
    assert total[2, 0] == 0
    assert total[0, 7] == 3 * 1
    assert total[0, 8] == 0

    luma = np.zeros((3, 20), dtype=np.int64)
    luma[2, 19] = 4
    total = model.window_sum(luma)
    assert total[2, 19] == 3 * 36
    assert total[1, 19] == 1 * 36
    assert total[2, 12] == 3 * 1


def padded_sum(luma, mode):
    samples = np.asarray(luma, dtype=np.int64) >> 2
    lines, width = samples.shape
    padded = np.pad(samples, ((1, 1), (model.REACH, model.REACH)), mode=mode)
    total = np.zeros_like(samples)
    for row, vertical in enumerate(model.VERTICAL_WEIGHTS):
        for column, horizontal in enumerate(model.HORIZONTAL_WEIGHTS):
            total += vertical * horizontal * padded[row:row + lines, column:column + width]
    return total


def test_edges_case_catches_wrong_padding(monkeypatch):
    frames, writes = make_cases.edges(make_cases.CASES["edges"][1])
    expected, _ = model.run_frames(frames, writes)
    for frame in frames:
        assert np.array_equal(padded_sum(frame[..., 0], "edge"), model.window_sum(frame[..., 0]))

    for mode in ("constant", "wrap", "reflect", "symmetric"):
        monkeypatch.setattr(model, "window_sum", lambda luma: padded_sum(luma, mode))
        outputs, _ = model.run_frames(frames, writes)
        assert any(not np.array_equal(output, good) for output, good in zip(outputs, expected)), mode


# saturation and clamps

def segment_tables(base, slope, gain=1024):
    tables = Tables.pass_through()
    tables.base[:] = base
    tables.slope[:] = slope
    tables.gain[:] = gain
    return tables


def test_expander_saturates():
    tables = segment_tables(0xFFF0, 0xFFF)
    stages = model.frame_stages(luma_frame([[960, 961, 1023]] * 2), tables)
    assert stages["expanded_raw"][0].tolist() == [65520, 65520 + 4095, 65520 + 4095 * 63]
    assert stages["expanded"][0].tolist() == [65520, 65535, 65535]


def test_expander_reaches_65535_without_saturating():
    tables = segment_tables(65535 - 63 * 1040, 1040)
    stages = model.frame_stages(luma_frame([[959, 958]] * 2), tables)
    assert stages["expanded_raw"][0].tolist() == [65535, 65535 - 1040]
    assert stages["expanded"][0].tolist() == [65535, 65535 - 1040]


def test_largest_expander_sum_is_19_bits():
    stages = model.frame_stages(luma_frame([[1023, 1023]] * 2), segment_tables(0xFFFF, 0xFFF))
    assert stages["expanded_raw"].max() == 323520 < 1 << 19


def test_gain_saturates():
    tables = segment_tables(0xFFFF, 0, gain=0xFFF)
    stages = model.frame_stages(luma_frame([[0, 1023]] * 2), tables)
    assert (stages["gained_raw"] == (65535 * 4095 + 8192) >> 14).all()
    assert (stages["gained"] == 4095).all()


def test_gain_boundary():
    for expanded, raw, gained in [(65520, 4095, 4095), (65528, 4096, 4095)]:
        stages = model.frame_stages(luma_frame([[512, 512]] * 2), segment_tables(expanded, 0))
        assert (stages["gained_raw"] == raw).all()
        assert (stages["gained"] == gained).all()


def test_gain_index_is_average_top_bits():
    tables = Tables.pass_through()
    tables.gain[:] = np.arange(32) * 100
    for sample in (0, 7, 8, 100, 255):
        stages = model.frame_stages(flat_frame(2, 16, 4 * sample), tables)
        assert (stages["gain_index"] == sample >> 3).all()


def test_chroma_clamp_is_never_reached():
    codes = np.arange(1024)
    tables = Tables.pass_through()
    for factor in (0, 1, 2048, 4095):
        tables.chroma[:] = factor
        frame = np.stack([np.stack([codes, codes, codes[::-1]], axis=-1)] * 2)
        scaled = model.frame_stages(frame, tables)["scaled_raw"]
        assert model.CHROMA_MIN < scaled.min() and scaled.max() < model.CHROMA_MAX
    assert scaled.min() == -2047 and scaled.max() == 2044


def test_chroma_rounds_toward_minus_infinity():
    tables = Tables.pass_through()
    tables.chroma[:] = 1536
    frame = np.array([[[0, 511, 513], [0, 510, 514]]] * 2)
    scaled = model.frame_stages(frame, tables)["scaled"][0]
    assert scaled.tolist() == [[-1, 2], [-3, 3]]


def test_matrix_clamps_both_ways():
    tables = Tables.pass_through()
    tables.matrix[:] = [[0x7FFF, -0x8000, -0x8000], [-0x8000, 0x7FFF, 0x7FFF], [0, 0, 0]]
    tables.offset[:] = [0xFFF, -0x1000, 0]
    tables.chroma[:] = 0xFFF
    tables.gain[:] = 0xFFF
    tables.base[:] = 0xFFFF
    stages = model.frame_stages(flat_frame(2, 16, 1023, 0, 0), tables)
    total = stages["matrix_sum"][0, 0].tolist()
    assert total[0] == 0x7FFF * 4095 + 0x8000 * 2047 * 2 + 4095 * 4096 + 2048
    assert total[1] == -0x8000 * 4095 - 0x7FFF * 2047 * 2 - 4096 * 4096 + 2048
    assert max(abs(value) for value in total) < 1 << 29
    assert stages["output"][0, 0].tolist() == [4095, 0, 0]


def test_matrix_offset_and_rounding():
    tables = Tables.pass_through()
    tables.matrix[:] = 0
    tables.offset[:] = [-1, 0, 4095]
    output = model.process_frame(flat_frame(2, 16, 512), tables)
    assert output[0, 0].tolist() == [0, 0, 4095]
    tables.matrix[0] = [2048, 0, 0]
    tables.offset[0] = 0
    output = model.process_frame(luma_frame([[1, 3, 5]] * 2), tables)
    assert output[0, :, 0].tolist() == [2, 6, 10]


# registers

def test_register_round_trip():
    tables = random_tables(11)
    registers = RegisterFile()
    for _, address, data in model.table_writes(tables, 0):
        assert registers.write(address, data)
    for register, word in tables.register_words():
        assert registers.read(ring_address(register)) == word
    assert registers.shadow == tables
    assert registers.write(ring_address(model.REG_COMMIT), 0)
    assert registers.start_frame() == tables


def test_register_fields():
    tables = Tables.pass_through()
    tables.base[3] = 0xABCD
    tables.slope[3] = 0x123
    tables.matrix[1, 2] = -1
    tables.offset[2] = -0x1000
    assert tables.register_word(0x03) == 0x0123ABCD
    assert tables.register_word(0x85) == 0xFFFF
    assert tables.register_word(0x8B) == 0x1000
    assert tables.register_word(0x8A) == 2048


def test_unused_bits_are_ignored():
    registers = RegisterFile()
    assert registers.write(ring_address(0x21), 0xFFFFF800)
    assert registers.shadow.gain[1] == 0x800
    assert registers.read(ring_address(0x21)) == 0x800
    assert registers.write(ring_address(0x80), 0xDEAD8000)
    assert registers.shadow.matrix[0, 0] == -0x8000
    assert registers.read(ring_address(0x80)) == 0x8000
    assert registers.write(ring_address(0x89), 0xFFFFEFFF)
    assert registers.shadow.offset[0] == 0xFFF
    assert registers.write(ring_address(0x0F), 0xF0000000)
    assert registers.read(ring_address(0x0F)) == 0


def test_unused_addresses():
    registers = RegisterFile()
    for register in (0x10, 0x1F, 0x8C, 0xEF, 0xF3, 0xFF):
        assert registers.write(ring_address(register), 0xFFFFFFFF)
        assert registers.read(ring_address(register)) == 0
    assert registers.shadow == Tables.pass_through()
    assert registers.read(ring_address(model.REG_LINE)) == 0


def test_other_page_is_not_for_the_block():
    with pytest.raises(model.CaseError):
        RegisterFile().write(0x4120, 0)


def test_commit_and_pending():
    registers = RegisterFile()
    commit = ring_address(model.REG_COMMIT)
    status = ring_address(model.REG_STATUS)
    assert registers.write(ring_address(0x20), 5)
    assert registers.start_frame().gain[0] == 1024
    assert registers.read(commit) == 0
    assert registers.write(commit, 0)
    assert registers.read(commit) == 1
    assert registers.read(status) == 1
    assert not registers.write(ring_address(0x21), 7)
    assert not registers.write(commit, 0)
    assert registers.write(status, 2)
    assert registers.write(ring_address(0xF3), 1)
    assert registers.start_frame().gain[:2].tolist() == [5, 1024]
    assert registers.read(commit) == 0
    assert registers.write(ring_address(0x21), 7)
    assert registers.start_frame().gain[1] == 1024


def test_reset_restores_pass_through():
    registers = RegisterFile()
    for _, address, data in model.table_writes(random_tables(3), 0):
        registers.write(address, data)
    registers.write(ring_address(model.REG_COMMIT), 0)
    registers.start_frame()
    registers.reset()
    assert registers.shadow == Tables.pass_through()
    assert registers.active == Tables.pass_through()
    assert not registers.pending


def test_write_after_commit_hangs_the_case():
    frames = [flat_frame(2, 16, 512)]
    writes = [model.commit_write(0), (0, ring_address(0x20), 1)]
    with pytest.raises(model.CaseError):
        model.run_frames(frames, writes)


def test_partial_update_keeps_the_rest():
    frames = [flat_frame(2, 16, 300, 100, 900)] * 2
    gain = Tables.pass_through()
    gain.gain[:] = 2048
    writes = model.table_writes(gain, 1, range(0x20, 0x40)) + [model.commit_write(1)]
    outputs, active = model.run_frames(frames, writes)
    assert active[0] == Tables.pass_through()
    assert active[1].gain.tolist() == [2048] * 32
    assert active[1].chroma.tolist() == [2048] * 64
    assert outputs[0][0, 0].tolist() == [1200, 400, 3600]
    assert outputs[1][0, 0].tolist() == [2400, 400, 3600]


# case files

def test_pair_packing():
    frame = np.array([[[1, 2, 3], [4, 5, 6]]] * 2)
    assert model.pack_input(frame)[0] == (4 << 50 | 5 << 40 | 6 << 30 | 1 << 20 | 2 << 10 | 3)
    output = np.array([[[1, 2, 3], [4, 5, 6]]])
    assert model.output_lines(output) == ["004005006001002003"]


def test_case_files_round_trip_and_check_fails(tmp_path):
    frames, writes = make_cases.random_small(5)
    model.write_case(tmp_path / "good", frames, writes, 5)
    case = model.read_case(tmp_path / "good")
    assert all(np.array_equal(read, made) for read, made in zip(case["frames"], frames))
    assert case["writes"] == writes
    assert model.check_case(tmp_path / "good", report=lambda text: None)

    lines = (tmp_path / "good" / "expected.hex").read_text().splitlines()
    lines[100] = f"{int(lines[100], 16) ^ 1:018x}"
    (tmp_path / "good" / "expected.hex").write_text("\n".join(lines) + "\n")
    assert not model.check_case(tmp_path / "good", report=lambda text: None)

    (tmp_path / "good" / "expected.hex").write_text("\n".join(lines[:-1]) + "\n")
    assert not model.check_case(tmp_path / "good", report=lambda text: None)

    (tmp_path / "good" / "ring.hex").unlink()
    assert not model.check_case(tmp_path / "good", report=lambda text: None)


def test_generation_is_deterministic():
    for name in ("random_small", "edges", "saturate", "passthrough", "partial_update"):
        assert make_cases.build(name) == make_cases.build(name)
