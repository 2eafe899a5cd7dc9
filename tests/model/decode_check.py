#!/usr/bin/env python3
# ==============================================================
# decode_check.py   Decodes the model's NAL output with a standard decoder
# ==============================================================

import argparse
import sys
from pathlib import Path

import av
import av.logging
import numpy

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
from xcd_model import cases as model_cases  # noqa: E402
from xcd_model import front as model_front  # noqa: E402

# Least luma PSNR in dB, by case, where the default does not hold
CASE_LEAST = {
    # Field-predicted macroblocks are coded with one frame vector, the mean
    # of two field vectors that the generator draws independently (up to
    # 24 pixels apart), so those macroblocks are far off. Measured 15.9 dB,
    # and 29.2 dB for the B picture without its own field macroblocks.
    "field": 15.0,
}
DEFAULT_LEAST = 30.0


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


def accepted_input(path):
    """MPEG-2 bytes of every channel without the runs that give no picture
    in the front-end model, and the count of runs left out.

    The block gives no output for a damaged or unsupported picture, where
    FFmpeg conceals or skips it, so the reference leaves those runs out.
    Every run of the cases carries its own headers."""
    frontend = model_front.FrontEnd()
    streams = {}
    dropped = {}
    fields = {}
    gaps = {}
    for chan, data, _ended in model_cases.words_to_runs(model_cases.read_hex(path)):
        if chan > 2:
            continue
        pictures = [picture for picture in frontend.feed_access_unit(chan, data) if not picture.error]
        if pictures:
            streams.setdefault(chan, bytearray()).extend(data)
        else:
            dropped[chan] = dropped.get(chan, 0) + 1
        for picture in pictures:
            fields.setdefault(chan, []).append(field_macroblocks(picture))
            gaps.setdefault(chan, [])
            gop = gaps[chan][-1][0][0] + picture.pic["gop_start"] if gaps[chan] else 0
            gaps[chan].append(((gop, picture.pic["temporal_reference"]), gap_macroblocks(picture)))
    return streams, dropped, fields, gaps


def field_macroblocks(picture):
    """Display position and the field-predicted macroblocks of a picture."""
    pic = picture.pic
    found = set()
    if not pic["frame_pred_frame_dct"]:
        for mb in picture.mbs:
            if not mb["intra"] and mb["motion_type"] == 1 and (mb["motion_fwd"] or mb["motion_bwd"]):
                found.add((mb["mb_x"], mb["mb_y"]))
    return pic["temporal_reference"], found


def gap_macroblocks(picture):
    """Addresses of a P or B picture that neither a record nor a skip run
    covers, left between a slice and the next slice of its row."""
    pic = picture.pic
    if pic["coding_type"] == model_front.PIC_I:
        return set()
    covered = set()
    for mb in picture.mbs:
        for x in range(mb["mb_x"] - mb["skip_run"], mb["mb_x"] + 1):
            covered.add((x, mb["mb_y"]))
    return {(x, y) for y in range(pic["mb_height"]) for x in range(pic["mb_width"])} - covered


def decode(codec_name, data):
    """Frames in output order and the decoder's error messages."""
    codec = av.CodecContext.create(codec_name, "r")
    frames = []
    with av.logging.Capture(local=False) as logs:
        # An empty parse flushes the last picture out of the parser
        for packet in codec.parse(bytes(data)) + codec.parse(None):
            frames.extend(codec.decode(packet))
        frames.extend(codec.decode(None))
    errors = [message.strip() for level, _, message in logs if level <= av.logging.ERROR]
    return [frame.to_ndarray(format="gray") for frame in frames], errors


def sequence_parts(data):
    """The stream cut at every sequence header that follows a sequence end
    code or changes the picture size.

    FFmpeg's MPEG-2 decoder drops the last delayed frame of a sequence when
    the next one changes the size, so each such sequence is decoded alone.
    A repeated header of the same size stays in its part, because the B
    pictures of an open GOP behind it use the anchors before it."""
    parts = []
    start = 0
    size = None
    ended = False
    position = data.find(b"\x00\x00\x01")
    while 0 <= position and position + 7 <= len(data):
        code = data[position + 3]
        if code == 0xB7:
            ended = True
        elif code == 0xB3:
            value = int.from_bytes(data[position + 4:position + 7], "big")
            new_size = (value >> 12, value & 0xFFF)
            if size is not None and (ended or new_size != size) and position > start:
                parts.append(data[start:position])
                start = position
            size = new_size
            ended = False
        position = data.find(b"\x00\x00\x01", position + 3)
    parts.append(data[start:])
    return parts


def decode_parts(codec_name, parts):
    frames = []
    errors = []
    for part in parts:
        part_frames, part_errors = decode(codec_name, part)
        frames += part_frames
        errors += part_errors
    return frames, errors


def psnr(first, second):
    error = numpy.mean((first.astype(float) - second.astype(float)) ** 2)
    return 99.0 if error == 0 else 10 * numpy.log10(255.0 ** 2 / error)


def masked_psnr(coded, reference, macroblocks):
    keep = numpy.ones(reference.shape, bool)
    for x, y in macroblocks:
        keep[16 * y:16 * y + 16, 16 * x:16 * x + 16] = False
    if not keep.any():
        return 99.0
    return psnr(coded[keep], reference[keep])


def check_channel(name, chan, nal_bytes, mpeg2_bytes, least, verbose, fields, gaps):
    """Failure messages of one channel, and its per-frame PSNR."""
    problems = []
    h264, h264_errors = decode("h264", nal_bytes)
    mpeg2, mpeg2_errors = decode_parts("mpeg2video", sequence_parts(bytes(mpeg2_bytes)))
    problems += [f"H.264 decoder: {message}" for message in h264_errors]
    if verbose:
        for message in mpeg2_errors:
            print(f"     {name} channel {chan}: MPEG-2 decoder: {message}")
    if len(h264) != len(mpeg2) or not h264:
        problems.append(f"{len(h264)} H.264 frames, {len(mpeg2)} MPEG-2 frames")
        return problems, []
    figures = []
    for index, (coded, reference) in enumerate(zip(h264, mpeg2)):
        # The H.264 frame covers whole macroblocks, the MPEG-2 frame the display size
        if coded.shape[0] < reference.shape[0] or coded.shape[1] < reference.shape[1]:
            problems.append(f"frame {index} is {coded.shape}, the MPEG-2 frame {reference.shape}")
            return problems, figures
        figures.append(psnr(coded[: reference.shape[0], : reference.shape[1]], reference))
    # The content of a slice gap is not defined, and FFmpeg conceals it
    order = sorted(gaps, key=lambda item: item[0])
    if len(order) == len(figures) and any(found for _, found in order):
        for index, ((_, found), coded, reference) in enumerate(zip(order, h264, mpeg2)):
            if found:
                figures[index] = masked_psnr(coded[: reference.shape[0], : reference.shape[1]], reference, found)
        counts = " ".join(str(len(found)) for _, found in order)
        print(f"     {name} channel {chan}: gap macroblocks [{counts}] left out of the luma PSNR")
    # Field-predicted macroblocks carry one frame vector, a known loss
    order = sorted(fields, key=lambda item: item[0])
    if len(order) == len(figures) and any(found for _, found in order):
        masked = [masked_psnr(coded[: reference.shape[0], : reference.shape[1]], reference, found)
                  for (_, found), coded, reference in zip(order, h264, mpeg2)]
        counts = " ".join(str(len(found)) for _, found in order)
        print(f"     {name} channel {chan}: field-predicted macroblocks [{counts}], luma PSNR without them "
              f"[{' '.join(f'{value:.1f}' for value in masked)}] dB")
    worst = min(figures)
    if worst < least:
        problems.append(f"least luma PSNR {worst:.1f} dB below {least:.1f} dB")
    return problems, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", type=Path)
    parser.add_argument("--least", type=float, default=None,
                        help="least luma PSNR for every case, in dB")
    parser.add_argument("--case", action="append", default=[],
                        help="check only this case (may be repeated)")
    parser.add_argument("--exclude", action="append", default=[],
                        help="leave this case out (may be repeated)")
    parser.add_argument("--rule", type=int, choices=(0, 1), default=0,
                        help="range rule of the expected outputs: 0 release 1.0, 1 ECO 1")
    parser.add_argument("--eco-cases", type=Path, default=ROOT / "eco" / "cases",
                        help="ECO 1 outputs of the cases whose output differs from 1.0")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    # PyAV keeps the decoders' log closed unless a level is set
    av.logging.set_level(av.logging.WARNING)

    failures = 0
    found = sorted(path for path in args.cases.iterdir() if (path / "expected.hex").exists())
    missing = set(args.case) - {path.name for path in found}
    if missing:
        print(f"FAIL no case {' '.join(sorted(missing))} in {args.cases}")
        return 1
    selected = [path for path in found if (not args.case or path.name in args.case)
                and path.name not in args.exclude]
    if not selected:
        print(f"FAIL no case to check in {args.cases}")
        return 1
    for case in selected:
        inputs, dropped, fields, gaps = accepted_input(case / "input.hex")
        # With the rule, a case without an ECO 1 output keeps its 1.0 output
        expected = case / "expected.hex"
        if args.rule and (args.eco_cases / case.name / "expected.hex").exists():
            expected = args.eco_cases / case.name / "expected.hex"
        outputs = read_link(expected)
        least = args.least if args.least is not None else CASE_LEAST.get(case.name, DEFAULT_LEAST)
        for chan, nal_bytes in sorted(outputs.items()):
            try:
                problems, figures = check_channel(case.name, chan, nal_bytes, inputs.get(chan, b""),
                                                  least, args.verbose, fields.get(chan, []),
                                                  gaps.get(chan, []))
            except av.FFmpegError as error:
                problems, figures = [f"decoder error {error}"], []
            frames = " ".join(f"{value:.1f}" for value in figures)
            verdict = "FAIL" if problems else "PASS"
            failures += bool(problems)
            note = f", {dropped[chan]} runs without a picture" if dropped.get(chan) else ""
            if args.rule:
                note += ", ECO 1 output" if expected.parent != case else ", same as 1.0"
            print(f"{verdict} {case.name} channel {chan}: {len(figures)} frames{note}, "
                  f"luma PSNR [{frames}] dB")
            for problem in problems:
                print(f"     {problem}")

    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
