#!/usr/bin/env python3
# ==============================================================
# decode_check.py   Decodes the model's NAL output with a standard decoder
# ==============================================================

import sys
from pathlib import Path

import av
import numpy


def read_link(path):
    streams = {}
    for line in Path(path).read_text().split():
        word = int(line, 16)
        chan = (word >> 37) & 3
        keep = (word >> 32) & 15
        data = word & 0xFFFFFFFF
        for byte in range(4):
            if keep & (8 >> byte):
                streams.setdefault(chan, bytearray()).append((data >> (24 - 8 * byte)) & 0xFF)
    return streams


def decode(codec_name, data):
    codec = av.CodecContext.create(codec_name, "r")
    frames = []
    for packet in codec.parse(bytes(data)):
        frames.extend(codec.decode(packet))
    frames.extend(codec.decode(None))
    return [frame.to_ndarray(format="gray") for frame in frames]


def psnr(first, second):
    error = numpy.mean((first.astype(float) - second.astype(float)) ** 2)
    return 99.0 if error == 0 else 10 * numpy.log10(255.0 ** 2 / error)


# Cases and the least luma PSNR of the transcode against the MPEG-2 decode
case_dir = Path(sys.argv[1])
least_psnr = float(sys.argv[2]) if len(sys.argv) > 2 else 30.0
failures = 0

for case in sorted(path for path in case_dir.iterdir() if (path / "expected.hex").exists()):
    inputs = read_link(case / "input.hex")
    outputs = read_link(case / "expected.hex")
    for chan, nal_bytes in sorted(outputs.items()):
        try:
            h264 = decode("h264", nal_bytes)
            mpeg2 = decode("mpeg2video", inputs.get(chan, b""))
        except av.FFmpegError as error:
            print(f"FAIL {case.name} channel {chan}: decoder error {error}")
            failures += 1
            continue
        count = min(len(h264), len(mpeg2))
        if count == 0 or len(h264) != len(mpeg2):
            print(f"FAIL {case.name} channel {chan}: {len(h264)} H.264 frames, {len(mpeg2)} MPEG-2 frames")
            failures += 1
            continue
        worst = min(psnr(h264[index][: mpeg2[index].shape[0]], mpeg2[index]) for index in range(count))
        verdict = "PASS" if worst >= least_psnr else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {case.name} channel {chan}: {count} frames, least luma PSNR {worst:.1f} dB")

print("FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
