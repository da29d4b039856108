#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from extender_model import crc, line_code  # noqa: E402


def rd_bit(rd):
    return 1 if rd > 0 else 0


def rd_value(bit):
    return line_code.RD_PLUS if bit else line_code.RD_MINUS


def write_codec(out, corrupt):
    lines = []
    for rd in (0, 1):
        for byte in range(256):
            code, rd_next = line_code.encode(byte, rd_value(rd))
            lines.append((0 << 20) | (rd << 19) | (byte << 11) | (code << 1) | rd_bit(rd_next))
        for byte in line_code.CONTROL_CODES:
            code, rd_next = line_code.encode(byte, rd_value(rd), control=True)
            lines.append((1 << 20) | (rd << 19) | (byte << 11) | (code << 1) | rd_bit(rd_next))
    if corrupt == "enc":
        lines[100] ^= 1 << 1
    (out / "enc.mem").write_text("".join(f"{word:06x}\n" for word in lines))

    lines = []
    for rd in (0, 1):
        for code in range(1024):
            byte, control, rd_next, code_err, disp_err = line_code.decode(code, rd_value(rd))
            lines.append((rd << 22) | (code << 12) | (byte << 4) | (int(control) << 3)
                         | (int(code_err) << 2) | (int(disp_err) << 1) | rd_bit(rd_next))
    if corrupt == "dec":
        lines[777] ^= 1 << 1
    (out / "dec.mem").write_text("".join(f"{word:06x}\n" for word in lines))

    lines = []
    for state in range(256):
        for byte in range(256):
            lines.append((state << 16) | (byte << 8) | crc.crc8([byte], state))
    if corrupt == "crc":
        lines[4242] ^= 1
    (out / "crc.mem").write_text("".join(f"{word:06x}\n" for word in lines))


def input_frame(lane, bx, rng):
    stubs = [rng.getrandbits(36) for _ in range(4)]
    payload = sum(stub << (36 * (3 - slot)) for slot, stub in enumerate(stubs)).to_bytes(18, "big")
    header = (bx << 28) | (int(bx < 20) << 27) | (1 << 26) | (0xF << 22) | (lane << 17)
    header |= crc.frame_crc((header >> 8).to_bytes(4, "big"), payload)
    return header, stubs, list(header.to_bytes(5, "big")) + list(payload)


def encode_chars(body, rd):
    """K28.5 and 23 bytes, returning the codes and the disparity before each character."""
    codes, before = [], []
    code, rd_next = line_code.encode(line_code.K28_5, rd, control=True)
    codes.append(code)
    before.append(rd)
    rd = rd_next
    for byte in body:
        code, rd_next = line_code.encode(byte, rd)
        codes.append(code)
        before.append(rd)
        rd = rd_next
    return codes, before, rd


def write_rx_stream(out, lane, frames, seed, errors, name="rx"):
    """Back-to-back input frames as a bit list, with the frames the mailbox must show.

    errors maps a frame index to code, disparity, crc or framing."""
    rng = random.Random(seed)
    rd = line_code.RD_MINUS
    bits, expected = [], []
    for index in range(frames):
        bx = (index * 20) % 3564
        header, stubs, body = input_frame(lane, bx, rng)
        kind = errors.get(index, "")
        crc_ok = code_ok = 1   # crc_ok 2 is not checked
        if kind == "crc":
            body[4] ^= 0x5A
            header ^= 0x5A
            crc_ok = 0
        if kind == "disparity":
            # D.0.0 alternates in both sub-blocks, so the wrong-disparity code differs
            body[8] = 0x00
            stubs = None
        codes, before, rd = encode_chars(body, rd)
        if kind == "code":
            codes[12] = 0b1111111111
            code_ok = 0
        elif kind == "disparity":
            codes[9] = line_code.encode(0x00, -before[9])[0]
            code_ok = 0
        elif kind == "framing":
            del codes[15]
        start = len(bits)
        for code in codes:
            bits.extend((code >> (9 - i)) & 1 for i in range(10))
        present = int(kind != "framing")
        check_stubs = int(kind not in ("code", "disparity"))
        if not check_stubs:
            crc_ok = 2
        expected.append((start, present, check_stubs, crc_ok, code_ok, header, stubs or [0, 0, 0, 0]))
    (out / f"{name}_bits.mem").write_text("".join(f"{bit}\n" for bit in bits))
    lines = []
    for start, present, check_stubs, crc_ok, code_ok, header, stubs in expected:
        lines.append(f"{start:05x} {present:x} {check_stubs:x} {crc_ok:x} {code_ok:x} {header:010x} "
                     + " ".join(f"{stub:09x}" for stub in stubs) + "\n")
    (out / f"{name}_frames.mem").write_text("".join(lines))


def write_equiv_stream(out, frames, seed):
    """Frames with every kind of line and frame error, idles and noise, for the equivalence runs."""
    rng = random.Random(seed)
    rd = line_code.RD_MINUS
    bits = []
    kinds = ["", "code", "disparity", "crc", "drop", "repeat", "control", "comma", "k28", "all_control",
             "idle", "noise"]
    weights = [60, 3, 3, 3, 3, 3, 3, 3, 2, 1, 3, 2]
    for index in range(frames):
        _, _, body = input_frame(rng.randrange(24), (index * 20) % 3564, rng)
        kind = rng.choices(kinds, weights)[0]
        if kind == "crc":
            body[rng.randrange(23)] ^= 1 << rng.randrange(8)
        codes, before, rd = encode_chars(body, rd)
        place = rng.randrange(1, 24)
        if kind == "code":
            codes[place] = rng.choice([0b1111111111, 0, 0b1111000000, 0b0000011111, rng.randrange(1024)])
        elif kind == "disparity":
            codes[place] = line_code.encode(body[place - 1], -before[place])[0]
        elif kind == "drop":
            del codes[place]
        elif kind == "repeat":
            codes.insert(place, codes[place])
        elif kind == "control":
            codes[place] = line_code.encode(rng.choice(line_code.CONTROL_CODES), before[place], control=True)[0]
        elif kind == "comma":
            codes[place] = line_code.encode(line_code.K28_5, before[place], control=True)[0]
        elif kind == "k28":
            byte = (rng.randrange(8) << 5) | 28
            codes[place] = line_code.encode(byte, rng.choice([-1, 1]), control=True)[0]
        elif kind == "all_control":
            codes = [line_code.encode(rng.choice(line_code.CONTROL_CODES), rng.choice([-1, 1]), control=True)[0]
                     for _ in codes]
        for code in codes:
            bits.extend((code >> (9 - i)) & 1 for i in range(10))
        if kind == "idle":
            for _ in range(rng.randrange(1, 4)):
                code, rd = line_code.encode(rng.randrange(256), rd)
                bits.extend((code >> (9 - i)) & 1 for i in range(10))
        elif kind == "noise":
            bits.extend(rng.randrange(2) for _ in range(rng.randrange(1, 400)))
    (out / "equiv_bits.mem").write_text("".join(f"{bit}\n" for bit in bits))
    (out / "equiv_bits.count").write_text(f"{len(bits)}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--corrupt", choices=["enc", "dec", "crc", "frames"], default=None)
    parser.add_argument("--equiv-frames", type=int, default=0)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    if args.equiv_frames:
        write_equiv_stream(args.out, args.equiv_frames, 7)
        return
    write_codec(args.out, args.corrupt)
    errors = {130: "code", 134: "disparity", 138: "crc", 142: "framing"}
    write_rx_stream(args.out, 5, 170, 1, errors)
    if args.corrupt == "frames":
        path = args.out / "rx_frames.mem"
        lines = path.read_text().splitlines()
        fields = lines[150].split()
        fields[6] = f"{int(fields[6], 16) ^ 0x100:09x}"
        lines[150] = " ".join(fields)
        path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
