#!/usr/bin/env python3
import argparse
import random
import sys
import tomllib
from pathlib import Path

BS = 0xBC
SR = 0x1C
BE = 0xFB
FS = 0xFE
FE = 0xF7
CONTROLS = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE)

# 8b/10b sub-blocks at negative running disparity, bit a (first on the wire) on the left
SIX = ["100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
       "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
       "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
       "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011"]
SIX_K28 = "001111"
FOUR = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
FOUR_ALTERNATE = "0111"
FOUR_CONTROL = ["1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"]

ERROR_KINDS = ("fill_end", "maud_bit", "pixel_bit")


class CaseError(Exception):
    pass


def invert(code):
    return code.translate(str.maketrans("01", "10"))


def next_disparity(disparity, code):
    ones = 2 * code.count("1")
    if ones == len(code):
        return disparity
    return 1 if ones > len(code) else -1


def encode(value, control, disparity):
    x = value & 31
    y = value >> 5
    six = SIX_K28 if control and x == 28 else SIX[x]
    if disparity > 0 and (six.count("1") != 3 or x == 7):
        six = invert(six)
    disparity = next_disparity(disparity, six)

    if control:
        four = FOUR_CONTROL[y]
    elif y == 7 and x in ((17, 18, 20) if disparity < 0 else (11, 13, 14)):
        four = FOUR_ALTERNATE
    else:
        four = FOUR[y]
    if disparity > 0 and (control or four.count("1") != 2 or y == 3):
        four = invert(four)
    disparity = next_disparity(disparity, four)

    return int((six + four)[::-1], 2), disparity


def decode_table():
    # code -> (value, control, {disparity before: disparity after})
    table = {}
    for control, values in ((False, range(256)), (True, CONTROLS)):
        for value in values:
            for disparity in (-1, 1):
                code, after = encode(value, control, disparity)
                entry = table.setdefault(code, (value, control, {}))
                if entry[:2] != (value, control):
                    raise AssertionError(f"8b/10b code {code:03x} used twice")
                entry[2][disparity] = after
    return table


# G(X) = X^16 + X^5 + X^4 + X^3 + 1, shifted towards bit 15
class Scrambler:
    def __init__(self):
        self.state = 0xFFFF

    def symbol(self, value, control, slot=0):
        if control and value == SR and slot == 0:
            self.state = 0xFFFF
            return value
        for bit in range(8):
            top = self.state >> 15 & 1
            if not control:
                value ^= top << bit
            self.state = (self.state << 1 & 0xFFFF) ^ (0x0039 if top else 0)
        return value


def load_case(path):
    path = Path(path)
    with open(path, "rb") as handle:
        case = tomllib.load(handle)
    case["name"] = path.stem
    case["path"] = path
    if case["control"]["format"] not in (24, 30):
        raise CaseError("format must be 24 or 30")
    if case["video"]["width"] % 8:
        raise CaseError("width must be a multiple of 8")
    if case["line"]["symbols"] % 4:
        raise CaseError("line symbols must be a multiple of 4")
    for error in case.get("error", []):
        if error["kind"] not in ERROR_KINDS:
            raise CaseError(f"unknown error kind {error['kind']}")
    return case


def make_frames(case):
    video = case["video"]
    rng = random.Random(video["seed"])
    top = 1 << case["control"]["format"] // 3
    return [[[tuple(rng.randrange(top) for _ in range(3)) for _ in range(video["width"])]
             for _ in range(video["height"])]
            for _ in range(video["frames"])]


def lane_bytes(row, link, lane, bits):
    stream = ""
    for pixel in range(link * 4 + lane, len(row), 8):
        stream += "".join(format(component, f"0{bits}b") for component in row[pixel])
    stream += "0" * (-len(stream) % 8)
    return [int(stream[i:i + 8], 2) for i in range(0, len(stream), 8)]


def control(value):
    return [(value, True)] * 4


def data(values):
    return [(value, False) for value in values]


def noise(rng):
    return data([rng.randrange(256) for _ in range(4)])


def fill(length, rng):
    return [control(FS)] + [noise(rng) for _ in range(length - 2)] + [control(FE)]


def build_line(case, marker, vertical, lanes, rng):
    size = case["line"]["symbols"]
    mvid = rng.randrange(256)
    columns = [control(marker), data([vertical] * 4), data([mvid] * 4), data([0] * 4)]
    places = {"maud_bit": 3}

    if lanes is None:
        columns += [noise(rng) for _ in range(size - len(columns))]
        return columns, places

    columns += [noise(rng) for _ in range(case["line"]["blanking"])]
    columns.append(control(BE))
    places["pixel_bit"] = len(columns)

    # transfer units
    unit = case["line"]["transfer_unit"]
    unit_data = case["line"]["unit_data"]
    if unit - unit_data < 2:
        raise CaseError("a transfer unit needs room for FS and FE")
    count = len(lanes[0])
    done = 0
    while done < count:
        take = min(unit_data, count - done)
        columns += [data([lane[done + i] for lane in lanes]) for i in range(take)]
        done += take
        if done < count:
            columns += fill(unit - unit_data, rng)
            places.setdefault("fill_end", len(columns) - 1)

    # pad to the next BS with fill, which needs two symbols at least
    gap = size - len(columns)
    if gap < 0 or gap == 1:
        raise CaseError(f"line of {len(columns)} symbols does not fit {size}")
    if gap:
        columns += fill(gap, rng)
        places.setdefault("fill_end", len(columns) - 1)
    return columns, places


def link_columns(case, frames, link, rng):
    bits = case["control"]["format"] // 3
    blanking = case["blanking"]
    lines = [(SR if i % 4 == 0 else BS, 1, None, None) for i in range(blanking["idle"])]
    for number, frame in enumerate(frames):
        for row_number, row in enumerate(frame):
            lanes = [lane_bytes(row, link, lane, bits) for lane in range(4)]
            lines.append((BS, int(row_number == 0), lanes, (number, row_number)))
        count = blanking["tail"] if number == len(frames) - 1 else blanking["vertical"]
        lines += [(SR if i == 0 else BS, 1, None, None) for i in range(count)]

    columns = []
    places = {}
    for marker, vertical, lanes, where in lines:
        line, marks = build_line(case, marker, vertical, lanes, rng)
        if where is not None:
            places[where] = {kind: len(columns) + column for kind, column in marks.items()}
        columns += line
    return columns, places


def lane_bits(case, columns, link, lane, errors, places, rng):
    symbols = [column[lane] for column in columns]
    flips = {}
    for error in errors:
        position = places.get((error["frame"], error["line"]), {}).get(error["kind"])
        if position is None:
            raise CaseError(f"no place for {error['kind']} in frame {error['frame']} line {error['line']}")
        if error["kind"] == "fill_end":
            symbols[position] = (rng.randrange(256), False)
        else:
            flips[position] = 1 << error.get("bit", 0)

    scrambler = Scrambler()
    disparity = -1
    codes = []
    for value, is_control in symbols:
        if case["control"]["scramble"]:
            value = scrambler.symbol(value, is_control)
        code, disparity = encode(value, is_control, disparity)
        codes.append(code)
    for position, mask in flips.items():
        codes[position] ^= mask

    settings = case["link"][link]
    delay = 10 * (settings["delay"] + settings["skew"][lane]) + settings["offset"][lane]
    stream = "".join(str(i & 1) for i in range(delay))
    stream += "".join(format(code, "010b")[::-1] for code in codes)

    # a comma anywhere but in a BS would move the lock
    expected = {delay + 10 * i for i, (value, is_control) in enumerate(symbols) if is_control and value == BS}
    for pattern in ("0011111", "1100000"):
        start = stream.find(pattern)
        while start >= 0:
            if start not in expected:
                raise CaseError(f"link {link} lane {lane}: stray comma at bit {start}")
            start = stream.find(pattern, start + 1)
    return stream


def generate(case):
    frames = make_frames(case)
    rng = random.Random(case["video"]["seed"] + 1)
    links = {}
    for index, link in enumerate("ab"):
        settings = case["link"].setdefault(link, {})
        settings.setdefault("delay", 0)
        settings.setdefault("skew", [rng.randrange(8) for _ in range(4)])
        settings.setdefault("offset", [rng.randrange(40) for _ in range(4)])
        skews_fit = all(0 <= skew <= 7 for skew in settings["skew"])
        if not skews_fit or not all(0 <= bit <= 39 for bit in settings["offset"]):
            raise CaseError(f"link {link}: skews run from 0 to 7 symbols and offsets from 0 to 39 bits")
        if settings["delay"] + 11 > (case["blanking"]["tail"] - 1) * case["line"]["symbols"]:
            raise CaseError(f"link {link}: the tail must outlast the delay of the link")
        columns, places = link_columns(case, frames, index, rng)
        errors = [error for error in case.get("error", []) if error["link"] == link]
        links[link] = [lane_bits(case, columns, link, lane,
                                 [error for error in errors if error["lane"] == lane], places, rng)
                       for lane in range(4)]

    cycles = min(len(stream) for lanes in links.values() for stream in lanes) // 40
    streams = {}
    for link, lanes in links.items():
        words = []
        for cycle in range(cycles):
            word = 0
            for lane, stream in enumerate(lanes):
                word |= int(stream[40 * cycle:40 * cycle + 40][::-1], 2) << 40 * lane
            words.append(word)
        streams[link] = words
    return frames, streams


def stream_path(case, link):
    return case["path"].with_name(f"{case['name']}.link{link}.hex")


def main():
    parser = argparse.ArgumentParser(description="write the link A and B streams of a case")
    parser.add_argument("cases", nargs="+", type=Path)
    arguments = parser.parse_args()

    for path in arguments.cases:
        case = load_case(path)
        _, streams = generate(case)
        for link, words in streams.items():
            lines = [f"// generated by model/edprx_source.py from {path.as_posix()}"]
            lines += [format(word, "040x") for word in words]
            stream_path(case, link).write_text("\n".join(lines) + "\n")
        print(f"{case['name']}: {len(streams['a'])} cycles")
        for link in "ab":
            settings = case["link"][link]
            print(f"  link {link}: delay {settings['delay']}, skew {settings['skew']}, offset {settings['offset']}")


if __name__ == "__main__":
    sys.exit(main())
