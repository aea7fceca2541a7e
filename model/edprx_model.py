#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from edprx_source import BE, BS, FE, FS, SR, Scrambler, decode_table, encode, generate, load_case, stream_path

COMMAS = (0b1111100, 0b0000011)
FRAME_START = 1 << 0
LINE_START = 1 << 1
LINE_END = 1 << 2
FRAME_END = 1 << 3
ERROR = 1 << 6
COMPARED = 0xFF0F
TABLE = decode_table()

# PCI Express 1.x scrambler output for zero data after a reset
KEYSTREAM = bytes.fromhex("ff17c014b2e70282726e28a6be6dbf8d")


class Lane:
    def __init__(self, scramble):
        self.scramble = scramble
        self.previous = 0
        self.last_comma = None
        self.position = None
        self.disparity = None
        self.scrambler = Scrambler()
        self.ready = not scramble

    def step(self, bits):
        window = self.previous | bits << 40
        self.previous = bits

        # comma search and lock
        relock = False
        comma = next((p for p in range(40) if window >> p & 0x7F in COMMAS), None)
        if comma is not None:
            if comma == self.last_comma and comma != self.position:
                relock = self.position is not None
                self.position = comma
                self.disparity = None
                self.ready = not self.scramble
            self.last_comma = comma
        if self.position is None:
            return None, relock

        group = window >> self.position
        return [self.symbol(group >> 10 * slot & 0x3FF, slot) for slot in range(4)], relock

    def symbol(self, code, slot):
        entry = TABLE.get(code)
        if entry is None:
            # an invalid code is taken as data byte 0, which no case lets reach the output
            value, control, error = 0, False, True
            six = code & 0x3F
            four = code >> 6
            for block, ones, plus, minus in ((six, 3, 0x38, 0x07), (four, 2, 0xC, 0x3)):
                count = bin(block).count("1")
                if count > ones or block == plus:
                    self.disparity = 1
                elif count < ones or block == minus:
                    self.disparity = -1
        else:
            value, control, after = entry
            error = False
            if self.disparity in after:
                self.disparity = after[self.disparity]
            else:
                error = self.disparity is not None
                self.disparity = next(iter(after.values())) if len(after) == 1 else None

        if self.scramble:
            value = self.scrambler.symbol(value, control, slot)
            if control and value == SR and slot == 0:
                self.ready = True
        return value, control, error


def is_marker(symbol):
    value, control, _ = symbol
    return control and value in (BS, SR)


class Link:
    def __init__(self, scramble, depth):
        self.lanes = [Lane(scramble) for _ in range(4)]
        self.depth = depth
        self.fifos = [[] for _ in range(4)]
        self.started = [False] * 4
        self.reading = False
        self.restarts = 0
        self.lock_cycles = [None] * 4

    def restart(self):
        self.fifos = [[] for _ in range(4)]
        self.started = [False] * 4
        self.reading = False
        self.restarts += 1

    def step(self, cycle, word):
        groups = []
        restart = False
        for index, lane in enumerate(self.lanes):
            group, relock = lane.step(word >> 40 * index & (1 << 40) - 1)
            if group is not None and self.lock_cycles[index] is None:
                self.lock_cycles[index] = cycle
            restart |= relock
            groups.append(group)

        # The aligner reads an entry written in an earlier cycle, then writes this one. Each entry
        # keeps the readiness of its lane's descrambler, so that readiness leaves with its symbols.
        aligned = None
        ready = False
        if self.reading:
            entries = [fifo.pop(0) for fifo in self.fifos]
            aligned = [group for group, _ in entries]
            ready = all(lane_ready for _, lane_ready in entries)
            markers = [is_marker(group[0]) for group in aligned]
            if any(markers) and not all(markers):
                restart = True
        if restart:
            self.restart()
            return None, False

        for index, group in enumerate(groups):
            if group is None:
                continue
            if not self.started[index] and is_marker(group[0]):
                self.started[index] = True
            if self.started[index]:
                self.fifos[index].append((group, self.lanes[index].ready))
        if any(len(fifo) > self.depth for fifo in self.fifos):
            self.restart()
            return None, False
        if all(self.started):
            self.reading = True
        return aligned, ready


class Unpacker:
    def __init__(self):
        self.state = "hunt"
        self.armed = False
        self.ready = False
        self.number = 0
        self.line = None
        self.ended = None
        self.after_marker = False
        self.lines = []
        self.counting = False
        self.code_errors = 0
        self.vote_errors = 0
        self.unexpected = 0

    def reset(self):
        self.state = "hunt"
        self.armed = False
        self.line = None
        self.ended = None
        self.after_marker = False

    def step(self, cycle, aligned, ready):
        # a VB-ID flag descrambled before the SR is random, so only ready symbols arm a frame start
        self.ready = ready
        if not ready:
            self.armed = False
        for slot in range(4):
            symbols = [group[slot] for group in aligned]
            controls = [value for value, is_control, _ in symbols if is_control]
            decided = next((value for value in set(controls) if controls.count(value) >= 3), None)
            disagree = bool(controls) and (len(controls) < 4 or len(set(controls)) > 1)
            errors = sum(symbol[2] for symbol in symbols)
            if self.counting:
                self.code_errors += errors
                self.vote_errors += disagree
            self.slot(cycle, slot, decided, symbols, errors > 0 or disagree and decided is None)

    def slot(self, cycle, slot, decided, symbols, error):
        vertical_id = self.after_marker and slot == 1
        self.after_marker = False
        if slot == 0 and decided in (BS, SR):
            self.end_line(cycle)
            self.state = "blank"
            self.after_marker = True
            return

        # vertical blanking flag of VB-ID, by three lanes of four
        if vertical_id and decided is None:
            if sum(value & 1 for value, _, _ in symbols) >= 3:
                if self.ended is not None:
                    self.ended["frame_end"] = True
                self.armed = self.ready
            return

        if self.state == "hunt":
            return
        if decided is None:
            if self.state == "active":
                self.line["bytes"].append([value for value, _, _ in symbols])
                self.line["errors"].append(error)
            return
        if decided == BE and self.state == "blank":
            self.state = "active"
            self.number = 0 if self.armed else self.number + 1
            self.line = {"frame_start": self.armed, "frame_end": False, "number": self.number,
                         "start": cycle, "bytes": [], "errors": []}
            self.armed = False
        elif decided == FS and self.state == "active":
            self.state = "fill"
        elif decided == FE and self.state == "fill":
            self.state = "active"
        elif self.counting:
            self.unexpected += 1

    def end_line(self, cycle):
        self.ended = None
        if self.line is not None and self.line["bytes"]:
            self.line["end"] = cycle
            self.lines.append(self.line)
            self.ended = self.line
        self.line = None


def words(line):
    count = len(line["bytes"])
    result = []
    for first in range(0, count, 4):
        chunk = line["bytes"][first:first + 4]
        lanes = []
        for lane in range(4):
            value = 0
            for index in range(4):
                value = value << 8 | (chunk[index][lane] if index < len(chunk) else 0)
            lanes.append(value)
        marker = (line["number"] & 0xFF) << 8
        if first == 0:
            marker |= LINE_START | (FRAME_START if line["frame_start"] else 0)
        if first + 4 >= count:
            marker |= LINE_END | (len(chunk) - 1) << 4 | (FRAME_END if line["frame_end"] else 0)
        if any(line["errors"][first:first + 4]):
            marker |= ERROR
        result.append((lanes, marker))
    return result


def run_link(words_in, scramble, depth):
    link = Link(scramble, depth)
    unpacker = Unpacker()
    ready = []
    restarts = 0
    for cycle, word in enumerate(words_in):
        aligned, is_ready = link.step(cycle, word)
        ready.append(is_ready)
        if link.restarts != restarts:
            restarts = link.restarts
            unpacker.reset()
        if aligned is not None:
            unpacker.counting = any(ready)
            unpacker.step(cycle, aligned, is_ready)
    frames = []
    current = None
    for line in unpacker.lines:
        if line["frame_start"]:
            current = [line]
        elif current is not None:
            current.append(line)
        if current is not None and line["frame_end"]:
            frames.append(current)
            current = None
    counts = {
        "code_errors": unpacker.code_errors,
        "vote_errors": unpacker.vote_errors,
        "unexpected": unpacker.unexpected,
        "restarts": link.restarts,
    }
    return {"frames": frames, "ready": ready, "locks": link.lock_cycles, "counts": counts}


def pair_frames(result_a, result_b):
    # ideal buffer, pairing in order the frames that start and end while both links are ready
    segment = []
    number = 0
    for cycle, (ready_a, ready_b) in enumerate(zip(result_a["ready"], result_b["ready"])):
        both = ready_a and ready_b
        if both and (cycle == 0 or segment[-1] is None):
            number += 1
        segment.append(number if both else None)

    def eligible(frames):
        chosen = {}
        for frame in frames:
            start = frame[0]["start"] - 1
            end = frame[-1]["end"]
            if start >= 0 and segment[start] is not None and segment[start] == segment[end]:
                chosen.setdefault(segment[start], []).append(frame)
        return chosen

    frames_a = eligible(result_a["frames"])
    frames_b = eligible(result_b["frames"])
    pairs = []
    for key in sorted(set(frames_a) & set(frames_b)):
        pairs += list(zip(frames_a[key], frames_b[key]))
    return pairs


def reinterleave(frame_a, frame_b, bits):
    if len(frame_a) != len(frame_b):
        return None
    component = bits // 3
    beats = []
    for line_a, line_b in zip(frame_a, frame_b):
        words_a = words(line_a)
        words_b = words(line_b)
        if len(words_a) != len(words_b):
            return None
        if any(marker_a & COMPARED != marker_b & COMPARED
               for (_, marker_a), (_, marker_b) in zip(words_a, words_b)):
            return None

        # one bit stream per lane, in the order A0 to A3, B0 to B3
        streams = []
        for line_words in (words_a, words_b):
            for lane in range(4):
                stream = ""
                for lanes, marker in line_words:
                    valid = 4 if not marker & LINE_END else (marker >> 4 & 3) + 1
                    stream += format(lanes[lane], "032b")[:8 * valid]
                streams.append(stream)
        count = min(len(stream) for stream in streams) // bits

        for index in range(count):
            value = 0
            for lane, stream in enumerate(streams):
                pixel = stream[index * bits:(index + 1) * bits]
                for color in range(3):
                    field = int(pixel[color * component:(color + 1) * component], 2) << 10 - component
                    value |= field << 30 * lane + 10 * (2 - color)
            flags = (index == 0) << 2 | (index == count - 1) << 1
            beats.append([flags, value])
    if not beats:
        return None
    beats[0][0] |= 8
    beats[-1][0] |= 1
    return [tuple(beat) for beat in beats]


def crc(beats, bits):
    component = bits // 3
    values = [0, 0, 0]
    for _, data in beats:
        for pixel in range(8):
            for color in range(3):
                field = data >> 30 * pixel + 10 * (2 - color) & 0x3FF
                for bit in range(9, 9 - component, -1):
                    feedback = (values[color] >> 15 ^ field >> bit) & 1
                    values[color] = values[color] << 1 & 0xFFFF
                    if feedback:
                        values[color] ^= 0x8005
    return tuple(values)


def read_stream(path):
    return [int(line, 16) for line in Path(path).read_text().split("\n")
            if line.strip() and not line.startswith("//")]


def run_model(path_a, path_b, bits, scramble, depth=40):
    results = {"a": run_link(read_stream(path_a), scramble, depth),
               "b": run_link(read_stream(path_b), scramble, depth)}
    frames = []
    mismatches = 0
    for frame_a, frame_b in pair_frames(results["a"], results["b"]):
        beats = reinterleave(frame_a, frame_b, bits)
        if beats is None:
            mismatches += 1
        else:
            frames.append(beats)
    return results, frames, mismatches


def beats_text(frames, source):
    lines = [f"// generated by model/edprx_model.py from {source}"]
    lines += [f"{flags:x}{data:060x}" for frame in frames for flags, data in frame]
    return "\n".join(lines) + "\n"


def crc_text(frames, bits, source):
    lines = [f"// generated by model/edprx_model.py from {source}"]
    lines += ["{:04x}{:04x}{:04x}".format(*crc(frame, bits)) for frame in frames]
    return "\n".join(lines) + "\n"


def summary(results, frames, mismatches):
    for link, result in results.items():
        ready = next((cycle for cycle, value in enumerate(result["ready"]) if value), None)
        first = result["frames"][0][0]["start"] if result["frames"] else None
        counts = ", ".join(f"{value} {key.replace('_', ' ')}" for key, value in result["counts"].items())
        print(f"  link {link}: lanes locked at cycles {result['locks']}, ready at {ready}, "
              f"{len(result['frames'])} frames from cycle {first}, {counts}")
    beats = sum(len(frame) for frame in frames)
    print(f"  output: {len(frames)} frames, {beats} beats, {mismatches} marker mismatches")


def expected_frames(frames, bits):
    component = bits // 3
    result = []
    for frame in frames:
        beats = []
        for row_number, row in enumerate(frame):
            count = len(row) // 8
            for index in range(count):
                value = 0
                for pixel, colors in enumerate(row[8 * index:8 * index + 8]):
                    for color, level in enumerate(colors):
                        value |= level << 10 - component << 30 * pixel + 10 * (2 - color)
                flags = ((index == 0) << 2 | (index == count - 1) << 1
                         | (index == 0 and row_number == 0) << 3
                         | (index == count - 1 and row_number == len(frame) - 1))
                beats.append((flags, value))
        result.append(beats)
    return result


def case_files(case):
    return {kind: case["path"].with_name(f"{case['name']}.{kind}.hex") for kind in ("beats", "crc")}


def vectors(path):
    case = load_case(path)
    bits = case["control"]["format"]
    source = f"the streams of {Path(path).as_posix()}"
    results, frames, mismatches = run_model(stream_path(case, "a"), stream_path(case, "b"),
                                            bits, case["control"]["scramble"])
    files = case_files(case)
    files["beats"].write_text(beats_text(frames, source))
    files["crc"].write_text(crc_text(frames, bits, source))
    print(f"{case['name']}:")
    summary(results, frames, mismatches)


def check(path, stream_a=None, stream_b=None):
    case = load_case(path)
    bits = case["control"]["format"]
    pixels, _ = generate(case)
    path_a = stream_a or stream_path(case, "a")
    path_b = stream_b or stream_path(case, "b")
    results, frames, mismatches = run_model(path_a, path_b, bits, case["control"]["scramble"])
    print(f"{case['name']}:")
    summary(results, frames, mismatches)
    failures = []

    expected = expected_frames(pixels, bits)
    if len(frames) != len(expected):
        failures.append(f"{len(frames)} frames out, {len(expected)} expected")
    for number, (got, wanted) in enumerate(zip(frames, expected)):
        if len(got) != len(wanted):
            failures.append(f"frame {number}: {len(got)} beats, {len(wanted)} expected")
            continue
        for beat, ((flags, data), (flags_wanted, data_wanted)) in enumerate(zip(got, wanted)):
            if flags != flags_wanted:
                failures.append(f"frame {number} beat {beat}: flags {flags:x}, expected {flags_wanted:x}")
            difference = data ^ data_wanted
            if difference:
                pixel = (difference.bit_length() - 1) // 30
                failures.append(f"frame {number} beat {beat} pixel {pixel}: "
                                f"{data >> 30 * pixel & (1 << 30) - 1:08x}, "
                                f"expected {data_wanted >> 30 * pixel & (1 << 30) - 1:08x}")

    # errors must be seen where they were put and nowhere else
    for link in "ab":
        kinds = {error["kind"] for error in case.get("error", []) if error["link"] == link}
        counts = results[link]["counts"]
        wanted = {
            "code_errors": bool(kinds & {"maud_bit", "pixel_bit"}),
            "vote_errors": "fill_end" in kinds,
            "unexpected": False,
            "restarts": False,
        }
        for key, nonzero in wanted.items():
            if bool(counts[key]) != nonzero:
                failures.append(f"link {link}: {counts[key]} {key.replace('_', ' ')}, "
                                f"expected {'some' if nonzero else 'none'}")

    # the committed vectors must be what the model writes now
    if stream_a is None and stream_b is None:
        source = f"the streams of {Path(path).as_posix()}"
        files = case_files(case)
        for kind, text in (("beats", beats_text(frames, source)), ("crc", crc_text(frames, bits, source))):
            if not files[kind].exists():
                failures.append(f"{files[kind]} is missing")
            elif files[kind].read_text() != text:
                failures.append(f"{files[kind]} differs from the model")

    for failure in failures[:10]:
        print(f"  FAIL {failure}")
    if len(failures) > 10:
        print(f"  ... {len(failures) - 10} more")
    return not failures


def check_scrambler():
    scrambler = Scrambler()
    scrambler.symbol(SR, True)
    keystream = bytes(scrambler.symbol(0, False) for _ in KEYSTREAM)
    print("scrambler:")
    print(f"  keystream after SR: {keystream.hex(' ')}")
    if keystream != KEYSTREAM:
        print(f"  FAIL expected {KEYSTREAM.hex(' ')}")
        return False

    # an SR outside slot 0 steps the lane's descrambler like any control symbol
    lane = Lane(True)
    code, _ = encode(SR, True, -1)
    lane.symbol(code, 2)
    stepped = Scrambler()
    stepped.symbol(BS, True)
    print(f"  lane state after an SR in slot 2: {lane.scrambler.state:04x}, ready {lane.ready}")
    if lane.scrambler.state != stepped.state or lane.ready:
        print(f"  FAIL expected {stepped.state:04x}, not ready")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="edprx reference model")
    parser.add_argument("--check", nargs="+", type=Path, metavar="CASE",
                        help="check the scrambler, then run the model on each case's streams and compare with the case's own pixels")
    parser.add_argument("--vectors", nargs="+", type=Path, metavar="CASE",
                        help="write each case's beats and CRC files from its streams")
    parser.add_argument("--linka", type=Path, help="link A stream in place of the case's own")
    parser.add_argument("--linkb", type=Path, help="link B stream in place of the case's own")
    parser.add_argument("streams", nargs="*", type=Path, metavar="STREAM", help="link A and link B streams")
    parser.add_argument("--format", type=int, choices=(24, 30), default=24)
    parser.add_argument("--no-scramble", action="store_true")
    parser.add_argument("--depth", type=int, default=40, help="lane FIFO depth in entries")
    parser.add_argument("--beats", type=Path)
    parser.add_argument("--crc", type=Path)
    arguments = parser.parse_args()

    if arguments.vectors:
        for path in arguments.vectors:
            vectors(path)
        return 0

    if arguments.check:
        good = check_scrambler()
        passed = int(good)
        failed = int(not good)
        for path in arguments.check:
            try:
                good = check(path, arguments.linka, arguments.linkb)
            except Exception as error:
                print(f"{path.stem}:\n  FAIL {type(error).__name__}: {error}")
                good = False
            passed += good
            failed += not good
        print(f"{passed} passed, {failed} failed")
        return 1 if failed else 0

    if len(arguments.streams) != 2:
        parser.error("give two streams, --check or --vectors")
    results, frames, mismatches = run_model(*arguments.streams, arguments.format,
                                            not arguments.no_scramble, arguments.depth)
    source = " and ".join(path.as_posix() for path in arguments.streams)
    if arguments.beats:
        arguments.beats.write_text(beats_text(frames, source))
    if arguments.crc:
        arguments.crc.write_text(crc_text(frames, arguments.format, source))
    summary(results, frames, mismatches)
    return 0


if __name__ == "__main__":
    sys.exit(main())
