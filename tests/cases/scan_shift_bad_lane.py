#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_shift  # noqa: E402


def instance_span(text, name):
    match = re.search(r"\n\s*\S+\s+" + re.escape(name) + r"\s+\(", text)
    if match is None:
        raise SystemExit(f"instance {name} not found")
    end = text.index(");", match.end())
    return match.start(), end + 2


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: scan_shift_bad_lane.py LANE_NETLIST OUTPUT")
    source, target = sys.argv[1:]
    modules = scan_shift.read_netlists([source])
    lane = modules["bsm_lane"]
    by_name = {instance.name: instance for instance in lane.instances}

    def loads_of(name):
        return scan_shift.Loads(modules[name])

    chain_0 = scan_shift.trace_chain(modules, loads_of, "bsm_lane", 0)["flops"]
    chain_1 = scan_shift.trace_chain(modules, loads_of, "bsm_lane", 1)["flops"]
    with open(source) as handle:
        text = handle.read()

    # INVERTED STAGE
    inverted = by_name[chain_0[100]]
    start, end = instance_span(text, inverted.name)
    statement = re.sub(r"\.SI\([^)]*\)", ".SI(scan_case_inverted)", text[start:end])
    inverter = f"\n INVx1_ASAP7_75t_L scan_case_inverter (.A({inverted.pins['SI'][0]} ),\n    .Y(scan_case_inverted));"
    text = text[:start] + statement + inverter + text[end:]
    text = text.replace("\n wire ", "\n wire scan_case_inverted;\n wire ", 1)

    # BROKEN CHAIN
    broken = by_name[chain_1[200]]
    start, end = instance_span(text, broken.name)
    statement = re.sub(r"\.SI\([^)]*\)", f".SI({broken.pins['QN'][0]} )", text[start:end])
    text = text[:start] + statement + text[end:]

    # TIED ENABLE
    tied = by_name[chain_0[300]]
    start, end = instance_span(text, tied.name)
    statement = re.sub(r"\.SE\([^)]*\)", ".SE(scan_case_low)", text[start:end])
    tie = "\n TIELOx1_ASAP7_75t_L scan_case_tie (.L(scan_case_low));"
    text = text[:start] + statement + tie + text[end:]
    text = text.replace("\n wire ", "\n wire scan_case_low;\n wire ", 1)

    Path(target).parent.mkdir(parents=True, exist_ok=True)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"inverter ahead of {inverted.name} (chain 0, flop 101)")
    print(f"SI of {broken.name} (chain 1, flop 201) tied to its own QN")
    print(f"SE of {tied.name} (chain 0, flop 301) tied low")


if __name__ == "__main__":
    main()
