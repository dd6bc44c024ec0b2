#!/usr/bin/env python3
import re
import sys
from pathlib import Path

import numpy as np

RING_PAGE = 0x40

REG_CURVE = 0x00
REG_GAIN = 0x20
REG_CHROMA = 0x40
REG_MATRIX = 0x80
REG_OFFSET = 0x89
REG_COMMIT = 0xF0
REG_STATUS = 0xF1
REG_LINE = 0xF2

CURVE_ENTRIES = 16
GAIN_ENTRIES = 32
CHROMA_ENTRIES = 64

TABLE_REGISTERS = (
    list(range(REG_CURVE, REG_CURVE + CURVE_ENTRIES))
    + list(range(REG_GAIN, REG_GAIN + GAIN_ENTRIES))
    + list(range(REG_CHROMA, REG_CHROMA + CHROMA_ENTRIES))
    + list(range(REG_MATRIX, REG_MATRIX + 9))
    + list(range(REG_OFFSET, REG_OFFSET + 3))
)

VERTICAL_WEIGHTS = np.array([1, 2, 1], dtype=np.int64)
HORIZONTAL_WEIGHTS = np.array([1, 2, 3, 4, 5, 6, 7, 8, 7, 6, 5, 4, 3, 2, 1], dtype=np.int64)
REACH = len(HORIZONTAL_WEIGHTS) // 2

EXPANDED_MAX = 65535
GAINED_MAX = 4095
CHROMA_MIN = -2048
CHROMA_MAX = 2047
OUTPUT_MAX = 4095

INPUT_DIGITS = 15
OUTPUT_DIGITS = 18
RING_DIGITS = 14
HEADER_WORDS = 8


class CaseError(Exception):
    pass


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field_array(values, shape, low, high, name):
    array = np.array(values, dtype=np.int64).reshape(shape)
    if array.min() < low or array.max() > high:
        raise ValueError(f"{name} outside {low}..{high}")
    return array


class Tables:
    def __init__(self, base, slope, gain, chroma, matrix, offset):
        self.base = field_array(base, (CURVE_ENTRIES,), 0, 0xFFFF, "base")
        self.slope = field_array(slope, (CURVE_ENTRIES,), 0, 0xFFF, "slope")
        self.gain = field_array(gain, (GAIN_ENTRIES,), 0, 0xFFF, "gain")
        self.chroma = field_array(chroma, (CHROMA_ENTRIES,), 0, 0xFFF, "chroma")
        self.matrix = field_array(matrix, (3, 3), -0x8000, 0x7FFF, "matrix")
        self.offset = field_array(offset, (3,), -0x1000, 0xFFF, "offset")

    @classmethod
    def pass_through(cls):
        return cls(
            base=[0x1000 * k for k in range(CURVE_ENTRIES)],
            slope=[64] * CURVE_ENTRIES,
            gain=[1024] * GAIN_ENTRIES,
            chroma=[2048] * CHROMA_ENTRIES,
            matrix=np.diag([4096, 8192, 8192]),
            offset=[0, 2048, 2048],
        )

    def copy(self):
        return Tables(self.base, self.slope, self.gain, self.chroma, self.matrix, self.offset)

    def __eq__(self, other):
        if not isinstance(other, Tables):
            return NotImplemented
        return all(
            np.array_equal(getattr(self, name), getattr(other, name))
            for name in ("base", "slope", "gain", "chroma", "matrix", "offset")
        )

    def register_word(self, register):
        if REG_CURVE <= register < REG_CURVE + CURVE_ENTRIES:
            index = register - REG_CURVE
            return int(self.base[index]) | int(self.slope[index]) << 16
        if REG_GAIN <= register < REG_GAIN + GAIN_ENTRIES:
            return int(self.gain[register - REG_GAIN])
        if REG_CHROMA <= register < REG_CHROMA + CHROMA_ENTRIES:
            return int(self.chroma[register - REG_CHROMA])
        if REG_MATRIX <= register < REG_MATRIX + 9:
            row, column = divmod(register - REG_MATRIX, 3)
            return int(self.matrix[row, column]) & 0xFFFF
        if REG_OFFSET <= register < REG_OFFSET + 3:
            return int(self.offset[register - REG_OFFSET]) & 0x1FFF
        raise KeyError(f"register {register:#04x} is not a table register")

    def store_word(self, register, data):
        if REG_CURVE <= register < REG_CURVE + CURVE_ENTRIES:
            index = register - REG_CURVE
            self.base[index] = data & 0xFFFF
            self.slope[index] = (data >> 16) & 0xFFF
        elif REG_GAIN <= register < REG_GAIN + GAIN_ENTRIES:
            self.gain[register - REG_GAIN] = data & 0xFFF
        elif REG_CHROMA <= register < REG_CHROMA + CHROMA_ENTRIES:
            self.chroma[register - REG_CHROMA] = data & 0xFFF
        elif REG_MATRIX <= register < REG_MATRIX + 9:
            row, column = divmod(register - REG_MATRIX, 3)
            self.matrix[row, column] = to_signed(data, 16)
        elif REG_OFFSET <= register < REG_OFFSET + 3:
            self.offset[register - REG_OFFSET] = to_signed(data, 13)
        else:
            raise KeyError(f"register {register:#04x} is not a table register")

    def register_words(self):
        return [(register, self.register_word(register)) for register in TABLE_REGISTERS]


def ring_address(register, page=RING_PAGE):
    return page << 8 | register


def table_writes(tables, frame, registers=None):
    chosen = TABLE_REGISTERS if registers is None else registers
    return [(frame, ring_address(register), tables.register_word(register)) for register in chosen]


def commit_write(frame):
    return (frame, ring_address(REG_COMMIT), 0)


class RegisterFile:
    def __init__(self, page=RING_PAGE):
        self.page = page
        self.reset()

    def reset(self):
        self.shadow = Tables.pass_through()
        self.active = Tables.pass_through()
        self.pending = False
        self.timing_error = False

    def register(self, address):
        if not 0 <= address <= 0xFFFF or address >> 8 != self.page:
            raise CaseError(f"address {address:#06x} is not on page {self.page:#04x}")
        return address & 0xFF

    def write(self, address, data):
        register = self.register(address)
        data &= 0xFFFFFFFF
        table = register in TABLE_REGISTERS
        if self.pending and (table or register == REG_COMMIT):
            return False
        if table:
            self.shadow.store_word(register, data)
        elif register == REG_COMMIT:
            self.pending = True
        elif register == REG_STATUS and data & 2:
            self.timing_error = False
        return True

    def read(self, address):
        register = self.register(address)
        if register in TABLE_REGISTERS:
            return self.shadow.register_word(register)
        if register == REG_COMMIT:
            return int(self.pending)
        if register == REG_STATUS:
            return int(self.pending) | int(self.timing_error) << 1
        # the model has no timing, so the measured line reads as after reset
        return 0

    def start_frame(self):
        if self.pending:
            self.active = self.shadow.copy()
            self.pending = False
        return self.active


def window_sum(luma):
    samples = np.asarray(luma, dtype=np.int64) >> 2
    lines, width = samples.shape
    line_index = np.arange(lines)
    above = samples[np.maximum(line_index - 1, 0)]
    below = samples[np.minimum(line_index + 1, lines - 1)]
    vertical = VERTICAL_WEIGHTS[0] * above + VERTICAL_WEIGHTS[1] * samples + VERTICAL_WEIGHTS[2] * below
    padded = np.pad(vertical, ((0, 0), (REACH, REACH)), mode="edge")
    total = np.zeros_like(vertical)
    for column, weight in enumerate(HORIZONTAL_WEIGHTS):
        total += weight * padded[:, column:column + width]
    return total


def average(total):
    return (np.asarray(total, dtype=np.int64) + 128) >> 8


def frame_stages(frame, tables):
    frame = check_frame(frame)
    luma = frame[..., 0]
    chroma = frame[..., 1:]
    stages = {}

    # window filter
    stages["sum"] = window_sum(luma)
    stages["average"] = average(stages["sum"])

    # expander
    segment = luma >> 6
    fraction = luma & 63
    stages["expanded_raw"] = tables.base[segment] + tables.slope[segment] * fraction
    stages["expanded"] = np.minimum(stages["expanded_raw"], EXPANDED_MAX)

    # gain
    stages["gain_index"] = stages["average"] >> 3
    gain = tables.gain[stages["gain_index"]]
    stages["gained_raw"] = (stages["expanded"] * gain + 8192) >> 14
    stages["gained"] = np.minimum(stages["gained_raw"], GAINED_MAX)

    # chroma scaler
    factor = tables.chroma[luma >> 4]
    stages["scaled_raw"] = ((chroma - 512) * factor[..., None] + 512) >> 10
    stages["scaled"] = np.clip(stages["scaled_raw"], CHROMA_MIN, CHROMA_MAX)

    # color matrix
    inputs = np.concatenate([stages["gained"][..., None], stages["scaled"]], axis=-1)
    stages["matrix_sum"] = inputs @ tables.matrix.T + tables.offset * 4096 + 2048
    stages["output_raw"] = stages["matrix_sum"] >> 12
    stages["output"] = np.clip(stages["output_raw"], 0, OUTPUT_MAX)
    return stages


def process_frame(frame, tables):
    return frame_stages(frame, tables)["output"]


def check_frame(frame):
    frame = np.asarray(frame, dtype=np.int64)
    if frame.ndim != 3 or frame.shape[2] != 3:
        raise ValueError("a frame is an array of lines x pixels x (Y, Cb, Cr)")
    if frame.size and (frame.min() < 0 or frame.max() > 1023):
        raise ValueError("input pixels are 10-bit")
    return frame


def split_writes(writes, frames):
    grouped = [[] for _ in range(frames)]
    previous = 0
    for frame, address, data in writes:
        if not previous <= frame < frames:
            raise CaseError(f"ring write for frame {frame} out of order or beyond frame {frames - 1}")
        grouped[frame].append((address, data))
        previous = frame
    return grouped


def run_frames(frames, writes):
    registers = RegisterFile()
    outputs = []
    active = []
    for index, (frame, frame_writes) in enumerate(zip(frames, split_writes(writes, len(frames)))):
        for address, data in frame_writes:
            # a refused write comes back with ack low until the swap, which the
            # retrying master never reaches, so the case would hang
            if not registers.write(address, data):
                raise CaseError(f"frame {index}: write to {address:#06x} is refused while a commit is pending")
        tables = registers.start_frame()
        active.append(tables.copy())
        outputs.append(process_frame(frame, tables))
    return outputs, active


# case files

def pack_input(frame):
    frame = check_frame(frame)
    lane = frame[..., 0] << 20 | frame[..., 1] << 10 | frame[..., 2]
    pairs = lane.reshape(-1, 2)
    return pairs[:, 1] << 30 | pairs[:, 0]


def unpack_input(words, lines, width):
    words = np.asarray(words, dtype=np.int64)
    lanes = np.stack([words & 0x3FFFFFFF, words >> 30], axis=-1).reshape(lines, width)
    return np.stack([(lanes >> 20) & 0x3FF, (lanes >> 10) & 0x3FF, lanes & 0x3FF], axis=-1)


def output_lines(output):
    output = np.asarray(output, dtype=np.int64)
    lane = output[..., 0] << 24 | output[..., 1] << 12 | output[..., 2]
    pairs = lane.reshape(-1, 2).tolist()
    return [f"{high:09x}{low:09x}" for low, high in pairs]


def unpack_output(texts, lines, width):
    lanes = np.array([[int(text[9:], 16), int(text[:9], 16)] for text in texts], dtype=np.int64)
    lanes = lanes.reshape(lines, width)
    return np.stack([(lanes >> 24) & 0xFFF, (lanes >> 12) & 0xFFF, lanes & 0xFFF], axis=-1)


def case_texts(frames, writes, seed):
    frames = [check_frame(frame) for frame in frames]
    lines, width = frames[0].shape[:2]
    if any(frame.shape != frames[0].shape for frame in frames):
        raise CaseError("every frame of a case has the same size")
    if width % 2 or lines < 2:
        raise CaseError("width must be even and a frame needs two lines")
    outputs, _ = run_frames(frames, writes)
    header = [len(frames), width, lines, len(writes), width // 2 * lines, seed, 0, 0]
    texts = {
        "case.hex": [f"{word:08x}" for word in header],
        "ring.hex": [f"{frame:02x}{address:04x}{data:08x}" for frame, address, data in writes],
        "input.hex": [f"{word:015x}" for frame in frames for word in pack_input(frame).tolist()],
        "expected.hex": [text for output in outputs for text in output_lines(output)],
    }
    return {name: "".join(line + "\n" for line in body) for name, body in texts.items()}


def write_case(folder, frames, writes, seed):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    texts = case_texts(frames, writes, seed)
    for name, text in texts.items():
        (folder / name).write_text(text)
    return texts


def read_hex(path, digits, count):
    if not path.is_file():
        raise CaseError(f"{path} is missing")
    pattern = re.compile(f"[0-9a-fA-F]{{{digits}}}")
    lines = path.read_text().splitlines()
    if len(lines) != count:
        raise CaseError(f"{path} has {len(lines)} lines, expected {count}")
    for number, line in enumerate(lines, 1):
        if not pattern.fullmatch(line):
            raise CaseError(f"{path}:{number}: not a {digits}-digit hex word: {line!r}")
    return lines


def read_case(folder):
    folder = Path(folder)
    header = [int(text, 16) for text in read_hex(folder / "case.hex", 8, HEADER_WORDS)]
    frame_count, width, lines, write_count, pairs, seed = header[:6]
    if header[6:] != [0, 0]:
        raise CaseError(f"{folder}: case.hex padding is not zero")
    if not 1 <= frame_count <= 256 or width % 2 or not 16 <= width <= 4096 or lines < 2:
        raise CaseError(f"{folder}: bad case size F={frame_count} W={width} N={lines}")
    if pairs != width // 2 * lines:
        raise CaseError(f"{folder}: pairs per frame {pairs} is not W/2*N")
    writes = [
        (int(text[:2], 16), int(text[2:6], 16), int(text[6:], 16))
        for text in read_hex(folder / "ring.hex", RING_DIGITS, write_count)
    ]
    words = [int(text, 16) for text in read_hex(folder / "input.hex", INPUT_DIGITS, frame_count * pairs)]
    if any(word >> 60 for word in words):
        raise CaseError(f"{folder}: input word wider than 60 bits")
    frames = [unpack_input(words[index * pairs:(index + 1) * pairs], lines, width) for index in range(frame_count)]
    expected_texts = read_hex(folder / "expected.hex", OUTPUT_DIGITS, frame_count * pairs)
    expected = [
        unpack_output(expected_texts[index * pairs:(index + 1) * pairs], lines, width)
        for index in range(frame_count)
    ]
    return {"frames": frames, "writes": writes, "seed": seed, "expected": expected}


def check_case(folder, report=print, limit=5):
    folder = Path(folder)
    try:
        case = read_case(folder)
        outputs, active = run_frames(case["frames"], case["writes"])
    except (CaseError, ValueError) as error:
        report(f"{folder.name}: FAIL {error}")
        return False
    frame_count = len(case["frames"])
    lines, width = case["frames"][0].shape[:2]
    report(f"{folder.name}: F={frame_count} W={width} N={lines} R={len(case['writes'])} seed={case['seed']}")

    commits = [0] * frame_count
    writes = [0] * frame_count
    for frame, address, _ in case["writes"]:
        writes[frame] += 1
        commits[frame] += (address & 0xFF) == REG_COMMIT
    for index in range(frame_count):
        output = outputs[index]
        new = " committed" if commits[index] else ""
        passing = " pass-through" if active[index] == Tables.pass_through() else ""
        low = [int(np.count_nonzero(output[..., channel] == 0)) for channel in range(3)]
        high = [int(np.count_nonzero(output[..., channel] == OUTPUT_MAX)) for channel in range(3)]
        report(f"  frame {index}: {writes[index]} writes{new}{passing}, outputs at 0 {low}, at 4095 {high}")

    mismatches = 0
    for index, (output, expected) in enumerate(zip(outputs, case["expected"])):
        for line, pixel in zip(*np.nonzero((output != expected).any(axis=-1))):
            if mismatches < limit:
                report(
                    f"  frame {index} line {line} pixel {pixel} (pair {pixel // 2} lane {pixel % 2}): "
                    f"expected.hex {expected[line, pixel].tolist()}, model {output[line, pixel].tolist()}"
                )
            mismatches += 1
    if mismatches:
        report(f"  FAIL {mismatches} pixels differ from the model")
        return False
    report("  ok, expected.hex matches the model")
    return True


def main(arguments):
    if not arguments:
        print("usage: itm_model.py CASE_FOLDER...", file=sys.stderr)
        return 2
    results = [check_case(folder) for folder in arguments]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
