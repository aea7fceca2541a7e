#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from edprx_model import read_stream, run_link
from edprx_source import load_case, stream_path

case = load_case(sys.argv[1])
result = run_link(read_stream(stream_path(case, "a")), case["control"]["scramble"], 40)
if not result["frames"]:
    sys.exit(f"{sys.argv[1]}: the model finds no frame on link A")
print(f"// link A cycles of each frame's start and end, from the model on {sys.argv[1]}")
for frame in result["frames"]:
    print(f"{frame[0]['start']:x} {frame[-1]['end']:x}")
