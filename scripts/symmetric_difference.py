#!/usr/bin/env python3
"""Stepping A's expected words against A1's, and B's against B1's, case by case."""

import argparse
import importlib
import pathlib
import sys

STIMULUS = ("in.hex", "ready.hex")
OUT_RESET = 1 << 38
OUT_END = 1 << 37
KIND_LLR = 0
KIND_RESPONSE = 1
KIND_STATUS = 2
STATUS_MOD16 = 1 << 13


def symmetric_range(data):
    for k in range(4):
        if (data >> (8 * k)) & 0xFF == 0x80:
            data |= 1 << (8 * k)
    return data


def bytes_of(data):
    return [(data >> (8 * k)) & 0xFF for k in range(4)]


class Pair:
    """One case of one stepping: the base files and the changed ones, each a name-to-text table."""

    def __init__(self, label, case, base, changed):
        self.label = label
        self.case = case
        self.base = base
        self.changed = changed
        self.faults = []
        self.lanes = {"QPSK": [0] * 4, "16QAM": [0] * 4, "cut by a reset": [0] * 4}
        self.kept = {KIND_RESPONSE: 0, KIND_STATUS: 0}

    def fault(self, text):
        self.faults.append(f"{self.label} {self.case}: {text}")

    def compare(self):
        for name in STIMULUS + ("smp.hex",):
            if name not in self.base or name not in self.changed:
                self.fault(f"{name} missing")
            elif self.base[name] != self.changed[name]:
                self.fault(f"{name} differs, but the change keeps every input and every cycle")
        if "out.hex" not in self.base or "out.hex" not in self.changed:
            self.fault("out.hex missing")
            return
        base = self.base["out.hex"].splitlines()
        changed = self.changed["out.hex"].splitlines()
        if len(base) != len(changed):
            self.fault(f"out.hex has {len(changed)} lines, the base {len(base)}")
            return
        if base[0] != changed[0]:
            self.fault("out.hex header differs")
        lines = [(int(a, 16), int(b, 16)) for a, b in zip(base[1:], changed[1:])]
        modes = self.modes([line for line, _ in lines])

        for index, ((old, new), mode) in enumerate(zip(lines, modes), start=2):
            if old >> 32 != new >> 32:
                self.fault(f"out.hex line {index}: cycles, flags or tag differ ({old:026x} against {new:026x})")
                continue
            if old & (OUT_RESET | OUT_END):
                if old != new:
                    self.fault(f"out.hex line {index}: reset or end line differs")
                continue
            kind = (old >> 32) & 3
            data = old & 0xFFFFFFFF
            expected = symmetric_range(data) if kind == KIND_LLR else data
            if new & 0xFFFFFFFF != expected:
                self.fault(f"out.hex line {index}: kind {kind} word {new & 0xFFFFFFFF:08x}, "
                           f"expected {expected:08x} from the base's {data:08x}")
                continue
            if kind == KIND_LLR:
                for k, value in enumerate(bytes_of(data)):
                    self.lanes[mode][k] += value == 0x80
            elif kind in self.kept and 0x80 in bytes_of(data):
                self.kept[kind] += 1

    @staticmethod
    def modes(lines):
        """Each line's subframe mode, from the status word that closes its read-out."""
        modes = [None] * len(lines)
        mode = "cut by a reset"
        for index in range(len(lines) - 1, -1, -1):
            line = lines[index]
            if line & (OUT_RESET | OUT_END):
                mode = "cut by a reset"
            elif (line >> 32) & 3 == KIND_STATUS:
                mode = "16QAM" if line & STATUS_MOD16 else "QPSK"
            modes[index] = mode
        return modes

    def summary(self):
        qpsk = self.lanes["QPSK"]
        qam = self.lanes["16QAM"]
        text = (f"{self.label:6} {self.case:16} LLR bytes changed: QPSK {sum(qpsk):5} {qpsk[:2]}, "
                f"16QAM {sum(qam):5} {qam}")
        cut = self.lanes["cut by a reset"]
        if sum(cut):
            text += f", cut by a reset {sum(cut)} {cut}"
        return (text + f"; kept with a 0x80 byte: {self.kept[KIND_RESPONSE]} responses, "
                f"{self.kept[KIND_STATUS]} status words")


def read_folder(folder, fallback=None):
    files = {}
    for name in STIMULUS + ("smp.hex", "out.hex"):
        path = folder / name
        if not path.exists() and fallback is not None and name in STIMULUS:
            path = fallback / name
        if path.exists():
            files[name] = path.read_text()
    return files


def model_files(generator, case, stepping):
    """A case's files from the copy's model with the symmetric range off."""
    generator.SYMMETRIC_RANGE = False
    build = next((build for build in generator.CASES if build.__name__ == case), None)
    if build is None:
        return {}
    return build(stepping).files()


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", type=pathlib.Path, help="stepping A's tests/cases, with stepping B's in stepping_b")
    parser.add_argument("a1", type=pathlib.Path, help="A1's copy")
    parser.add_argument("b1", type=pathlib.Path, help="B1's copy")
    options = parser.parse_args(arguments)

    # Cases come from A1's copy, and every case of stepping A must be there
    a1_cases = options.a1 / "tests" / "cases"
    b1_cases = options.b1 / "tests" / "cases" / "stepping_b"
    cases = sorted(path.parent.name for path in a1_cases.glob("*/out.hex"))
    missing = sorted(path.parent.name for path in options.base.glob("*/out.hex") if path.parent.name not in cases)
    faults = [f"A1's copy lacks case {name}" for name in missing]

    # New cases are compared with the copy's own model, which both copies must share
    for path in sorted((options.a1 / "model").glob("*.py")):
        other = options.b1 / "model" / path.name
        if not other.exists() or other.read_bytes() != path.read_bytes():
            faults.append(f"B1's copy has another {path.relative_to(options.a1)}")
    sys.path.insert(0, str((options.a1 / "model").resolve()))
    generator = importlib.import_module("gen_cases")
    extra_cases = {build.__name__ for build in importlib.import_module("gen_extra_cases").CASES}

    pairs = []
    for case in cases:
        for label, stepping, base_folder, changed_folder in (
                ("A/A1", "a", options.base / case, a1_cases / case),
                ("B/B1", "b", options.base / "stepping_b" / case, b1_cases / case)):
            # Stepping B's folders read missing stimulus from stepping A's folder in the project, as the testbench does
            fallback = options.base / case if stepping == "b" else None
            if stepping == "b" and case in extra_cases and not (base_folder / "out.hex").exists():
                print(f"{label:6} {case:16} stepping A's case only")
                continue
            if (base_folder / "out.hex").exists():
                base = read_folder(base_folder, fallback)
            else:
                base = model_files(generator, case, stepping)
                if not base:
                    faults.append(f"{label} {case}: no base files and no case of that name in the model")
                    continue
            pair = Pair(label, case, base, read_folder(changed_folder, fallback))
            pair.compare()
            print(pair.summary())
            faults += pair.faults
            pairs.append(pair)

    # The vectors must reach 0x80 in every LLR lane of both modes, and in words that keep it
    for label in ("A/A1", "B/B1"):
        chosen = [pair for pair in pairs if pair.label == label]
        qpsk = [sum(pair.lanes["QPSK"][k] for pair in chosen) for k in range(4)]
        qam = [sum(pair.lanes["16QAM"][k] for pair in chosen) for k in range(4)]
        responses = sum(pair.kept[KIND_RESPONSE] for pair in chosen)
        statuses = sum(pair.kept[KIND_STATUS] for pair in chosen)
        print(f"{label:6} {'all cases':16} LLR bytes changed: QPSK {sum(qpsk):5} {qpsk[:2]}, 16QAM {sum(qam):5} {qam}; "
              f"kept with a 0x80 byte: {responses} responses, {statuses} status words")
        if 0 in qpsk[:2] or 0 in qam:
            faults.append(f"{label}: some LLR byte lane of QPSK or 16QAM never changes")
        if qpsk[2:] != [0, 0]:
            faults.append(f"{label}: QPSK LLR bytes 2 and 3 hold -128")
        if responses == 0 or statuses == 0:
            faults.append(f"{label}: no response or no status word holds a 0x80 byte")

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    print(f"{'FAIL' if faults else 'PASS'}: {len(pairs)} case pairs, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
